module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_n_input;
  logic stage;

  // scan shift must not reset the logic it shifts through
  assign reset_n_input = reset_n_async | test_mode;

  always_ff @(posedge clk or negedge reset_n_input) begin
    if (!reset_n_input) begin
      stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      reset_n <= stage;
    end
  end

endmodule
