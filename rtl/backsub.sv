module backsub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         start_solve,
  input  logic [7:0]   num_cols,
  input  logic         clear_increments,
  output logic         increments_cleared,
  input  logic         slices_awake,
  output logic [3:0]   read_request_valid,
  output logic [4:0]   read_request_row,
  output logic [4:0]   read_request_word,
  input  logic         read_response_valid,
  input  logic [127:0] read_response_data,
  output logic         read_active,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         solve_finished,
  output logic         overflow,
  output logic         zero_diagonal
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    SOLVE,
    DRAIN,
    OUTPUT,
    CLEAR
  } phase_t;

  typedef enum logic [1:0] {
    READ_LOW,
    READ_HIGH,
    WAIT_DATA,
    PRESENT
  } output_t;

  function automatic logic [5:0] third(input logic [6:0] value);
    logic [12:0] scaled;
    scaled = value * 7'd43;
    return scaled[12:7];
  endfunction

  logic        gated_clk;
  logic        unit_enable;
  phase_t      phase;

  // solve size
  logic [7:0]  columns;
  logic [6:0]  last_row;
  logic [5:0]  high_pair;
  logic [4:0]  high_group;

  // header reads: diagonal word, then the word holding d
  logic [7:0]  header_row;
  logic        header_step;
  logic        header_active;
  logic [2:0]  header_reserved;
  logic        header_can;
  logic        header_issue;
  logic [4:0]  header_word;

  // row words, one group of six columns each
  logic [7:0]  main_row;
  logic [4:0]  main_group;
  logic [4:0]  main_group_low;
  logic        main_active;
  logic [3:0]  main_reserved;
  logic        main_can;
  logic        main_issue;
  logic        main_row_end;
  logic [5:0]  main_next_pair;
  logic [4:0]  main_next_group;

  logic        last_valid;
  logic [1:0]  last_slice;
  logic [1:0]  issue_slice;

  // response order
  logic [15:0] tag_fifo;
  logic [3:0]  tag_write;
  logic [3:0]  tag_read;
  logic        response_header;

  localparam int ROW_DEPTH = 6;

  logic [119:0] row_fifo [ROW_DEPTH];
  logic [2:0]  row_write;
  logic [2:0]  row_read;
  logic [3:0]  row_count;
  logic        row_pop;

  logic        header_phase;
  logic [2:0]  header_position;
  logic        diagonal_in;
  logic        reciprocal_in;
  logic        reciprocal_ready;
  logic        reciprocal_valid;
  logic [19:0] reciprocal_inverse;
  logic [4:0]  reciprocal_shift;
  logic        reciprocal_negative;
  logic        reciprocal_zero;

  logic [26:0] header_fifo [4];
  logic [2:0]  diagonal_write;
  logic [2:0]  reciprocal_read;
  logic [1:0]  header_write;
  logic [1:0]  header_read;
  logic [2:0]  header_count;
  logic [19:0] rhs_fifo [4];
  logic [1:0]  rhs_write;
  logic [1:0]  rhs_read;
  logic        header_pop;

  // increments read back for the lanes
  logic [7:0]  delta_row;
  logic [4:0]  delta_group;
  logic [4:0]  delta_group_low;
  logic        delta_half;
  logic        delta_active;
  logic [2:0]  delta_reserved;
  logic        delta_issue;
  logic        delta_row_end;
  logic [5:0]  delta_next_pair;
  logic [4:0]  delta_next_group;
  localparam int DELTA_DEPTH = 4;

  logic [119:0] delta_fifo [DELTA_DEPTH];
  logic [1:0]  delta_write;
  logic [1:0]  delta_read;
  logic [2:0]  delta_count;
  logic        delta_fill_half;

  // lane issue
  logic [7:0]  mac_row;
  logic [4:0]  mac_group;
  logic [5:0]  mac_pair;
  logic [5:0]  mac_pair_low;
  logic        mac_first;
  logic        mac_active;
  logic        mac_final;
  logic        mac_group_end;
  logic [5:0]  mac_group_base;
  logic        mac_issue;
  logic [5:0]  mac_next_pair_low;
  logic [5:0]  mac_next_pair_high;
  logic [4:0]  mac_next_group_low;
  logic [4:0]  mac_next_group_high;
  logic [2:0]  offset_even;
  logic [2:0]  offset_odd;
  logic [7:0]  column_even;
  logic [7:0]  column_odd;
  logic [7:0]  distance_even;
  logic [7:0]  distance_odd;
  logic [119:0] row_head;
  logic [119:0] delta_head;

  // newest increments, recent[0] is the one of row latest
  logic [19:0] recent [8];
  logic [7:0]  latest;

  // lane pipeline
  logic               s_valid;
  logic               s_first;
  logic               s_final;
  logic signed [19:0] s_row_even;
  logic signed [19:0] s_row_odd;
  logic [19:0]        s_delta_even;
  logic [19:0]        s_delta_odd;
  logic               m1_valid;
  logic               m1_first;
  logic               m1_final;
  logic [47:0]        m1_sum_even;
  logic [47:0]        m1_carry_even;
  logic [47:0]        m1_sum_odd;
  logic [47:0]        m1_carry_odd;
  logic               m2_valid;
  logic               m2_final;
  logic [47:0]        base_sum;
  logic [47:0]        base_carry;
  logic [47:0]        level1_sum [2];
  logic [47:0]        level1_carry [2];
  logic [47:0]        level2_sum;
  logic [47:0]        level2_carry;
  logic [47:0]        accumulator_sum;
  logic [47:0]        accumulator_carry;
  logic               a_final;
  logic               b_final;

  // right-hand side less the sum, resolved 16 bits a cycle
  logic [47:0]        rhs_shifted;
  logic [47:0]        resolve_sum;
  logic [47:0]        resolve_carry;
  logic [16:0]        low_total;
  logic [16:0]        middle_total;
  logic [16:0]        high_total;
  logic               a_bit;
  logic               a_carry;
  logic [31:0]        a_sum;
  logic [31:0]        a_carry_row;
  logic [16:0]        b_low;
  logic [15:0]        b_sum;
  logic [15:0]        b_carry_row;
  logic               b_carry;

  // increment pipeline
  logic               u_valid;
  logic [32:0]        u_difference;
  logic               u_fits;
  logic               t_valid;
  logic signed [23:0] t_value;
  logic               t_overflow;
  logic [19:0]        t_inverse;
  logic [4:0]         t_shift;
  logic               t_negative;
  logic               t_zero;
  logic               d1_valid;
  logic               d1_overflow;
  logic [4:0]         d1_shift;
  logic               d1_negative;
  logic               d1_zero;
  logic signed [43:0] d2_product;
  logic               d2_valid;
  logic               d2_overflow;
  logic [4:0]         d2_shift;
  logic               d2_negative;
  logic               d2_zero;
  logic signed [43:0] f1_value;
  logic               f1_valid;
  logic               f1_overflow;
  logic               f1_negative;
  logic               f1_zero;
  logic               f2_fits;
  logic               f2_at_low;
  logic               f2_at_high;
  logic               f2_high;
  logic               f2_low;
  logic               f2_saturate;
  logic [19:0]        f2_result;
  logic               f2_valid;

  // increment writes
  logic [5:0]  write_word;
  logic [1:0]  write_position;
  logic        write_request;
  logic [6:0]  write_address;
  logic [1:0]  write_slot;
  logic [59:0] write_data;

  // increments sram
  logic        ram_read;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [59:0] ram_write_data;
  logic        ram_read_valid;
  logic [59:0] ram_read_data;

  // output
  output_t     output_state;
  logic [4:0]  output_beat;
  logic        output_half;
  logic [119:0] output_entries;
  logic [5:0]  clear_word;

  assign unit_enable = reset_active | start_solve | clear_increments | (phase != IDLE) | increments_cleared
                     | solve_finished | overflow | zero_diagonal;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // phases
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      increments_cleared <= 1'b0;
      solve_finished <= 1'b0;
    end else begin
      increments_cleared <= 1'b0;
      solve_finished <= 1'b0;
      case (phase)
        IDLE: begin
          if (start_solve) begin
            phase <= SETUP;
          end else if (clear_increments) begin
            phase <= CLEAR;
          end
        end
        SETUP: begin
          if (columns == 8'd0) begin
            phase <= DRAIN;
            solve_finished <= 1'b1;
          end else begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          phase <= SOLVE;
        end
        SOLVE: begin
          if (f1_valid && latest == 8'd1) begin
            phase <= DRAIN;
            solve_finished <= 1'b1;
          end
        end
        DRAIN: begin
          if (!f2_valid && !write_request) begin
            phase <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (output_state == PRESENT && beat_ready && output_beat == 5'd21) begin
            phase <= IDLE;
          end
        end
        CLEAR: begin
          if (clear_word == 6'd43) begin
            phase <= IDLE;
            increments_cleared <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign read_active = (phase == SETUP) | (phase == PREPARE) | (phase == SOLVE);

  always_ff @(posedge gated_clk) begin
    if (phase == IDLE) begin
      columns <= (num_cols > 8'd128) ? 8'd128 : num_cols;
    end
    if (phase == SETUP) begin
      last_row <= 7'(columns - 8'd1);
      high_pair <= 6'((columns - 8'd1) >> 1);
      high_group <= 5'(third(7'((columns - 8'd1) >> 1)));
    end
  end

  // slice reads, header first, one slice access in two cycles
  assign header_word = header_step ? 5'd21 : 5'(third({1'b0, header_row[6:1]}));
  assign header_can = header_active & slices_awake & (header_step | (header_reserved < 3'd4))
                    & ~(last_valid & (last_slice == header_row[1:0]));
  assign main_can = main_active & slices_awake & (main_reserved < 4'(ROW_DEPTH))
                  & ~(last_valid & (last_slice == main_row[1:0]));
  assign header_issue = header_can;
  assign main_issue = main_can & ~header_can;
  assign issue_slice = header_issue ? header_row[1:0] : main_row[1:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_request_valid <= 4'd0;
      last_valid <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        read_request_valid[slice] <= (header_issue | main_issue) & (issue_slice == slice[1:0]);
      end
      last_valid <= header_issue | main_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_slice <= issue_slice;
    if (header_issue) begin
      read_request_row <= header_row[6:2];
      read_request_word <= header_word;
    end else if (main_issue) begin
      read_request_row <= main_row[6:2];
      read_request_word <= main_group;
    end
  end

  // next row of each cursor, from the row it is on
  assign main_next_pair = 6'(main_row >> 1);
  assign main_next_group = 5'(third({1'b0, main_next_pair}));
  assign delta_next_pair = 6'(delta_row >> 1);
  assign delta_next_group = 5'(third({1'b0, delta_next_pair}));
  assign mac_next_pair_low = 6'(mac_row >> 1);
  assign mac_next_group_low = 5'(third({1'b0, mac_next_pair_low}));
  assign mac_next_pair_high = (mac_next_pair_low > high_pair) ? mac_next_pair_low : high_pair;
  assign mac_next_group_high = (mac_next_group_low > high_group) ? mac_next_group_low : high_group;

  assign main_row_end = (main_group == main_group_low);
  assign delta_row_end = (delta_group == delta_group_low);

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      header_row <= {1'b0, last_row};
      header_step <= 1'b0;
    end else begin
      if (header_issue) begin
        header_step <= ~header_step;
        if (header_step) begin
          header_row <= header_row - 8'd1;
        end
      end
    end
    if (phase == SETUP) begin
      main_row <= columns;
    end else if (phase == PREPARE || (main_issue && main_row_end)) begin
      main_row <= main_row - 8'd1;
      main_group <= (main_next_group > high_group) ? main_next_group : high_group;
      main_group_low <= main_next_group;
    end else if (main_issue) begin
      main_group <= main_group - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || phase != SOLVE && phase != PREPARE) begin
      header_active <= 1'b0;
      main_active <= 1'b0;
    end else if (phase == PREPARE) begin
      header_active <= 1'b1;
      main_active <= 1'b1;
    end else begin
      if (header_issue && header_step && header_row == 8'd0) begin
        header_active <= 1'b0;
      end
      if (main_issue && main_row_end && main_row == 8'd0) begin
        main_active <= 1'b0;
      end
    end
  end

  // responses come back in request order
  assign response_header = tag_fifo[tag_read];

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
    end else begin
      if (header_issue || main_issue) begin
        tag_write <= tag_write + 4'd1;
      end
      if (read_response_valid) begin
        tag_read <= tag_read + 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_issue || main_issue) begin
      tag_fifo[tag_write] <= header_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      row_write <= 3'd0;
      row_read <= 3'd0;
      row_count <= 4'd0;
      main_reserved <= 4'd0;
    end else begin
      if (read_response_valid && !response_header) begin
        row_write <= (row_write == 3'(ROW_DEPTH - 1)) ? 3'd0 : row_write + 3'd1;
      end
      if (row_pop) begin
        row_read <= (row_read == 3'(ROW_DEPTH - 1)) ? 3'd0 : row_read + 3'd1;
      end
      row_count <= row_count + {3'd0, read_response_valid & ~response_header} - {3'd0, row_pop};
      main_reserved <= main_reserved + {3'd0, main_issue} - {3'd0, row_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_response_valid && !response_header) begin
      row_fifo[row_write] <= read_response_data[119:0];
    end
  end

  // diagonal and right-hand side, then the reciprocal
  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      header_phase <= 1'b0;
      header_position <= 3'(last_row - 7'(third({1'b0, last_row[6:1]})) * 7'd6);
    end else if (read_response_valid && response_header) begin
      header_phase <= ~header_phase;
      if (header_phase) begin
        header_position <= (header_position == 3'd0) ? 3'd5 : header_position - 3'd1;
      end
    end
  end

  // diagonals wait in their header entry until the reciprocal takes them
  assign diagonal_in = read_response_valid & response_header & ~header_phase;
  assign reciprocal_in = (diagonal_write != reciprocal_read);

  reciprocal u_reciprocal (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (reciprocal_in),
    .in_ready      (reciprocal_ready),
    .diagonal      (header_fifo[reciprocal_read[1:0]][19:0]),
    .out_valid     (reciprocal_valid),
    .inverse       (reciprocal_inverse),
    .shift         (reciprocal_shift),
    .negative      (reciprocal_negative),
    .zero          (reciprocal_zero),
    .scale_valid   (t_valid),
    .scale_value   (t_value),
    .scale_inverse (t_inverse),
    .product       (d2_product)
  );

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      diagonal_write <= 3'd0;
      reciprocal_read <= 3'd0;
      header_write <= 2'd0;
      header_read <= 2'd0;
      header_count <= 3'd0;
      header_reserved <= 3'd0;
      rhs_write <= 2'd0;
      rhs_read <= 2'd0;
    end else begin
      if (diagonal_in) begin
        diagonal_write <= diagonal_write + 3'd1;
      end
      if (reciprocal_in && reciprocal_ready) begin
        reciprocal_read <= reciprocal_read + 3'd1;
      end
      if (reciprocal_valid) begin
        header_write <= header_write + 2'd1;
      end
      if (read_response_valid && response_header && header_phase) begin
        rhs_write <= rhs_write + 2'd1;
      end
      if (header_pop) begin
        header_read <= header_read + 2'd1;
        rhs_read <= rhs_read + 2'd1;
      end
      header_count <= header_count + {2'd0, reciprocal_valid} - {2'd0, header_pop};
      header_reserved <= header_reserved + {2'd0, header_issue & ~header_step} - {2'd0, header_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (diagonal_in) begin
      header_fifo[diagonal_write[1:0]][19:0] <= read_response_data[header_position * 20 +: 20];
    end
    if (reciprocal_valid) begin
      header_fifo[header_write] <= {reciprocal_zero, reciprocal_negative, reciprocal_shift, reciprocal_inverse};
    end
    if (read_response_valid && response_header && header_phase) begin
      rhs_fifo[rhs_write] <= read_response_data[59:40];
    end
  end

  // increments for the lanes, two sram words a group
  assign delta_issue = delta_active & ~write_request & (delta_half | (delta_reserved < 3'(DELTA_DEPTH)));

  always_ff @(posedge gated_clk) begin
    if (phase == SETUP) begin
      delta_row <= columns;
    end else if (phase == PREPARE || (delta_issue && delta_half && delta_row_end)) begin
      delta_row <= delta_row - 8'd1;
      delta_group <= (delta_next_group > high_group) ? delta_next_group : high_group;
      delta_group_low <= delta_next_group;
    end else if (delta_issue && delta_half) begin
      delta_group <= delta_group - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || phase != SOLVE && phase != PREPARE) begin
      delta_active <= 1'b0;
      delta_half <= 1'b0;
    end else if (phase == PREPARE) begin
      delta_active <= 1'b1;
      delta_half <= 1'b0;
    end else if (delta_issue) begin
      delta_half <= ~delta_half;
      if (delta_half && delta_row_end && delta_row == 8'd0) begin
        delta_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      delta_write <= 2'd0;
      delta_read <= 2'd0;
      delta_count <= 3'd0;
      delta_reserved <= 3'd0;
      delta_fill_half <= 1'b0;
    end else begin
      if (ram_read_valid) begin
        delta_fill_half <= ~delta_fill_half;
      end
      if (ram_read_valid && delta_fill_half) begin
        delta_write <= (delta_write == 2'(DELTA_DEPTH - 1)) ? 2'd0 : delta_write + 2'd1;
      end
      if (row_pop) begin
        delta_read <= (delta_read == 2'(DELTA_DEPTH - 1)) ? 2'd0 : delta_read + 2'd1;
      end
      delta_count <= delta_count + {2'd0, ram_read_valid & delta_fill_half} - {2'd0, row_pop};
      delta_reserved <= delta_reserved + {2'd0, delta_issue & ~delta_half} - {2'd0, row_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ram_read_valid) begin
      if (phase == OUTPUT ? output_half : delta_fill_half) begin
        delta_fifo[phase == OUTPUT ? 2'd0 : delta_write][119:60] <= ram_read_data;
      end else begin
        delta_fifo[phase == OUTPUT ? 2'd0 : delta_write][59:0] <= ram_read_data;
      end
    end
  end

  // lane issue, last pair of a row waits for the increment of the row below
  assign mac_group_base = {mac_group, 1'b0} + {1'b0, mac_group};
  assign mac_final = (mac_pair == mac_pair_low);
  assign mac_group_end = mac_final | (mac_pair == mac_group_base);
  assign mac_issue = mac_active & (row_count != 4'd0) & (delta_count != 3'd0)
                   & (~mac_final | ((header_count != 3'd0) & (latest == mac_row + 8'd1)));
  assign row_pop = mac_issue & mac_group_end;
  assign header_pop = t_valid;

  assign offset_even = 3'({mac_pair - mac_group_base, 1'b0});
  assign offset_odd = offset_even + 3'd1;
  assign column_even = {1'b0, mac_pair, 1'b0};
  assign column_odd = column_even + 8'd1;
  assign distance_even = column_even - latest;
  assign distance_odd = column_odd - latest;
  assign row_head = row_fifo[row_read];
  assign delta_head = delta_fifo[delta_read];

  always_ff @(posedge gated_clk) begin
    if (phase == SETUP) begin
      mac_row <= columns;
    end else if (phase == PREPARE || (mac_issue && mac_final)) begin
      mac_row <= mac_row - 8'd1;
      mac_pair <= mac_next_pair_high;
      mac_pair_low <= mac_next_pair_low;
      mac_group <= mac_next_group_high;
      mac_first <= 1'b1;
    end else if (mac_issue) begin
      mac_pair <= mac_pair - 6'd1;
      mac_first <= 1'b0;
      if (mac_group_end) begin
        mac_group <= mac_group - 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || phase != SOLVE && phase != PREPARE) begin
      mac_active <= 1'b0;
    end else if (phase == PREPARE) begin
      mac_active <= 1'b1;
    end else if (mac_issue && mac_final && mac_row == 8'd0) begin
      mac_active <= 1'b0;
    end
  end

  // operands, masked outside the row and taken from recent results near the diagonal
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= mac_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mac_issue) begin
      s_first <= mac_first;
      s_final <= mac_final;
      if (column_even > mac_row && column_even < columns) begin
        s_row_even <= row_head[offset_even * 20 +: 20];
      end else begin
        s_row_even <= 20'sd0;
      end
      if (column_odd > mac_row && column_odd < columns) begin
        s_row_odd <= row_head[offset_odd * 20 +: 20];
      end else begin
        s_row_odd <= 20'sd0;
      end
      if (distance_even < 8'd8) begin
        s_delta_even <= recent[distance_even[2:0]];
      end else begin
        s_delta_even <= delta_head[offset_even * 20 +: 20];
      end
      if (distance_odd < 8'd8) begin
        s_delta_odd <= recent[distance_odd[2:0]];
      end else begin
        s_delta_odd <= delta_head[offset_odd * 20 +: 20];
      end
    end
  end

  // two lanes, products in two stages
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      a_final <= 1'b0;
      b_final <= 1'b0;
    end else begin
      m1_valid <= s_valid;
      m2_valid <= m1_valid;
      a_final <= m2_valid & m2_final;
      b_final <= a_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s_valid) begin
      m1_first <= s_first;
      m1_final <= s_final;
    end
    if (m1_valid) begin
      m2_final <= m1_final;
    end
  end

  // two lanes, each product left in carry-save form over the full 48 bits
  pipelined_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (20),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1),
    .WIDTH    (48)
  ) u_lane_even (
    .clk           (gated_clk),
    .first_enable  (s_valid),
    .second_enable (1'b0),
    .a             (s_row_even),
    .b             (s_delta_even),
    .sum           (m1_sum_even),
    .carry         (m1_carry_even),
    .product       ()
  );

  pipelined_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (20),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b1),
    .WIDTH    (48)
  ) u_lane_odd (
    .clk           (gated_clk),
    .first_enable  (s_valid),
    .second_enable (1'b0),
    .a             (s_row_odd),
    .b             (s_delta_odd),
    .sum           (m1_sum_odd),
    .carry         (m1_carry_odd),
    .product       ()
  );

  // carry-save accumulator, six rows into two without a carry chain
  assign base_sum = m1_first ? 48'd0 : accumulator_sum;
  assign base_carry = m1_first ? 48'd0 : accumulator_carry;

  always_comb begin
    level1_sum[0] = m1_sum_even ^ m1_carry_even ^ m1_sum_odd;
    level1_carry[0] = {(m1_sum_even[46:0] & m1_carry_even[46:0]) | (m1_sum_even[46:0] & m1_sum_odd[46:0])
                       | (m1_carry_even[46:0] & m1_sum_odd[46:0]), 1'b0};
    level1_sum[1] = m1_carry_odd ^ base_sum ^ base_carry;
    level1_carry[1] = {(m1_carry_odd[46:0] & base_sum[46:0]) | (m1_carry_odd[46:0] & base_carry[46:0])
                       | (base_sum[46:0] & base_carry[46:0]), 1'b0};
    level2_sum = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry = {(level1_sum[0][46:0] & level1_carry[0][46:0]) | (level1_sum[0][46:0] & level1_sum[1][46:0])
                    | (level1_carry[0][46:0] & level1_sum[1][46:0]), 1'b0};
  end

  always_ff @(posedge gated_clk) begin
    if (m1_valid) begin
      accumulator_sum <= level2_sum ^ level2_carry ^ level1_carry[1];
      accumulator_carry <= {(level2_sum[46:0] & level2_carry[46:0]) | (level2_sum[46:0] & level1_carry[1][46:0])
                            | (level2_carry[46:0] & level1_carry[1][46:0]), 1'b0};
    end
  end

  // d * 2^15 - sum as d * 2^15 + ~sum + ~carry + 2, one carry-save row then 16 bits a cycle
  // the sum stays below 2^45 and 48 bits hold the difference exactly
  assign rhs_shifted = {{13{rhs_fifo[rhs_read][19]}}, rhs_fifo[rhs_read], 15'd0};
  assign resolve_sum = rhs_shifted ^ ~accumulator_sum ^ ~accumulator_carry;
  assign resolve_carry = {(rhs_shifted[46:0] & ~accumulator_sum[46:0]) | (rhs_shifted[46:0] & ~accumulator_carry[46:0])
                          | (~accumulator_sum[46:0] & ~accumulator_carry[46:0]), 1'b1};
  assign low_total = {1'b0, resolve_sum[15:0]} + {1'b0, resolve_carry[15:0]} + 17'd1;
  assign middle_total = {1'b0, a_sum[15:0]} + {1'b0, a_carry_row[15:0]} + {16'd0, a_carry};
  assign high_total = {1'b0, b_sum} + {1'b0, b_carry_row} + {16'd0, b_carry};

  always_ff @(posedge gated_clk) begin
    if (m2_valid && m2_final) begin
      a_bit <= low_total[15];
      a_carry <= low_total[16];
      a_sum <= resolve_sum[47:16];
      a_carry_row <= resolve_carry[47:16];
    end
    if (a_final) begin
      b_low <= {middle_total[15:0], a_bit};
      b_carry <= middle_total[16];
      b_sum <= a_sum[31:16];
      b_carry_row <= a_carry_row[31:16];
    end
  end

  assign u_fits = (u_difference[32:23] == 10'd0) | (u_difference[32:23] == 10'h3ff);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      t_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      u_valid <= b_final;
      t_valid <= u_valid;
      d1_valid <= t_valid;
      d2_valid <= d1_valid;
      f1_valid <= d2_valid;
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_final) begin
      u_difference <= {high_total[15:0], b_low};
    end
    if (u_valid) begin
      if (u_fits) begin
        t_value <= u_difference[23:0];
      end else begin
        t_value <= u_difference[32] ? -24'sd8388608 : 24'sd8388607;
      end
      t_overflow <= ~u_fits;
      {t_zero, t_negative, t_shift, t_inverse} <= header_fifo[header_read];
    end
  end


  always_ff @(posedge gated_clk) begin
    if (t_valid) begin
      d1_overflow <= t_overflow;
      d1_shift <= t_shift;
      d1_negative <= t_negative;
      d1_zero <= t_zero;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (d1_valid) begin
      d2_overflow <= d1_overflow;
      d2_shift <= d1_shift;
      d2_negative <= d1_negative;
      d2_zero <= d1_zero;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (d2_valid) begin
      f1_value <= d2_product >>> (5'd22 - d2_shift);
      f1_overflow <= d2_overflow;
      f1_negative <= d2_negative;
      f1_zero <= d2_zero;
    end
  end

  // sign, saturation, zero diagonal
  // the range checks read the value before negation and run beside it
  assign f2_fits = (f1_value[43:19] == 25'd0) | (f1_value[43:19] == 25'h1ffffff);
  assign f2_at_low = (f1_value[43:19] == 25'h1ffffff) & (f1_value[18:0] == 19'd0);
  assign f2_at_high = (f1_value[43:19] == 25'd1) & (f1_value[18:0] == 19'd0);
  assign f2_high = f1_negative ? (f1_value[43] & (~f2_fits | f2_at_low)) : (~f1_value[43] & ~f2_fits);
  assign f2_low = f1_negative ? (~f1_value[43] & ~f2_fits & ~f2_at_high) : (f1_value[43] & ~f2_fits);
  assign f2_saturate = f2_high | f2_low;

  always_comb begin
    if (f1_zero) begin
      f2_result = 20'd0;
    end else if (f2_high) begin
      f2_result = 20'h7ffff;
    end else if (f2_low) begin
      f2_result = 20'h80000;
    end else if (f1_negative) begin
      f2_result = ~f1_value[19:0] + 20'd1;
    end else begin
      f2_result = f1_value[19:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      zero_diagonal <= 1'b0;
    end else begin
      overflow <= f1_valid & (f1_overflow | (~f1_zero & f2_saturate));
      zero_diagonal <= f1_valid & f1_zero;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      latest <= columns;
      for (int entry = 0; entry < 8; entry++) begin
        recent[entry] <= 20'd0;
      end
    end else if (f1_valid) begin
      latest <= latest - 8'd1;
      recent[0] <= f2_result;
      for (int entry = 1; entry < 8; entry++) begin
        recent[entry] <= recent[entry - 1];
      end
    end
  end

  // write the word holding the new increment, its neighbours above come from recent
  always_ff @(posedge gated_clk) begin
    if (phase == PREPARE) begin
      write_word <= third(last_row);
      write_position <= 2'(last_row - 7'(third(last_row)) * 7'd3);
    end else if (f2_valid) begin
      if (write_position == 2'd0) begin
        write_word <= write_word - 6'd1;
        write_position <= 2'd2;
      end else begin
        write_position <= write_position - 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= f2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (f2_valid) begin
      write_address <= {1'b0, write_word};
      write_slot <= write_position;
    end
  end

  // increments are at least eight cycles apart and recent still holds the word when it is written
  always_comb begin
    case (write_slot)
      2'd0: write_data = {recent[2], recent[1], recent[0]};
      2'd1: write_data = {recent[1], recent[0], 20'd0};
      default: write_data = {recent[0], 40'd0};
    endcase
  end

  // increments sram port
  always_comb begin
    ram_read = 1'b0;
    ram_write = 1'b0;
    ram_address = 7'd0;
    ram_write_data = 60'd0;
    if (phase == CLEAR) begin
      ram_write = 1'b1;
      ram_address = {1'b0, clear_word};
    end else if (write_request) begin
      ram_write = 1'b1;
      ram_address = write_address;
      ram_write_data = write_data;
    end else if (phase == OUTPUT && (output_state == READ_LOW || output_state == READ_HIGH)) begin
      ram_read = 1'b1;
      ram_address = {1'b0, output_beat, output_state == READ_HIGH};
    end else if (delta_issue) begin
      ram_read = 1'b1;
      ram_address = {1'b0, delta_group, delta_half};
    end
  end

  increment_ram u_increment_ram (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read_enable  (ram_read),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_valid   (ram_read_valid),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (phase == IDLE) begin
      clear_word <= 6'd0;
    end else if (phase == CLEAR) begin
      clear_word <= clear_word + 6'd1;
    end
  end

  // increment vector out, six a beat, zero from NUM_COLS on
  always_ff @(posedge gated_clk) begin
    if (!rst_n || phase != OUTPUT) begin
      output_state <= READ_LOW;
      output_beat <= 5'd0;
      output_half <= 1'b0;
    end else begin
      case (output_state)
        READ_LOW: begin
          output_state <= READ_HIGH;
        end
        READ_HIGH: begin
          output_state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          if (ram_read_valid) begin
            output_half <= ~output_half;
            if (output_half) begin
              output_state <= PRESENT;
            end
          end
        end
        PRESENT: begin
          if (beat_ready) begin
            output_state <= READ_LOW;
            output_beat <= output_beat + 5'd1;
          end
        end
        default: begin
          output_state <= READ_LOW;
        end
      endcase
    end
  end

  // the output words reuse the first increments entry, idle by now
  always_comb begin
    for (int entry = 0; entry < 6; entry++) begin
      if (8'(output_beat) * 8'd6 + 8'(entry) < columns) begin
        output_entries[entry * 20 +: 20] = delta_fifo[0][entry * 20 +: 20];
      end else begin
        output_entries[entry * 20 +: 20] = 20'd0;
      end
    end
  end

  assign beat_valid = (phase == OUTPUT) & (output_state == PRESENT);
  assign beat_data = {(output_beat == 5'd21), 7'd0, output_entries};

endmodule
