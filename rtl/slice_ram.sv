module slice_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic         read_data_valid,
  output logic [119:0] read_data,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [119:0] write_data,
  output logic         write_pending
);

  logic         held_valid;
  logic [7:0]   held_address;
  logic [119:0] held_data;
  logic         hold_load;
  logic         bypass;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [119:0] sram_data;
  logic [127:0] sram_read;

  // a read takes the port, and a write that meets it waits one cycle
  assign sram_enable = read_valid | held_valid | write_valid;
  assign sram_write = ~read_valid & (held_valid | write_valid);
  assign sram_address = read_valid ? read_address : (held_valid ? held_address : write_address);
  assign sram_data = held_valid ? held_data : write_data;
  assign hold_load = write_valid & (read_valid | held_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      read_data_valid <= 1'b0;
      bypass <= 1'b0;
    end else begin
      held_valid <= hold_load | (held_valid & read_valid);
      read_data_valid <= read_valid;
      bypass <= read_valid & held_valid & (held_address == read_address);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_address <= write_address;
      held_data <= write_data;
    end
  end

  fakeram_256x128 sram (
    .rd_out  (sram_read),
    .addr_in (sram_address),
    .we_in   (sram_write),
    .wd_in   ({8'd0, sram_data}),
    .clk     (clk),
    .ce_in   (sram_enable)
  );

  // the held word is unchanged in the cycle after a read that hits it
  assign read_data = bypass ? held_data : sram_read[119:0];
  assign write_pending = held_valid | write_valid;

endmodule
