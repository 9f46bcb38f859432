module ring_port_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        ring_in_valid,
  input  logic [34:0] ring_in_beat,
  output logic        ring_in_credit,
  output logic        head_valid,
  output logic [34:0] head_beat,
  input  logic        head_pop,
  output logic        lead_valid,
  output logic [19:0] lead_entry,
  output logic [4:0]  lead_row,
  output logic [4:0]  lead_barrier,
  input  logic        lead_take
);

  localparam int QUEUE_DEPTH = 24;
  localparam int LEAD_DEPTH = 12;
  localparam logic [1:0] KIND_ROTATE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic        input_valid;
  logic [34:0] input_beat;
  logic        input_own;
  logic        input_leading;
  logic        input_barrier;

  logic [34:0] queue [QUEUE_DEPTH];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_push;

  logic [29:0] lead_queue [LEAD_DEPTH];
  logic [3:0]  lead_write;
  logic [3:0]  lead_read;
  logic [3:0]  lead_count;
  logic        lead_push;
  logic        lead_pop;
  logic [4:0]  barrier_issued;

  logic [1:0]  released;
  logic [4:0]  credit_pending;
  logic [5:0]  credit_total;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_beat <= ring_in_beat;
  end

  // leading entries bypass the queue and go to the factor unit
  assign input_own = ~input_beat[27] & (input_beat[21:20] == slice_id);
  assign input_leading = input_valid & input_beat[31] & (input_beat[34:33] == KIND_ROTATE) & input_own;
  assign input_barrier = input_valid & input_beat[31] & (((input_beat[34:33] == KIND_LOAD) & input_own) | (input_beat[34:33] == KIND_CLEAR));

  // beat queue
  assign queue_push = input_valid & ~input_leading;
  assign head_valid = (queue_count != '0);
  assign head_beat = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= input_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 5'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 5'd1;
      end
      if (head_pop) begin
        queue_read <= (queue_read == 5'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 5'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(head_pop);
    end
  end

  // leading entry queue
  assign lead_valid = (lead_count != '0) | input_leading;
  assign lead_entry = (lead_count != '0) ? lead_queue[lead_read][29:10] : input_beat[19:0];
  assign lead_row = (lead_count != '0) ? lead_queue[lead_read][9:5] : input_beat[26:22];
  assign lead_barrier = (lead_count != '0) ? lead_queue[lead_read][4:0] : barrier_issued;
  assign lead_pop = lead_take & (lead_count != '0);
  assign lead_push = input_leading & ~(lead_take & (lead_count == '0));

  always_ff @(posedge clk) begin
    if (lead_push) begin
      lead_queue[lead_write] <= {input_beat[19:0], input_beat[26:22], barrier_issued};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_write <= '0;
      lead_read <= '0;
      lead_count <= '0;
      barrier_issued <= '0;
    end else begin
      if (lead_push) begin
        lead_write <= (lead_write == 4'(LEAD_DEPTH - 1)) ? '0 : lead_write + 4'd1;
      end
      if (lead_pop) begin
        lead_read <= (lead_read == 4'(LEAD_DEPTH - 1)) ? '0 : lead_read + 4'd1;
      end
      lead_count <= lead_count + 4'(lead_push) - 4'(lead_pop);
      barrier_issued <= barrier_issued + 5'(input_barrier);
    end
  end

  // credit return, one a cycle
  assign released = 2'(head_pop) + 2'(lead_take);
  assign credit_total = 6'(credit_pending) + 6'(released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      ring_in_credit <= 1'b0;
    end else begin
      credit_pending <= 5'(credit_total - 6'(credit_total != '0));
      ring_in_credit <= (credit_total != '0);
    end
  end

endmodule
