module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.588;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_START = 2.9;
  localparam int unsigned STRETCH_CYCLES = 64;
  localparam int unsigned IDLE_CYCLES = 400;
  localparam int unsigned APB_WAIT_LIMIT = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  logic row_in_valid = 1'b0;
  logic [127:0] row_in_data = '0;
  logic row_in_ready;
  logic row_out_valid;
  logic [127:0] row_out_data;
  logic row_out_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  qru_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .row_in_valid  (row_in_valid),
    .row_in_data   (row_in_data),
    .row_in_ready  (row_in_ready),
    .row_out_valid (row_out_valid),
    .row_out_data  (row_out_data),
    .row_out_ready (row_out_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq_done      (irq_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // checkers
  logic core_watch = 1'b0;
  logic core_quiet = 1'b0;
  logic apb_watch = 1'b0;
  int unsigned core_edges = 0;
  int unsigned apb_edges = 0;

  `include "report.svh"

  always @(posedge clk or negedge clk) begin
    if (core_watch) begin
      core_edges++;
      if ($isunknown(row_in_ready)) report($sformatf("row_in_ready is %b", row_in_ready));
      if ($isunknown(row_out_valid)) report($sformatf("row_out_valid is %b", row_out_valid));
      if (core_quiet && row_in_ready !== 1'b0) report("row_in_ready is not low in the core reset");
      if (core_quiet && row_out_valid !== 1'b0) report("row_out_valid is not low in the core reset");
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (apb_watch) begin
      apb_edges++;
      if ($isunknown(apb_pready)) report($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(irq_done)) report($sformatf("irq_done is %b", irq_done));
      if (!preset_n && apb_pready !== 1'b0) report("apb_pready is not low in the apb reset");
      if (!preset_n && irq_done !== 1'b0) report("irq_done is not low in the apb reset");
      if (pclk && apb_psel && apb_penable && apb_pready && $isunknown(apb_prdata)) begin
        report($sformatf("apb_prdata is %h at the end of an access to 0x%h", apb_prdata, apb_paddr));
      end
    end
  end

  // stimulus
  task automatic core_reset(input int unsigned cycles);
    rst_n = 1'b0;
    core_quiet = 1'b1;
    @(posedge clk);
    core_watch = 1'b1;
    repeat (cycles) @(posedge clk);
    #(0.3) rst_n = 1'b1;
    repeat (STRETCH_CYCLES) @(posedge clk);
    core_quiet = 1'b0;
  endtask

  task automatic apb_reset(input int unsigned cycles);
    preset_n = 1'b0;
    @(posedge pclk);
    apb_watch = 1'b1;
    repeat (cycles) @(posedge pclk);
    #(1.7) preset_n = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address);
    int unsigned waits;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) report($sformatf("no apb_pready for the read of 0x%h", address));
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("out_ready=%b", row_out_ready)) row_out_ready = 1'b0;

    // both resets from power-up, released independently
    fork
      begin
        #(0.3);
        core_reset(6);
      end
      begin
        #(1.1);
        apb_reset(3);
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    // accesses answered at once and through the crossing
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h014);
    apb_read(12'h100);
    repeat (20) @(posedge pclk);

    // core reset alone, with an access during it
    #(0.41);
    fork
      core_reset(5);
      begin
        repeat (2) @(posedge pclk);
        apb_read(12'h014);
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(12'h014);

    // apb reset alone
    #(3.3);
    apb_reset(3);
    repeat (30) @(posedge pclk);
    apb_read(12'h014);
    repeat (30) @(posedge pclk);

    if (errors == 0) begin
      $display("RESULT PASS core_edges=%0d apb_edges=%0d", core_edges, apb_edges);
    end else begin
      $display("RESULT FAIL errors=%0d core_edges=%0d apb_edges=%0d", errors, core_edges, apb_edges);
    end
    $finish;
  end

endmodule
