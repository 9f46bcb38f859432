module power_bench (
  output logic window
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] CTRL_UPDATE = 32'h1;

  qru_tb bench ();

  string test_name = "";
  real window_ns = 10000.0;
  real update_offset_ns = 200.0;
  real idle_offset_ns = 3000.0;
  realtime window_start = 0.0;
  bit window_closed = 1'b0;
  int unsigned failures = 0;

  function automatic void window_fail(string reason);
    failures++;
    $display("power_bench: WINDOW FAIL at %0.3f ns: %s", $realtime, reason);
  endfunction

  // apb handshakes seen at the ports
  wire apb_done = bench.apb_psel && bench.apb_penable && bench.apb_pready;
  wire update_written = apb_done && bench.apb_pwrite && bench.apb_paddr == ADDR_CTRL
                        && bench.apb_pwdata == CTRL_UPDATE && !bench.apb_pslverr;
  wire update_over = apb_done && !bench.apb_pwrite && bench.apb_paddr == ADDR_STATUS
                   && !bench.apb_pslverr && !bench.apb_prdata[0];

  initial begin
    window = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("power_window_ns=%f", window_ns));

    // the workload window starts just after the update command is taken, the idle one well after the power-on reset
    if (test_name == "workload") begin
      @(posedge bench.pclk iff update_written);
      #(update_offset_ns);
    end else if (test_name == "idle") begin
      @(posedge bench.rst_n);
      #(idle_offset_ns);
    end else begin
      window_fail({"no power window for test ", test_name});
      $finish;
    end

    window_start = $realtime;
    window = 1'b1;
    $display("power_bench: window opens at %0.3f ns for %0.3f ns", window_start, window_ns);
    #(window_ns);
    window = 1'b0;
    window_closed = 1'b1;
    $display("power_bench: window closes at %0.3f ns", $realtime);
  end

  // the window must lie inside the update, or inside a quiet stretch of the idle run
  always @(posedge bench.pclk) begin
    if (window && test_name == "workload" && update_over)
      window_fail("STATUS.BUSY read low, the update ended inside the window");
    if (window && test_name == "idle" && bench.apb_psel)
      window_fail("apb access inside the idle window");
  end

  always @(posedge bench.clk) begin
    if (window && !bench.rst_n)
      window_fail("core reset inside the window");
    if (window && test_name == "idle" && bench.row_in_valid)
      window_fail("row input inside the idle window");
  end

  final begin
    if (!window_closed)
      window_fail("the run ended before the window closed");
    if (failures == 0)
      $display("power_bench: WINDOW PASS");
  end

endmodule
