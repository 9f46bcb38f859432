module row_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         reset_sync_n,
  input  logic         scan_en,
  input  logic         start_spill,
  input  logic         start_solve,
  input  logic [6:0]   spill_first,
  input  logic [6:0]   spill_last,
  input  logic         slices_awake,
  output logic [3:0]   read_request_valid,
  output logic [4:0]   read_request_row,
  output logic [4:0]   read_request_word,
  input  logic         read_response_valid,
  input  logic [127:0] read_response_data,
  output logic         read_active,
  input  logic         solve_valid,
  input  logic [127:0] solve_data,
  output logic         solve_ready,
  output logic         row_out_valid,
  output logic [127:0] row_out_data,
  input  logic         row_out_ready,
  output logic         command_done
);

  typedef enum logic [1:0] {
    IDLE,
    SPILL,
    SOLVE,
    DRAIN
  } state_t;

  function automatic logic [4:0] sixth(input logic [6:0] value);
    logic [14:0] scaled;
    scaled = value * 8'd171;
    return scaled[14:10];
  endfunction

  logic        gated_clk;
  logic        unit_enable;
  state_t      state;

  // request cursor
  logic [6:0]  request_row;
  logic [4:0]  request_word;
  logic        request_active;
  logic        request_spacing;
  logic [2:0]  reserved;
  logic [1:0]  request_need;
  logic [2:0]  request_offset;
  logic [4:0]  request_first_word;
  logic        request_issue;
  logic        request_row_end;
  logic [6:0]  spill_last_held;

  // response cursor, one cycle behind the slices
  logic        response_valid;
  logic [119:0] response_data;
  logic [6:0]  response_row;
  logic [4:0]  response_word;
  logic [4:0]  response_first_word;
  logic [2:0]  response_offset;
  logic [7:0]  response_column;
  logic [4:0]  response_final_beat;
  logic [4:0]  response_beat;
  logic        response_active;
  logic [119:0] previous_word;
  logic        flush_pending;
  logic        beat_push;
  logic        beat_last;
  logic [119:0] beat_entries;
  logic [239:0] window;
  logic        response_row_end;
  logic        response_flush;
  logic [7:0]  tail_span;
  logic [15:0] tail_span_scaled;

  // port register with one skid entry ahead of it
  logic        port_valid;
  logic [127:0] port_data;
  logic        skid_valid;
  logic [127:0] skid_data;
  logic        port_load;
  logic        port_take;
  logic        queue_push;
  logic [127:0] queue_push_data;
  logic        solve_last;

  assign unit_enable = reset_active | start_spill | start_solve | (state != IDLE) | port_valid | command_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start_spill) begin
            state <= SPILL;
          end else if (start_solve) begin
            state <= SOLVE;
          end
        end
        SPILL: begin
          if (!request_active && !response_active && !flush_pending) begin
            state <= DRAIN;
          end
        end
        SOLVE: begin
          if (solve_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!port_valid) begin
            state <= IDLE;
            command_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_active = (state == SPILL);
  assign solve_ready = (state == SOLVE) & ~skid_valid;
  assign solve_last = solve_valid & solve_ready & solve_data[127];

  // spill reads, words of the row from its diagonal word to word 21
  assign request_row_end = (request_word == 5'd21);
  assign request_need = {1'b0, ~((request_word == request_first_word) & (request_offset != 3'd0))}
                      + {1'b0, request_row_end & ((request_offset == 3'd1) | (request_offset == 3'd2))};
  assign request_issue = request_active & slices_awake & ~request_spacing & ({1'b0, reserved} + {2'd0, request_need} <= 4'd2);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_spacing <= 1'b0;
      read_request_valid <= 4'd0;
    end else if (state == IDLE) begin
      request_active <= start_spill & (spill_first <= spill_last);
      request_spacing <= 1'b0;
      read_request_valid <= 4'd0;
    end else begin
      request_spacing <= request_issue;
      for (int slice = 0; slice < 4; slice++) begin
        read_request_valid[slice] <= request_issue & (request_row[1:0] == slice[1:0]);
      end
      if (request_issue && request_row_end && request_row == spill_last_held) begin
        request_active <= 1'b0;
      end
    end
  end

  // the diagonal word and the diagonal's place in it step along with the row
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      request_row <= spill_first;
      spill_last_held <= spill_last;
      request_word <= sixth(spill_first);
      request_first_word <= sixth(spill_first);
      request_offset <= 3'(spill_first - 7'(sixth(spill_first)) * 7'd6);
    end else if (request_issue) begin
      if (request_row_end) begin
        request_row <= request_row + 7'd1;
        request_word <= request_first_word + {4'd0, request_offset == 3'd5};
        request_first_word <= request_first_word + {4'd0, request_offset == 3'd5};
        request_offset <= (request_offset == 3'd5) ? 3'd0 : request_offset + 3'd1;
      end else begin
        request_word <= request_word + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_issue) begin
      read_request_row <= request_row[6:2];
      read_request_word <= request_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || state == IDLE) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + (request_issue ? {1'b0, request_need} : 3'd0) - {2'd0, port_take};
    end
  end

  // the response is registered here first because the slice pins arrive late
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= read_response_valid & (state == SPILL);
    end
  end

  always_ff @(posedge gated_clk) begin
    response_data <= read_response_data[119:0];
  end

  // realign stored words to beats that start at the row's own column
  assign window = flush_pending ? {120'd0, previous_word} : {response_data, previous_word};
  assign tail_span = 8'd128 - {1'b0, response_row};
  assign tail_span_scaled = tail_span * 8'd171;

  always_comb begin
    for (int entry = 0; entry < 6; entry++) begin
      if (response_column + 8'(entry) > 8'd128) begin
        beat_entries[entry * 20 +: 20] = 20'd0;
      end else if (response_offset == 3'd0) begin
        beat_entries[entry * 20 +: 20] = response_data[entry * 20 +: 20];
      end else begin
        beat_entries[entry * 20 +: 20] = window[(int'(response_offset) + entry) * 20 +: 20];
      end
    end
  end

  assign beat_push = (state == SPILL) & (flush_pending | (response_valid & ~((response_word == response_first_word) & (response_offset != 3'd0))));
  assign beat_last = (response_beat == response_final_beat);
  assign response_flush = (response_offset == 3'd1) | (response_offset == 3'd2);
  assign response_row_end = (response_valid & (response_word == 5'd21) & ~response_flush) | flush_pending;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      response_active <= start_spill & (spill_first <= spill_last);
      response_row <= spill_first;
      response_word <= sixth(spill_first);
      response_first_word <= sixth(spill_first);
      response_offset <= 3'(spill_first - 7'(sixth(spill_first)) * 7'd6);
      response_column <= {1'b0, spill_first};
      response_beat <= 5'd0;
      flush_pending <= 1'b0;
    end else begin
      if (response_valid) begin
        previous_word <= response_data;
      end
      if (beat_push) begin
        response_column <= response_column + 8'd6;
        response_beat <= response_beat + 5'd1;
      end
      flush_pending <= response_valid & (response_word == 5'd21) & response_flush;
      if (response_row_end) begin
        if (response_row == spill_last_held) begin
          response_active <= 1'b0;
        end
        response_row <= response_row + 7'd1;
        response_word <= response_first_word + {4'd0, response_offset == 3'd5};
        response_first_word <= response_first_word + {4'd0, response_offset == 3'd5};
        response_offset <= (response_offset == 3'd5) ? 3'd0 : response_offset + 3'd1;
        response_column <= {1'b0, response_row} + 8'd1;
        response_beat <= 5'd0;
      end else if (response_valid) begin
        response_word <= response_word + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    response_final_beat <= tail_span_scaled[14:10];
  end

  // beat queue
  // row_out_ready only picks which register loads, so the port is driven straight from flops
  assign queue_push = beat_push | (solve_valid & solve_ready);
  assign queue_push_data = beat_push ? {beat_last, response_row, beat_entries} : solve_data;
  assign port_take = port_valid & row_out_ready;
  assign port_load = ~port_valid | row_out_ready;

  // the synchronizer output clears the port at the first rising edge after rst_n falls
  always_ff @(posedge gated_clk) begin
    if (!rst_n || !reset_sync_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid | queue_push;
      skid_valid <= 1'b0;
    end else if (queue_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push && !skid_valid) begin
      skid_data <= queue_push_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_load) begin
      port_data <= skid_valid ? skid_data : queue_push_data;
    end
  end

  assign row_out_data = port_data;
  assign row_out_valid = port_valid;

endmodule
