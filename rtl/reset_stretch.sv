module reset_stretch (
  input  logic clk,
  input  logic reset_n_sync,
  output logic reset_active,
  output logic reset_n
);

  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n_sync) begin
      count <= '0;
      reset_active <= 1'b1;
      reset_n <= 1'b0;
    end else if (reset_active) begin
      count <= count + 6'd1;
      reset_active <= (count != 6'd63);
      reset_n <= (count == 6'd63);
    end
  end

endmodule
