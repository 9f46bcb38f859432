module ring_port_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_out_credit,
  output logic        ring_out_valid,
  output logic [34:0] ring_out_beat,
  input  logic        beat_valid,
  input  logic [34:0] beat,
  output logic        credit_available,
  input  logic        credit_take
);

  localparam int CREDITS = 24;

  logic       credit_in;
  logic [4:0] credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= 5'(CREDITS);
      ring_out_valid <= 1'b0;
    end else begin
      credit_in <= ring_out_credit;
      credit_count <= credit_count + 5'(credit_in) - 5'(credit_take);
      ring_out_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      ring_out_beat <= beat;
    end
  end

  // a credit counts in the cycle it arrives
  assign credit_available = (credit_count != '0) | credit_in;

endmodule
