module slice_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.588;
  localparam int unsigned RESET_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clk_en = 1'b0;
  logic [1:0] slice_id = 2'd0;
  logic ring_in_valid = 1'b0;
  logic [34:0] ring_in_beat = '0;
  logic ring_in_credit;
  logic ring_out_valid;
  logic [34:0] ring_out_beat;
  logic ring_out_credit = 1'b0;
  logic rd_req_valid = 1'b0;
  logic [4:0] rd_req_row = '0;
  logic [4:0] rd_req_word = '0;
  logic rd_rsp_valid;
  logic [127:0] rd_rsp_data;
  logic overflow;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic enable_in_reset;

  qru_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .slice_id        (slice_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_beat    (ring_in_beat),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_beat   (ring_out_beat),
    .ring_out_credit (ring_out_credit),
    .rd_req_valid    (rd_req_valid),
    .rd_req_row      (rd_req_row),
    .rd_req_word     (rd_req_word),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data),
    .overflow        (overflow),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  // checker
  logic watch = 1'b0;
  int unsigned edges = 0;

  `include "report.svh"

  always @(posedge clk or negedge clk) begin
    if (watch) begin
      edges++;
      if ($isunknown(ring_in_credit)) report($sformatf("ring_in_credit is %b", ring_in_credit));
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(rd_rsp_valid)) report($sformatf("rd_rsp_valid is %b", rd_rsp_valid));
      if ($isunknown(overflow)) report($sformatf("overflow is %b", overflow));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
    end
  end

  // the reset comes from the top's stretch register, so it moves just after a rising edge
  initial begin
    if (!$value$plusargs("enable_in_reset=%b", enable_in_reset)) enable_in_reset = 1'b1;
    if (!$value$plusargs("slice_id=%d", slice_id)) slice_id = 2'd0;

    @(posedge clk);
    #(0.05);
    rst_n = 1'b0;
    clk_en = enable_in_reset;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.05);
    rst_n = 1'b1;
    clk_en = 1'b1;
    @(posedge clk);
    watch = 1'b1;

    // enable held, dropped and raised again, as the scheduler does
    repeat (150) @(posedge clk);
    #(0.05) clk_en = 1'b0;
    repeat (100) @(posedge clk);
    #(0.05) clk_en = 1'b1;
    repeat (150) @(posedge clk);

    if (errors == 0) begin
      $display("RESULT PASS edges=%0d", edges);
    end else begin
      $display("RESULT FAIL errors=%0d edges=%0d", errors, edges);
    end
    $finish;
  end

endmodule
