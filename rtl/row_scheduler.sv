module row_scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_active,
  input  logic              scan_en,
  input  logic              start_update,
  input  logic              start_load,
  input  logic              start_clear,
  input  logic [3:0]        batch_rows,
  output logic              command_done,
  input  logic [4:0]        rows_buffered,
  input  logic [4:0]        queue_slot,
  input  logic [6:0]        queue_start,
  output logic              take,
  output logic              free_valid,
  output logic [19:0]       free_mask,
  output logic              clear_rows,
  output logic              clear_increments,
  input  logic              increments_cleared,
  output logic [1:0]        ring_valid,
  output logic [1:0]        ring_write,
  output logic [1:0][7:0]   ring_address,
  output logic [127:0]      ring_write_data,
  input  logic [1:0]        read_valid,
  input  logic [1:0][127:0] read_data,
  output logic              inject_valid,
  output logic [34:0]       inject_beat,
  input  logic              inject_credit,
  input  logic              return_valid,
  input  logic [34:0]       return_beat,
  output logic              return_credit,
  input  logic              read_active,
  output logic              slice_enable,
  output logic              slices_awake
);

  localparam logic [1:0] KIND_ROTATE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROWS,
    TAKE,
    START,
    RUN,
    CLEARING,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    CURSOR_IDLE,
    CURSOR_SETUP,
    CURSOR_READ,
    CURSOR_FLUSH
  } cursor_t;

  logic        gated_clk;
  logic        unit_enable;

  state_t      state;
  logic        load_mode;
  logic [3:0]  batch_count;
  logic [2:0]  take_index;
  logic [4:0]  batch_slot [8];
  logic [6:0]  batch_start [8];
  logic [4:0]  batch_last_word [8];
  logic        take_pending;
  logic [2:0]  take_row;
  logic [6:0]  take_start;
  logic [7:0]  take_span;
  logic [15:0] take_span_scaled;
  logic [4:0]  first_pass;
  logic        flush_returned;
  logic        clear_returned;
  logic        increments_done;

  logic [7:0]  present;
  logic [7:0]  active_now;
  logic [7:0]  active_next;
  logic [4:0]  start_pass;
  logic [7:0]  active_first;
  logic [7:0]  above;
  logic [7:0]  later_rows;
  logic [2:0]  later_row;
  logic [2:0]  next_pass_row;
  logic [2:0]  first_row;

  // read cursor
  cursor_t     cursor;
  logic [4:0]  read_pass;
  logic [2:0]  read_row;
  logic [4:0]  read_word;
  logic [4:0]  read_last_word;
  logic        read_first;
  logic        read_buffer;
  logic [7:0]  read_base;
  logic [7:0]  setup_column;
  logic [7:0]  pass_span;
  logic [15:0] pass_span_scaled;
  logic        setup_first;
  logic        word_available;
  logic        request_free;
  logic        issue;
  logic        last_issue;
  logic        row_queue_push;
  logic [12:0] row_queue_push_entry;

  logic        inject_request;
  logic        inject_request_buffer;
  logic [7:0]  inject_request_address;
  logic        inject_granted;

  // words on their way to the ring
  logic [119:0] word_fifo [4];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_count;
  logic [2:0]  word_reserved;
  logic        word_push;
  logic        word_pop;
  logic [119:0] word_push_data;

  // rows on their way to the ring
  logic [12:0] row_queue [4];
  logic [1:0]  row_queue_write;
  logic [1:0]  row_queue_read;
  logic [2:0]  row_queue_count;
  logic        row_queue_pop;
  logic [1:0]  emit_kind;
  logic [2:0]  emit_row;
  logic [7:0]  emit_start;
  logic [7:0]  emit_offset;
  logic [2:0]  emit_position;
  logic [7:0]  emit_column;
  logic        emit_data;
  logic        emit;
  logic        emit_last;
  logic [4:0]  credits;

  // write-back
  logic [1:0]  return_kind;
  logic [7:0]  return_column;
  logic [2:0]  return_tag;
  logic        return_first;
  logic        return_last;
  logic [19:0] return_entry;
  logic        return_data;
  logic        writeback_drop;
  logic [2:0]  writeback_position;
  logic [2:0]  return_position;
  logic [4:0]  writeback_word;
  logic [2:0]  writeback_tag;
  logic        writeback_buffer;
  logic [7:0]  writeback_base;
  logic [119:0] pack_word;
  logic        writeback_request;
  logic        writeback_request_buffer;
  logic [7:0]  writeback_request_address;
  logic        word_complete;
  logic [4:0]  writeback_generation [8];
  logic [4:0]  writeback_words [8];

  logic [5:0]  tail;
  logic        keep_awake;

  assign unit_enable = reset_active | start_update | start_load | start_clear | (state != IDLE) | slice_enable | read_active
                     | command_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // command sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      command_done <= 1'b0;
      clear_increments <= 1'b0;
    end else begin
      command_done <= 1'b0;
      clear_increments <= 1'b0;
      case (state)
        IDLE: begin
          if (start_update || start_load) begin
            state <= WAIT_ROWS;
          end else if (start_clear) begin
            state <= CLEARING;
            clear_increments <= 1'b1;
          end
        end
        WAIT_ROWS: begin
          if (rows_buffered >= {1'b0, batch_count}) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if ({1'b0, take_index} == batch_count - 4'd1) begin
            state <= START;
          end
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (flush_returned) begin
            state <= FINISH;
          end
        end
        CLEARING: begin
          if (clear_returned && increments_done) begin
            state <= IDLE;
            command_done <= 1'b1;
          end
        end
        FINISH: begin
          state <= IDLE;
          command_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      load_mode <= start_load;
      batch_count <= batch_rows;
    end
  end

  assign clear_rows = (state == CLEARING);
  assign take = (state == TAKE);
  assign free_valid = (state == FINISH);

  always_comb begin
    free_mask = '0;
    for (int row = 0; row < 8; row++) begin
      for (int slot = 0; slot < 20; slot++) begin
        if (present[row] && batch_slot[row] == slot[4:0]) begin
          free_mask[slot] = 1'b1;
        end
      end
    end
  end

  // batch
  always_ff @(posedge gated_clk) begin
    if (state == WAIT_ROWS) begin
      take_index <= 3'd0;
    end else if (state == TAKE) begin
      take_index <= take_index + 3'd1;
      batch_slot[take_index] <= queue_slot;
      batch_start[take_index] <= queue_start;
      if (take_index == 3'd0 || queue_start[6:2] < first_pass) begin
        first_pass <= queue_start[6:2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      flush_returned <= 1'b0;
      clear_returned <= 1'b0;
      increments_done <= 1'b0;
    end else begin
      if (return_valid && return_kind == KIND_FLUSH) begin
        flush_returned <= 1'b1;
      end
      if (return_valid && return_kind == KIND_CLEAR) begin
        clear_returned <= 1'b1;
      end
      if (increments_cleared) begin
        increments_done <= 1'b1;
      end
    end
  end

  // last word of each row's first pass, worked out the cycle after the row is taken
  assign take_span = 8'd128 - {1'b0, take_start};
  assign take_span_scaled = take_span * 8'd171;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= (state == TAKE);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == TAKE) begin
      take_row <= take_index;
      take_start <= queue_start;
    end
    if (take_pending) begin
      batch_last_word[take_row] <= take_span_scaled[14:10];
    end
  end

  // rows of the batch that take part in this pass and the next, updated as the pass changes
  assign start_pass = load_mode ? 5'd0 : first_pass;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      present[row] = (row < batch_count);
      active_first[row] = present[row] & (load_mode | (batch_start[row][6:2] <= first_pass));
      above[row] = (row > read_row);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < 8; row++) begin
      if (state == START) begin
        active_now[row] <= present[row] & (load_mode | (batch_start[row][6:2] <= start_pass));
        active_next[row] <= present[row] & (batch_start[row][6:2] <= start_pass + 5'd1);
      end else if (last_issue && later_rows == 8'd0) begin
        active_now[row] <= present[row] & (load_mode | (batch_start[row][6:2] <= read_pass + 5'd1));
        active_next[row] <= present[row] & (batch_start[row][6:2] <= read_pass + 5'd2);
      end
    end
  end

  assign later_rows = active_now & above;

  always_comb begin
    later_row = 3'd0;
    next_pass_row = 3'd0;
    first_row = 3'd0;
    for (int row = 7; row >= 0; row--) begin
      if (later_rows[row]) begin
        later_row = row[2:0];
      end
      if (active_next[row]) begin
        next_pass_row = row[2:0];
      end
      if (active_first[row]) begin
        first_row = row[2:0];
      end
    end
  end

  // read cursor
  assign setup_first = load_mode | (batch_start[read_row][6:2] == read_pass);
  assign setup_column = setup_first ? {1'b0, batch_start[read_row]} : {1'b0, read_pass, 2'b00};
  assign pass_span = 8'd128 - {1'b0, read_pass, 2'b00};
  assign pass_span_scaled = pass_span * 8'd171;

  assign word_available = read_first
                        | (writeback_generation[read_row] > read_pass)
                        | ((writeback_generation[read_row] == read_pass) & (read_word < writeback_words[read_row]));
  assign inject_granted = ~(writeback_request & (writeback_request_buffer == inject_request_buffer));
  assign request_free = ~inject_request | inject_granted;
  assign issue = (cursor == CURSOR_READ) & word_available & request_free & (word_reserved < 3'd4);
  assign last_issue = issue & (read_word == read_last_word);

  assign row_queue_push = ((cursor == CURSOR_SETUP) | (cursor == CURSOR_FLUSH)) & (row_queue_count < 3'd4)
                        | ((state == IDLE) & start_clear);
  always_comb begin
    if (state == IDLE) begin
      row_queue_push_entry = {KIND_CLEAR, 3'd0, 8'd0};
    end else if (cursor == CURSOR_FLUSH) begin
      row_queue_push_entry = {KIND_FLUSH, 3'd0, 8'd0};
    end else begin
      row_queue_push_entry = {(load_mode ? KIND_LOAD : KIND_ROTATE), read_row, setup_column};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cursor <= CURSOR_IDLE;
    end else begin
      case (cursor)
        CURSOR_IDLE: begin
          if (state == START) begin
            cursor <= CURSOR_SETUP;
          end
        end
        CURSOR_SETUP: begin
          if (row_queue_count < 3'd4) begin
            cursor <= CURSOR_READ;
          end
        end
        CURSOR_READ: begin
          if (last_issue) begin
            if (later_rows != 8'd0) begin
              cursor <= CURSOR_SETUP;
            end else if (load_mode || read_pass == 5'd31) begin
              cursor <= CURSOR_FLUSH;
            end else begin
              cursor <= CURSOR_SETUP;
            end
          end
        end
        CURSOR_FLUSH: begin
          if (row_queue_count < 3'd4) begin
            cursor <= CURSOR_IDLE;
          end
        end
        default: begin
          cursor <= CURSOR_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == START) begin
      read_pass <= load_mode ? 5'd0 : first_pass;
      read_row <= first_row;
    end else if (cursor == CURSOR_SETUP && row_queue_count < 3'd4) begin
      read_first <= setup_first;
      read_last_word <= setup_first ? batch_last_word[read_row] : pass_span_scaled[14:10];
      read_word <= 5'd0;
      read_buffer <= batch_slot[read_row][0];
      read_base <= {batch_slot[read_row][4:1], 4'b0} + {1'b0, batch_slot[read_row][4:1], 3'b0};
    end else if (issue) begin
      read_word <= read_word + 5'd1;
      if (last_issue) begin
        if (later_rows != 8'd0) begin
          read_row <= later_row;
        end else begin
          read_pass <= read_pass + 5'd1;
          read_row <= next_pass_row;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      inject_request <= 1'b0;
    end else if (issue) begin
      inject_request <= 1'b1;
    end else if (inject_granted) begin
      inject_request <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      inject_request_buffer <= read_buffer;
      inject_request_address <= read_base + {3'd0, read_word};
    end
  end

  // row buffer ports, write-back first
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (writeback_request && writeback_request_buffer == buffer[0]) begin
        ring_valid[buffer] = 1'b1;
        ring_write[buffer] = 1'b1;
        ring_address[buffer] = writeback_request_address;
      end else begin
        ring_valid[buffer] = inject_request & (inject_request_buffer == buffer[0]);
        ring_write[buffer] = 1'b0;
        ring_address[buffer] = inject_request_address;
      end
    end
  end

  assign ring_write_data = {8'd0, pack_word};

  // word fifo
  assign word_push = |read_valid;
  assign word_push_data = read_valid[1] ? read_data[1][119:0] : read_data[0][119:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n || state == IDLE) begin
      word_write <= 2'd0;
      word_read <= 2'd0;
      word_count <= 3'd0;
      word_reserved <= 3'd0;
    end else begin
      if (word_push) begin
        word_write <= word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 2'd1;
      end
      word_count <= word_count + {2'd0, word_push} - {2'd0, word_pop};
      word_reserved <= word_reserved + {2'd0, issue} - {2'd0, word_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_push) begin
      word_fifo[word_write] <= word_push_data;
    end
  end

  // row queue
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      row_queue_write <= 2'd0;
      row_queue_read <= 2'd0;
      row_queue_count <= 3'd0;
    end else begin
      if (row_queue_push) begin
        row_queue_write <= row_queue_write + 2'd1;
      end
      if (row_queue_pop) begin
        row_queue_read <= row_queue_read + 2'd1;
      end
      row_queue_count <= row_queue_count + {2'd0, row_queue_push} - {2'd0, row_queue_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_queue_push) begin
      row_queue[row_queue_write] <= row_queue_push_entry;
    end
  end

  // injection into slice 0
  assign emit_kind = row_queue[row_queue_read][12:11];
  assign emit_row = row_queue[row_queue_read][10:8];
  assign emit_start = row_queue[row_queue_read][7:0];
  assign emit_column = emit_start + emit_offset;
  assign emit_data = ~emit_kind[1];
  assign emit_last = ~emit_data | (emit_column == 8'd128);
  assign emit = (row_queue_count != 3'd0) & (credits != 5'd0) & slices_awake & (~emit_data | (word_count != 3'd0));
  assign row_queue_pop = emit & emit_last;
  assign word_pop = emit & emit_data & (emit_last | (emit_position == 3'd5));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      emit_offset <= 8'd0;
      emit_position <= 3'd0;
    end else if (emit) begin
      if (emit_last) begin
        emit_offset <= 8'd0;
        emit_position <= 3'd0;
      end else begin
        emit_offset <= emit_offset + 8'd1;
        emit_position <= (emit_position == 3'd5) ? 3'd0 : emit_position + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
      credits <= 5'd24;
    end else begin
      inject_valid <= emit;
      credits <= credits - {4'd0, emit} + {4'd0, inject_credit};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      inject_beat[19:0] <= emit_data ? word_fifo[word_read][emit_position * 20 +: 20] : 20'd0;
      inject_beat[27:20] <= emit_data ? emit_column : 8'd0;
      inject_beat[30:28] <= emit_row;
      inject_beat[31] <= ~emit_data | (emit_offset == 8'd0);
      inject_beat[32] <= emit_last;
      inject_beat[34:33] <= emit_kind;
    end
  end

  // write-back from slice 3, one beat a cycle
  assign return_credit = return_valid;
  assign return_entry = return_beat[19:0];
  assign return_column = return_beat[27:20];
  assign return_tag = return_beat[30:28];
  assign return_first = return_beat[31];
  assign return_last = return_beat[32];
  assign return_kind = return_beat[34:33];
  assign return_data = return_valid & (return_kind == KIND_ROTATE);
  assign return_position = return_first ? 3'd0 : writeback_position;
  assign word_complete = return_data & ~(return_first ? (return_column == 8'd128) : writeback_drop)
                       & (return_last | (return_position == 3'd5));

  always_ff @(posedge gated_clk) begin
    if (return_data) begin
      if (return_first) begin
        writeback_drop <= (return_column == 8'd128);
        writeback_tag <= return_tag;
        writeback_buffer <= batch_slot[return_tag][0];
        writeback_base <= {batch_slot[return_tag][4:1], 4'b0} + {1'b0, batch_slot[return_tag][4:1], 3'b0};
      end
      writeback_position <= (return_position == 3'd5) ? 3'd0 : return_position + 3'd1;
      if (return_first) begin
        writeback_word <= 5'd0;
      end else if (word_complete) begin
        writeback_word <= writeback_word + 5'd1;
      end
      // one constant slice per position, because a variable part-select here comes out of yosys with a
      // negative offset that verilator misreads
      for (int position = 0; position < 6; position++) begin
        if (return_position == 3'(position)) begin
          pack_word[20 * position +: 20] <= return_entry;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      writeback_request <= 1'b0;
    end else begin
      writeback_request <= word_complete;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_complete) begin
      writeback_request_buffer <= return_first ? batch_slot[return_tag][0] : writeback_buffer;
      writeback_request_address <= writeback_base + {3'd0, writeback_word};
    end
  end

  // progress of each row's packed words, read by the next pass
  always_ff @(posedge gated_clk) begin
    if (state == START) begin
      for (int row = 0; row < 8; row++) begin
        writeback_generation[row] <= 5'd0;
        writeback_words[row] <= 5'd0;
      end
    end else begin
      if (return_data && return_first && return_column != 8'd128) begin
        writeback_generation[return_tag] <= return_column[6:2];
        writeback_words[return_tag] <= 5'd0;
      end
      if (word_complete && !return_first) begin
        writeback_words[writeback_tag] <= writeback_words[writeback_tag] + 5'd1;
      end
    end
  end

  // slice clock enable
  assign keep_awake = (state == TAKE) | (state == START) | (state == RUN) | (state == FINISH) | (state == CLEARING)
                    | read_active | (credits != 5'd24);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tail <= 6'd0;
      slice_enable <= 1'b1;
      slices_awake <= 1'b0;
    end else begin
      if (keep_awake) begin
        tail <= 6'd32;
      end else if (tail != 6'd0) begin
        tail <= tail - 6'd1;
      end
      slice_enable <= keep_awake | (tail != 6'd0);
      slices_awake <= slice_enable & (keep_awake | (tail != 6'd0));
    end
  end

endmodule
