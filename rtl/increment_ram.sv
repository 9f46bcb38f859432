module increment_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [59:0] write_data,
  output logic        read_valid,
  output logic [59:0] read_data
);

  logic        read_pending;
  logic [63:0] ram_read;

  fakeram7_128x64 u_ram (
    .rd_out  (ram_read),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({4'b0, write_data}),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable & ~write_enable;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_read[59:0];
    end
  end

endmodule
