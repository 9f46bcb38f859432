module row_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         ring_valid,
  input  logic         ring_write,
  input  logic [7:0]   ring_address,
  input  logic [127:0] ring_write_data,
  input  logic         west_valid,
  input  logic [7:0]   west_address,
  input  logic [127:0] west_write_data,
  output logic         west_grant,
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic         gated_clk;
  logic         unit_enable;
  logic         read_pending;
  logic         access;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] ram_read;

  assign unit_enable = reset_active | ring_valid | west_valid | read_pending | read_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ring accesses first, west writes wait
  assign west_grant = west_valid & ~ring_valid;
  assign access = ring_valid | west_valid;
  assign write = ring_valid ? ring_write : 1'b1;
  assign address = ring_valid ? ring_address : west_address;
  assign write_data = ring_valid ? ring_write_data : west_write_data;

  fakeram_256x128 u_ram (
    .rd_out  (ram_read),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (access)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= ring_valid & ~ring_write;
      read_valid <= read_pending;
    end
  end

  // the macro output is valid for one cycle only
  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      read_data <= ram_read;
    end
  end

endmodule
