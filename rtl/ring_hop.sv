module ring_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [34:0] in_beat,
  output logic        in_credit,
  output logic        out_valid,
  output logic [34:0] out_beat,
  input  logic        out_credit
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      out_beat <= in_beat;
    end
  end

endmodule
