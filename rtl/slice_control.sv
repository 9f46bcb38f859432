module slice_control #(
  parameter int LANE_MULTIPLIERS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slice_id,
  input  logic             head_valid,
  input  logic [34:0]      head_beat,
  output logic             head_pop,
  input  logic             result_valid,
  input  logic [19:0]      result_cosine,
  input  logic [19:0]      result_sine,
  input  logic [19:0]      result_diagonal,
  output logic             result_take,
  output logic [4:0]       barrier_done,
  output logic             diagonal_write_valid,
  output logic [4:0]       diagonal_write_row,
  output logic [19:0]      diagonal_write_value,
  input  logic             credit_available,
  output logic             credit_take,
  output logic             beat_valid,
  output logic [34:0]      beat,
  output logic [2:0]       read_valid,
  output logic [7:0]       read_address,
  output logic [2:0]       select_position,
  input  logic [2:0][19:0] selected_entry,
  output logic             lane_valid,
  output logic             lane_pass,
  output logic [19:0]      lane_r,
  output logic [19:0]      lane_x,
  output logic             coefficient_load,
  output logic [19:0]      coefficient_cosine,
  output logic [19:0]      coefficient_sine,
  input  logic [19:0]      lane_r_out,
  input  logic [19:0]      lane_x_out,
  output logic [2:0]       merge_valid,
  output logic [2:0]       merge_word_start,
  output logic [2:0]       merge_word_end,
  output logic [2:0][7:0]  merge_address,
  output logic [2:0]       merge_entry_valid,
  output logic [2:0]       merge_entry_position,
  output logic [19:0]      merge_entry,
  output logic [2:0]       merge_diagonal_valid,
  output logic [2:0][2:0]  merge_diagonal_position,
  output logic [19:0]      merge_diagonal,
  input  logic [2:0]       write_pending
);

  localparam int LANE_LATENCY = (LANE_MULTIPLIERS == 4) ? 4 : 5;
  localparam int ROW_SPACING = (LANE_MULTIPLIERS == 4) ? 18 : 19;
  localparam logic [1:0] KIND_ROTATE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;
  localparam logic [19:0] ONE = 20'h40000;

  typedef enum logic [2:0] {
    ROW_START,
    STREAM_ROTATE,
    STREAM_LOAD,
    STREAM_PASS,
    CLEARING,
    CLEAR_SEND
  } mode_t;

  typedef struct packed {
    logic        rotate;
    logic        load;
    logic        pass;
    logic [14:0] header;
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [2:0]  position;
    logic        word_start;
    logic        word_end;
    logic        row_first;
  } slot_t;

  mode_t       mode;
  mode_t       mode_next;

  logic [19:0] head_entry;
  logic [7:0]  head_column;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_kind;
  logic        head_own;
  logic [4:0]  head_word;
  logic [2:0]  head_position;
  logic [1:0]  head_bank;
  logic [2:0]  head_group;
  logic [4:0]  rotate_row;

  logic        issue_hold;
  logic        issue_ready;
  logic        issue;
  logic        issue_rotate;
  logic        issue_load;
  logic        issue_pass;
  logic        issue_first;
  logic        rotate_start;
  logic        load_start;
  logic        clear_start;
  logic        clear_done;
  logic        clearing;
  logic        load_first;
  logic [7:0]  clear_address;
  logic [4:0]  spacing;
  logic        spacing_done;
  logic        stall;
  logic        writes_idle;

  logic [19:0] row_diagonal;
  logic [4:0]  row;
  logic [4:0]  slot_row;
  slot_t       issue_slot;

  logic [2:0]  stage_valid;
  slot_t       slot_0;
  slot_t       slot_1;
  slot_t       slot_2;
  logic [19:0] entry_0;
  logic [19:0] entry_1;
  logic [19:0] entry_2;
  logic [LANE_LATENCY-1:0] lane_slot_valid;
  logic [$bits(slot_t)-1:0] lane_slot [LANE_LATENCY];
  slot_t       out_slot;
  logic        out_valid;
  logic        out_write;
  logic        diagonal_alone;
  logic [1:0]  diagonal_bank;
  logic [7:0]  diagonal_address;
  logic [19:0] stored_entry;

  // head beat
  assign head_entry = head_beat[19:0];
  assign head_column = head_beat[27:20];
  assign head_first = head_beat[31];
  assign head_last = head_beat[32];
  assign head_kind = head_beat[34:33];
  assign head_own = ~head_column[7] & (head_column[1:0] == slice_id);
  assign rotate_row = 5'((head_column - 8'd1) >> 2);

  // column to word, sram and position
  assign head_word = 5'(head_column / 8'd6);
  assign head_position = 3'(head_column % 8'd6);
  assign head_bank = 2'(head_word % 5'd3);
  assign head_group = 3'(head_word / 5'd3);

  // row decisions
  assign issue_ready = ~issue_hold;
  assign spacing_done = (spacing == '0);
  assign clearing = (mode == CLEARING);
  assign writes_idle = ~(|stage_valid) & ~(|lane_slot_valid) & ~(|write_pending);

  always_comb begin
    mode_next = mode;
    head_pop = 1'b0;
    issue_rotate = 1'b0;
    issue_load = 1'b0;
    issue_pass = 1'b0;
    issue_first = 1'b0;
    rotate_start = 1'b0;
    load_start = 1'b0;
    clear_start = 1'b0;
    clear_done = 1'b0;
    case (mode)
      ROW_START: begin
        if (head_valid & issue_ready) begin
          if (~head_first & (head_kind == KIND_ROTATE)) begin
            if (result_valid & spacing_done & credit_available) begin
              rotate_start = 1'b1;
              issue_rotate = 1'b1;
              issue_first = 1'b1;
              head_pop = 1'b1;
              mode_next = STREAM_ROTATE;
              if (head_last) begin
                mode_next = ROW_START;
              end
            end
          end else if ((head_kind == KIND_LOAD) & head_own) begin
            if (spacing_done) begin
              load_start = 1'b1;
              head_pop = 1'b1;
              mode_next = STREAM_LOAD;
            end
          end else if (head_kind == KIND_CLEAR) begin
            if (writes_idle) begin
              clear_start = 1'b1;
              mode_next = CLEARING;
            end
          end else if (head_kind == KIND_FLUSH) begin
            if (writes_idle & credit_available) begin
              issue_pass = 1'b1;
              head_pop = 1'b1;
            end
          end else if (credit_available) begin
            issue_pass = 1'b1;
            head_pop = 1'b1;
            mode_next = STREAM_PASS;
            if (head_last) begin
              mode_next = ROW_START;
            end
          end
        end
      end
      STREAM_ROTATE: begin
        if (head_valid & issue_ready & credit_available) begin
          issue_rotate = 1'b1;
          head_pop = 1'b1;
          if (head_last) begin
            mode_next = ROW_START;
          end
        end
      end
      STREAM_LOAD: begin
        if (head_valid & issue_ready) begin
          issue_load = 1'b1;
          issue_first = load_first;
          head_pop = 1'b1;
          if (head_last) begin
            mode_next = ROW_START;
          end
        end
      end
      STREAM_PASS: begin
        if (head_valid & issue_ready & credit_available) begin
          issue_pass = 1'b1;
          head_pop = 1'b1;
          if (head_last) begin
            mode_next = ROW_START;
          end
        end
      end
      CLEARING: begin
        if (clear_address == 8'hff) begin
          mode_next = CLEAR_SEND;
        end
      end
      CLEAR_SEND: begin
        if (issue_ready & credit_available) begin
          issue_pass = 1'b1;
          head_pop = 1'b1;
          clear_done = 1'b1;
          mode_next = ROW_START;
        end
      end
      default: begin
        mode_next = ROW_START;
      end
    endcase
  end

  assign issue = issue_rotate | issue_load | issue_pass;
  assign result_take = rotate_start;
  assign credit_take = issue_rotate | issue_pass;

  // a later row at one stored row reads a word only after the earlier row has written it
  assign stall = ((mode == STREAM_ROTATE) | (mode == STREAM_LOAD)) & issue_ready & ~issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= ROW_START;
      issue_hold <= 1'b0;
      load_first <= 1'b0;
      spacing <= '0;
      barrier_done <= '0;
    end else begin
      mode <= mode_next;
      issue_hold <= (LANE_MULTIPLIERS == 2) & issue;
      load_first <= load_start | (load_first & ~issue_load);
      if (issue_first) begin
        spacing <= 5'(ROW_SPACING - 1);
      end else if (~spacing_done & ~stall) begin
        spacing <= spacing - 5'd1;
      end
      barrier_done <= barrier_done + 5'(load_start | clear_done);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // stored row
  always_ff @(posedge clk) begin
    if (rotate_start) begin
      row <= rotate_row;
    end else if (load_start) begin
      row <= head_column[6:2];
    end
  end

  // a row may start before its coefficients are written, so they are read when its first pair reaches the lane
  always_ff @(posedge clk) begin
    if (coefficient_load & slot_2.rotate) begin
      row_diagonal <= result_diagonal;
    end else if (load_start) begin
      row_diagonal <= head_entry;
    end
  end

  assign slot_row = rotate_start ? rotate_row : row;

  // diagonal register writes of load and clear
  assign diagonal_write_valid = load_start | (clearing & (clear_address[7:5] == '0));
  assign diagonal_write_row = clearing ? clear_address[4:0] : head_column[6:2];
  assign diagonal_write_value = clearing ? '0 : head_entry;

  // issue
  always_comb begin
    issue_slot.rotate = issue_rotate;
    issue_slot.load = issue_load;
    issue_slot.pass = issue_pass;
    issue_slot.header = issue_pass ? head_beat[34:20] : {KIND_ROTATE, head_last, issue_first, head_beat[30:28], head_column};
    issue_slot.bank = head_bank;
    issue_slot.address = {slot_row, head_group};
    issue_slot.position = head_position;
    issue_slot.word_start = issue_first | (head_position == 3'd0);
    issue_slot.word_end = (head_position == 3'd5) | head_column[7];
    issue_slot.row_first = issue_first;
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      lane_slot_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      lane_slot_valid <= {lane_slot_valid[LANE_LATENCY-2:0], stage_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    slot_0 <= issue_slot;
    slot_1 <= slot_0;
    slot_2 <= slot_1;
    entry_0 <= head_entry;
    entry_1 <= entry_0;
    entry_2 <= entry_1;
    lane_slot[0] <= slot_2;
    for (int i = 1; i < LANE_LATENCY; i++) begin
      lane_slot[i] <= lane_slot[i-1];
    end
  end

  // sram read of a stored word
  for (genvar bank = 0; bank < 3; bank++) begin : read
    assign read_valid[bank] = stage_valid[0] & slot_0.rotate & slot_0.word_start & (slot_0.bank == 2'(bank));
  end
  assign read_address = slot_0.address;

  // entry select and lane operands
  assign select_position = slot_2.position;
  assign lane_valid = stage_valid[2];
  assign lane_pass = slot_2.pass;
  assign lane_x = entry_2;
  always_comb begin
    case (slot_2.bank)
      2'd0: stored_entry = selected_entry[0];
      2'd1: stored_entry = selected_entry[1];
      default: stored_entry = selected_entry[2];
    endcase
  end

  assign lane_r = slot_2.load ? entry_2 : stored_entry;
  assign coefficient_load = stage_valid[2] & slot_2.row_first & (slot_2.rotate | slot_2.load);
  assign coefficient_cosine = slot_2.rotate ? result_cosine : ONE;
  assign coefficient_sine = slot_2.rotate ? result_sine : '0;

  // lane results
  assign out_slot = lane_slot[LANE_LATENCY-1];
  assign out_valid = lane_slot_valid[LANE_LATENCY-1];
  assign beat_valid = out_valid & (out_slot.rotate | out_slot.pass);
  assign beat = {out_slot.header, lane_x_out};

  // a diagonal alone in its word is written to the word before the first pair
  assign out_write = out_valid & (out_slot.rotate | out_slot.load);
  assign diagonal_alone = out_write & out_slot.row_first & (out_slot.position == 3'd0);
  assign diagonal_bank = (out_slot.bank == 2'd0) ? 2'd2 : out_slot.bank - 2'd1;
  assign diagonal_address = (out_slot.bank == 2'd0) ? out_slot.address - 8'd1 : out_slot.address;

  for (genvar bank = 0; bank < 3; bank++) begin : merge
    logic entry_here;
    logic alone_here;
    assign entry_here = out_write & (out_slot.bank == 2'(bank));
    assign alone_here = diagonal_alone & (diagonal_bank == 2'(bank));
    assign merge_valid[bank] = entry_here | alone_here | clearing;
    assign merge_word_start[bank] = clearing | alone_here | out_slot.word_start;
    assign merge_word_end[bank] = clearing | alone_here | out_slot.word_end;
    assign merge_address[bank] = clearing ? clear_address : (alone_here ? diagonal_address : out_slot.address);
    assign merge_entry_valid[bank] = entry_here;
    assign merge_diagonal_valid[bank] = alone_here | (entry_here & out_slot.row_first & (out_slot.position != 3'd0));
    assign merge_diagonal_position[bank] = alone_here ? 3'd5 : out_slot.position - 3'd1;
  end

  assign merge_entry_position = out_slot.position;
  assign merge_entry = lane_r_out;
  assign merge_diagonal = row_diagonal;

endmodule
