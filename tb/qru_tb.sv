module qru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned MAX_WORDS = 1 << 20;
  localparam int unsigned MAX_ERRORS = 4;
  localparam logic [31:0] ID_VALUE = 32'h5152_5501;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 3.7;
  localparam real STATUS_LAG = 40.0;
  localparam real APB_DRIVE_DELAY = 1.0;
  localparam real ROW_DRIVE_DELAY = 0.2;
  localparam real WAIT_LIMIT = 100_000.0;
  localparam real RUN_LIMIT = 500_000.0;
  localparam int unsigned APB_WAIT_LIMIT = 400;
  localparam int unsigned STRETCH_CYCLES = 64;
  localparam int unsigned READY_RISE_EDGE = 67;

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] REG_IRQ_STATUS = 10'd4;
  localparam logic [9:0] REG_LAST = 10'd11;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SPILL_LAST = 12'h01c;
  localparam logic [11:0] ADDR_NUM_COLS = 12'h020;

  localparam logic [31:0] OP_END = 32'h00;
  localparam logic [31:0] OP_SEND = 32'h01;
  localparam logic [31:0] OP_WRITE = 32'h02;
  localparam logic [31:0] OP_READ = 32'h03;
  localparam logic [31:0] OP_EXPECT = 32'h04;
  localparam logic [31:0] OP_WAIT_DONE = 32'h05;
  localparam logic [31:0] OP_DELAY = 32'h06;
  localparam logic [31:0] OP_FIGURE = 32'h07;
  localparam logic [31:0] OP_CORE_RESET = 32'h08;
  localparam logic [31:0] OP_APB_RESET = 32'h09;
  localparam logic [31:0] OP_OUT_READY = 32'h0a;
  localparam logic [31:0] OP_SEND_ASYNC = 32'h0b;
  localparam logic [31:0] OP_WAIT_SENT = 32'h0c;
  localparam logic [31:0] OP_HELD_OFF = 32'h0d;
  localparam logic [31:0] OP_WRITE_AT = 32'h0e;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  logic row_in_valid = 1'b0;
  logic [127:0] row_in_data = '0;
  logic row_in_ready;
  logic row_out_valid;
  logic [127:0] row_out_data;
  logic row_out_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq_done;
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // failures
  int unsigned errors = 0;
  int record_index = -1;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL at %0.3f ns, record %0d: %s", $realtime, record_index, reason);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    logic [31:0] next = state;
    for (int i = 0; i < 8; i++) next = next[0] ? ((next >> 1) ^ 32'h8020_0003) : (next >> 1);
    return next;
  endfunction

  // clocks
  // each rising edge time is recorded before the clock toggles, so that a monitor woken by an output that changes
  // on that edge already sees it
  real clk_period = 1.176;
  realtime clk_rise_time = -1.0;
  realtime pclk_rise_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.1) clk_period = 1.176;
    forever begin
      #(clk_period / 2.0);
      if (!clk)
        clk_rise_time = $realtime;
      clk = ~clk;
    end
  end

  // pclk is placed off the clk grid so that the two edges drift through each other
  initial begin
    #(PCLK_START);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // handshake outputs change only on a rising edge of their own clock, resets included
  function automatic void check_edge(string name, string clock, realtime rise_time);
    if ($realtime > 0.0 && $realtime != rise_time)
      fail($sformatf("%s changed %0.3f ns after the last rising edge of %s", name, $realtime - rise_time, clock));
  endfunction

  always @(row_in_ready) check_edge("row_in_ready", "clk", clk_rise_time);
  always @(row_out_valid) check_edge("row_out_valid", "clk", clk_rise_time);
  always @(apb_pready) check_edge("apb_pready", "pclk", pclk_rise_time);
  always @(irq_done) check_edge("irq_done", "pclk", pclk_rise_time);

  // run watchdog
  initial begin
    #(RUN_LIMIT);
    fail("run watchdog expired");
    $finish;
  end

  // expected output
  logic [127:0] expect_data[$];
  int expect_record[$];
  int unsigned beats_checked = 0;
  int unsigned expect_beat = 0;

  // interrupt shadow
  bit irq_enable_shadow = 1'b0;
  bit irq_enable_known = 1'b1;
  bit done_expected = 1'b0;
  bit irq_held = 1'b0;
  int unsigned irq_settle = 0;

  // east port idle
  bit east_idle = 1'b0;
  logic [127:0] east_idle_data = '0;

  // core reset tracking
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;
  realtime apb_rise_time = -1.0e9;
  realtime last_ready_low_time = 0.0;
  int unsigned edges_after_fall = 0;
  int unsigned edges_after_rise = 0;
  bit core_reset_window = 1'b0;
  bit core_pulse_done = 1'b0;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_reset_window = 1'b1;
    edges_after_fall = 0;
    edges_after_rise = 0;
    expect_data.delete();
    expect_record.delete();
    expect_beat = 0;
    irq_enable_shadow = 1'b0;
    irq_enable_known = 1'b1;
    done_expected = 1'b0;
    irq_held = 1'b0;
    irq_settle = 0;
    east_idle = 1'b0;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    edges_after_rise = 0;
  end

  // both outputs are registers, so either may still be high at the first edge after rst_n falls, and must be
  // low at every later edge up to the 67th after rst_n rises
  always @(posedge clk) begin
    if (!row_in_ready)
      last_ready_low_time = $realtime;
    if (core_reset_window) begin
      edges_after_fall++;
      if (rst_n)
        edges_after_rise++;
      if (edges_after_fall > 1 && row_in_ready)
        fail($sformatf("row_in_ready high during the core reset (%0d cycles after rst_n rose)", edges_after_rise));
      if (edges_after_fall > 1 && row_out_valid)
        fail($sformatf("row_out_valid high during the core reset (%0d cycles after rst_n rose)", edges_after_rise));
      if (rst_n && edges_after_rise >= READY_RISE_EDGE)
        core_reset_window = 1'b0;
    end
  end

  // the apb side sees a core reset within three pclk cycles and until at least 64 clk cycles after rst_n rises
  function automatic bit core_reset_certain(realtime from_time, realtime to_time);
    if (from_time < core_fall_time + STATUS_LAG || from_time < apb_rise_time + STATUS_LAG)
      return 1'b0;
    if (!rst_n || core_rise_time < core_fall_time)
      return 1'b1;
    return to_time <= core_rise_time + STRETCH_CYCLES * clk_period;
  endfunction

  function automatic bit core_settled(realtime from_time);
    if (!rst_n || core_rise_time < core_fall_time)
      return 1'b0;
    return from_time >= core_rise_time + (STRETCH_CYCLES + 6) * clk_period + STATUS_LAG;
  endfunction

  function automatic bit core_running_certain(realtime from_time);
    return core_settled(from_time) && from_time >= apb_rise_time + STATUS_LAG;
  endfunction

  // apb reset checks
  int unsigned apb_reset_edges = 0;

  always @(posedge preset_n) begin
    apb_rise_time = $realtime;
    irq_settle = 0;
  end

  always @(posedge pclk) begin
    if (!preset_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2 && apb_pready)
        fail("apb_pready high during the apb reset");
      if (apb_reset_edges >= 2 && irq_done)
        fail("irq_done high during the apb reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (irq_settle < 1000)
      irq_settle++;
    if (preset_n && irq_enable_known && !irq_enable_shadow && irq_settle >= 4 && irq_done)
      fail("irq_done high while IRQ_ENABLE.DONE is clear");
    if (preset_n && irq_held && !irq_done) begin
      fail("irq_done fell while IRQ_STATUS.DONE and IRQ_ENABLE.DONE stayed set");
      irq_held = 1'b0;
    end
  end

  always @(negedge preset_n)
    irq_held = 1'b0;

  // port protocol
  assert property (@(posedge clk) disable iff (!rst_n)
                   (row_out_valid && !row_out_ready) |=> (row_out_valid && $stable(row_out_data)))
    else fail("row_out_valid dropped or row_out_data changed before the beat was taken");

  assert property (@(posedge clk) disable iff (!rst_n || core_reset_window)
                   !$isunknown({row_in_ready, row_out_valid}))
    else fail("row port control output unknown");

  assert property (@(posedge pclk) disable iff (!preset_n || apb_reset_edges != 0)
                   !$isunknown({apb_pready, apb_pslverr, irq_done}))
    else fail("apb control output unknown");

  assert property (@(posedge pclk) disable iff (!preset_n)
                   apb_pready |-> (apb_psel && apb_penable))
    else fail("apb_pready high outside an access phase");

  assert property (@(posedge pclk) disable iff (!preset_n)
                   apb_pslverr |-> (apb_psel && apb_penable))
    else fail("apb_pslverr high outside an access phase");

  // row output monitor
  always @(posedge clk) begin
    if (rst_n && row_out_valid && row_out_ready) begin
      if (expect_data.size() == 0) begin
        fail($sformatf("unexpected row_out beat %032h", row_out_data));
      end else begin
        if (row_out_data !== expect_data[0])
          fail(describe_mismatch(row_out_data, expect_data[0], expect_record[0]));
        expect_beat = expect_data[0][127] ? 0 : expect_beat + 1;
        void'(expect_data.pop_front());
        void'(expect_record.pop_front());
      end
      beats_checked++;
    end
  end

  // row_out_data holds from the end of one SPILL or SOLVE to the start of the next
  always @(posedge clk) begin
    if (east_idle && row_out_data !== east_idle_data) begin
      fail($sformatf("row_out_data changed from %032h to %032h with no SPILL or SOLVE running", east_idle_data,
                     row_out_data));
      east_idle_data = row_out_data;
    end
  end

  function automatic string describe_mismatch(logic [127:0] seen, logic [127:0] wanted, int from_record);
    string text;
    int unsigned start = wanted[126:120];
    text = $sformatf("row_out beat %0d (record %0d) is %032h, expected %032h;", beats_checked, from_record, seen, wanted);
    if (seen[127:120] != wanted[127:120])
      text = {text, $sformatf(" last/start %02h, expected %02h;", seen[127:120], wanted[127:120])};
    for (int p = 0; p < 6; p++)
      if (seen[20*p +: 20] != wanted[20*p +: 20])
        text = {text, $sformatf(" column %0d is %05h, expected %05h;", start + 6 * expect_beat + p,
                                seen[20*p +: 20], wanted[20*p +: 20])};
    return text;
  endfunction

  // row output ready pattern
  // row port inputs change shortly after the clk edge, inside the input delay budget, so that no flop behind
  // a clock gate can take them at the edge on which they were driven
  logic [31:0] ready_lfsr = 32'h1;
  int unsigned ready_threshold = 0;

  always @(posedge clk) begin
    ready_lfsr = lfsr_step(ready_lfsr);
    row_out_ready <= #(ROW_DRIVE_DELAY) (ready_threshold == 0) || (ready_lfsr[7:0] >= ready_threshold);
  end

  // row input sender
  logic [127:0] send_queue[$];
  int unsigned beats_queued = 0;
  int unsigned beats_accepted = 0;
  int unsigned input_gap_rate = 0;
  int unsigned input_stall = 0;
  int unsigned stall_limit = 300_000;
  logic [31:0] input_lfsr = 32'h2545_f491;
  bit input_steady = 1'b0;
  bit send_flush = 1'b0;

  // a flush drops the queue at the first edge after rst_n falls, once that edge's beat is counted
  always @(posedge clk) begin
    if (row_in_valid && row_in_ready) begin
      void'(send_queue.pop_front());
      beats_accepted++;
      input_stall = 0;
    end else if (send_queue.size() != 0) begin
      input_stall++;
      if (input_stall == stall_limit)
        fail($sformatf("row_in accepted none of %0d waiting beats", send_queue.size()));
    end

    if (send_flush) begin
      send_queue.delete();
      beats_queued = beats_accepted;
      send_flush = 1'b0;
      input_steady = 1'b0;
    end

    input_lfsr = lfsr_step(input_lfsr);
    if (send_queue.size() != 0 && (input_steady || input_lfsr[7:0] >= input_gap_rate)) begin
      row_in_valid <= #(ROW_DRIVE_DELAY) 1'b1;
      row_in_data <= #(ROW_DRIVE_DELAY) send_queue[0];
    end else begin
      row_in_valid <= #(ROW_DRIVE_DELAY) 1'b0;
      row_in_data <= #(ROW_DRIVE_DELAY) {input_lfsr, ~input_lfsr, input_lfsr, ~input_lfsr};
    end
  end

  // apb master
  // apb inputs change a little after the pclk edge, because a value assigned from a task at the edge itself is
  // taken by the design at that same edge in Verilator
  logic [31:0] last_rdata = '0;
  bit last_slverr = 1'b0;
  bit last_aborted = 1'b0;
  int unsigned last_waits = 0;
  realtime last_setup_time = 0.0;
  realtime last_answer_time = 0.0;
  realtime apb_free_time = -1.0;
  realtime apb_start_time = -1.0;
  logic [31:0] apb_lfsr = 32'h6d2b_79f5;
  event apb_setup_seen;
  event apb_access_seen;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata = '0;
    bit slverr = 1'b0;
    int unsigned waits = 0;
    realtime setup_time;
    string access = $sformatf("apb %s of %03h", access_kind(write), addr);

    // setup phase
    if (!preset_n)
      @(posedge preset_n);
    apb_start_time = $realtime;
    if (write && addr[11:2] == REG_IRQ_ENABLE)
      irq_enable_known = 1'b0;
    if (write && addr[11:2] == REG_CTRL && wdata[3:2] != 0)
      east_idle = 1'b0;
    if (write && (addr[11:2] == REG_IRQ_ENABLE || addr[11:2] == REG_IRQ_STATUS))
      irq_held = 1'b0;
    if ($realtime != apb_free_time)
      @(posedge pclk);
    #(APB_DRIVE_DELAY);
    if (!preset_n) begin
      apb_abort();
      return;
    end
    apb_lfsr = lfsr_step(apb_lfsr);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : apb_lfsr;

    @(posedge pclk or negedge preset_n);
    if (!preset_n) begin
      apb_abort();
      return;
    end
    setup_time = $realtime;
    -> apb_setup_seen;
    #(APB_DRIVE_DELAY);
    if (!preset_n) begin
      apb_abort();
      return;
    end
    apb_penable = 1'b1;

    // access phase
    forever begin
      @(posedge pclk or negedge preset_n);
      if (!preset_n) begin
        apb_abort();
        return;
      end
      if (waits == 0)
        -> apb_access_seen;
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("%s not answered after %0d wait states", access, waits));
        apb_abort();
        return;
      end
    end

    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_free_time = $realtime;
    fork
      apb_idle($realtime);
    join_none

    last_rdata = write ? '0 : rdata;
    last_slverr = slverr;
    last_aborted = 1'b0;
    last_waits = waits;
    last_setup_time = setup_time;
    last_answer_time = $realtime;
    check_access(write, addr, wdata);
  endtask

  // back-to-back accesses keep psel high, any other end of an access returns the bus to idle
  task automatic apb_idle(realtime answer_time);
    #(APB_DRIVE_DELAY);
    if (apb_start_time != answer_time) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_abort();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_rdata = '0;
    last_slverr = 1'b0;
    last_aborted = 1'b1;
  endtask

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // rules that hold for every access
  function automatic void check_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    logic [9:0] index = addr[11:2];
    bit listed = index <= REG_LAST;
    bit core_register = listed && index != REG_ID && index != REG_STATUS;
    string access = $sformatf("apb %s of %03h", access_kind(write), addr);

    if (!listed) begin
      if (!last_slverr)
        fail({access, " (no register) ended without apb_pslverr"});
      if (last_waits != 0)
        fail($sformatf("%s (no register) answered after %0d wait states, not in the first access cycle", access, last_waits));
    end

    if (listed && !core_register && last_slverr)
      fail({access, " ended with apb_pslverr"});

    if (core_register && core_reset_certain(last_setup_time, last_answer_time)) begin
      if (!last_slverr)
        fail({access, " during the core reset ended without apb_pslverr"});
      if (!write && last_rdata != 0)
        fail($sformatf("%s during the core reset returned %08h, not zero", access, last_rdata));
      if (last_waits != 0)
        fail($sformatf("%s during the core reset took %0d wait states", access, last_waits));
    end

    if (!write && index == REG_ID && last_rdata != ID_VALUE)
      fail($sformatf("ID reads %08h", last_rdata));

    if (!write && index == REG_CTRL && !last_slverr && last_rdata != 0)
      fail($sformatf("CTRL reads %08h, not zero", last_rdata));

    if (!write && index == REG_STATUS && !last_slverr)
      check_status(last_rdata);

    if (last_slverr) begin
      if (write && index == REG_IRQ_ENABLE)
        irq_enable_known = 1'b1;
      return;
    end

    if (write && index == REG_CTRL && $onehot(wdata[4:0]))
      done_expected = 1'b1;

    if (write && index == REG_IRQ_ENABLE) begin
      irq_enable_shadow = wdata[0];
      irq_enable_known = 1'b1;
      irq_settle = 0;
    end

    if (write && index == REG_IRQ_STATUS && wdata[0])
      done_expected = 1'b0;

    if (!write && index == REG_IRQ_ENABLE) begin
      if (irq_enable_known && last_rdata[0] != irq_enable_shadow)
        fail($sformatf("IRQ_ENABLE reads %08h after %0d was written", last_rdata, irq_enable_shadow));
      irq_enable_shadow = last_rdata[0];
      irq_enable_known = 1'b1;
    end
  endfunction

  function automatic void check_status(logic [31:0] value);
    if (value[31:13] != 0 || value[7:3] != 0)
      fail($sformatf("STATUS reads %08h with reserved bits set", value));
    if (value[12:8] > 20)
      fail($sformatf("STATUS.ROWS_BUFFERED reads %0d", value[12:8]));
    if (value[2] && value != 32'h4)
      fail($sformatf("STATUS reads %08h, CORE_RESET with other fields set", value));
    if (core_reset_certain(last_setup_time, last_answer_time) && value != 32'h4)
      fail($sformatf("STATUS reads %08h well inside a core reset", value));
    if (value[2] && core_running_certain(last_setup_time))
      fail($sformatf("STATUS.CORE_RESET still reads 1 at %0.1f ns after rst_n rose", last_setup_time - core_rise_time));
    if (value[2] && rst_n && last_answer_time - last_ready_low_time > STATUS_LAG + PCLK_PERIOD)
      fail($sformatf("row_in_ready has been high for %0.1f ns while STATUS.CORE_RESET reads 1",
                     last_answer_time - last_ready_low_time));
  endfunction

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, bit expected_error, string what);
    apb_access(1'b0, addr, '0);
    if (last_aborted)
      fail($sformatf("%s: read of %03h abandoned", what, addr));
    else if (last_slverr != expected_error)
      fail($sformatf("%s: read of %03h ended with apb_pslverr %0d, expected %0d", what, addr, last_slverr, expected_error));
    else if ((last_rdata & mask) != (expected & mask))
      fail($sformatf("%s: read of %03h returned %08h, expected %08h under mask %08h", what, addr, last_rdata, expected, mask));
  endtask

  // once seen high, irq_done is held to stay high until firmware or a reset clears its cause
  task automatic wait_irq_done(string what);
    for (int i = 0; i < 5; i++) begin
      if (irq_done) begin
        irq_held = 1'b1;
        return;
      end
      @(posedge pclk);
    end
    if (irq_done)
      irq_held = 1'b1;
    else
      fail($sformatf("irq_done low with IRQ_STATUS.DONE and IRQ_ENABLE.DONE set (%s)", what));
  endtask

  // commands
  task automatic wait_done();
    realtime start = $realtime;

    do begin
      apb_access(1'b0, ADDR_STATUS, '0);
      if ($realtime - start > WAIT_LIMIT) begin
        fail("STATUS.BUSY still set at the WAIT_DONE watchdog");
        return;
      end
    end while (last_aborted || last_slverr || last_rdata[0]);

    if (!last_rdata[2]) begin
      east_idle = 1'b1;
      east_idle_data = row_out_data;
    end

    if (!done_expected)
      return;
    apb_access(1'b0, ADDR_IRQ_STATUS, '0);
    if (last_slverr || last_aborted)
      return;
    if (!last_rdata[0])
      fail("IRQ_STATUS.DONE clear after a command ended");
    else if (irq_enable_known && irq_enable_shadow)
      wait_irq_done("after a command");
  endtask

  // the last waiting beats queued are refused for the given cycles, with row_in_valid held high
  task automatic held_off(int unsigned cycles, int unsigned waiting);
    realtime start = $realtime;
    int unsigned ready_cycles = 0;

    input_steady = 1'b1;
    while (beats_accepted + waiting < beats_queued && $realtime - start < WAIT_LIMIT)
      @(posedge clk);
    if (beats_accepted + waiting < beats_queued)
      fail($sformatf("row_in still holds %0d beats of the rows ahead of the full slots", beats_queued - waiting -
                     beats_accepted));

    repeat (cycles) begin
      @(posedge clk);
      if (row_in_ready)
        ready_cycles++;
    end
    input_steady = 1'b0;

    if (ready_cycles != 0 || beats_accepted + waiting != beats_queued)
      fail($sformatf("row_in_ready high in %0d of %0d cycles and %0d beats of new rows taken with every row slot in use",
                     ready_cycles, cycles, beats_accepted + waiting - beats_queued));
  endtask

  // polls STATUS until the core is out of reset, then makes the first access to a core register
  task automatic wait_core_ready(string what);
    realtime start = $realtime;
    bit reset_seen = 1'b0;

    forever begin
      apb_access(1'b0, ADDR_STATUS, '0);
      if (!last_aborted && last_rdata[2])
        reset_seen = 1'b1;
      else if (!last_aborted && rst_n && last_setup_time > core_rise_time)
        break;

      apb_access(1'b0, ADDR_NUM_COLS, '0);
      if (!last_aborted && !last_slverr && last_rdata != 128)
        fail($sformatf("NUM_COLS reads %08h after the core reset", last_rdata));

      if ($realtime - start > 20_000.0) begin
        fail($sformatf("STATUS.CORE_RESET still reads 1 after the %s", what));
        return;
      end
    end

    if (!reset_seen)
      fail($sformatf("STATUS.CORE_RESET never read 1 during the %s", what));
    if (last_rdata[1:0] != 0)
      fail($sformatf("STATUS reads %08h after the %s, BUSY or WINDOW_VALID set", last_rdata, what));

    apb_expect(ADDR_SPILL_LAST, 32'd127, 32'hffff_ffff, 1'b0, {"first access after the ", what});
  endtask

  // cycles[7:0] is the length. cycles[8] and cycles[9] ask for the west and the east port to be passing a beat
  // when rst_n falls, and with cycles[8] the sender is held steady and drops its queue at the reset, as a front end
  // would
  task automatic core_reset(int unsigned cycles, int unsigned offset_ps);
    bit west_busy = cycles[8];
    bit east_busy = cycles[9];
    int unsigned period_ps = int'(clk_period * 1000.0);
    realtime offset;

    cycles = cycles[7:0];
    if (cycles == 0)
      cycles = 1;
    offset_ps = offset_ps % period_ps;
    if (offset_ps == 0)
      offset_ps = 1;
    offset = real'(offset_ps) / 1000.0;
    input_steady = west_busy;

    // a reset during a command first raises irq_done if it can, so that its fall is seen, because the core
    // reset clears IRQ_ENABLE anyway and the case cannot tell
    apb_access(1'b0, ADDR_STATUS, '0);
    if (!last_slverr && last_rdata[0] && !(irq_enable_known && irq_enable_shadow)) begin
      apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1);
      apb_access(1'b0, ADDR_IRQ_STATUS, '0);
      if (!last_slverr && last_rdata[0])
        wait_irq_done("before the core reset");
    end

    // drop rst_n within a clk cycle of the setup phase of a core register read, before the request can cross.
    // A reset that needs a busy port waits for it instead and has no read in flight, because the east port
    // passes a beat in only some cycles
    core_pulse_done = 1'b0;
    fork
      begin
        if (west_busy || east_busy) begin
          for (int tries = 0; tries < 1000; tries++) begin
            @(posedge clk);
            #(offset);
            if ((!west_busy || (row_in_valid && row_in_ready)) && (!east_busy || (row_out_valid && row_out_ready)))
              break;
          end
        end else begin
          @(apb_setup_seen);
          @(posedge clk);
          #(offset);
        end
        if (west_busy && !(row_in_valid && row_in_ready))
          fail($sformatf("rst_n falls with row_in_valid %0d and row_in_ready %0d, not both high", row_in_valid,
                         row_in_ready));
        if (east_busy && !(row_out_valid && row_out_ready))
          fail($sformatf("rst_n falls with row_out_valid %0d and row_out_ready %0d, not both high", row_out_valid,
                         row_out_ready));
        send_flush = west_busy;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(offset);
        rst_n = 1'b1;
        core_pulse_done = 1'b1;
      end
    join_none

    // with no read in flight the first access waits for the apb side to see the reset, because a STATUS read
    // that starts within the synchronizer's lag crosses into the core and ends with apb_pslverr
    if (west_busy || east_busy) begin
      wait (!rst_n);
      repeat (4) @(posedge pclk);
    end else begin
      apb_access(1'b0, ADDR_SPILL_LAST, '0);
      if (!last_aborted && !last_slverr)
        fail("a read in flight when rst_n fell ended without apb_pslverr");
    end

    wait_core_ready("core reset");
    wait (core_pulse_done);
  endtask

  task automatic apb_reset(int unsigned cycles, bit with_write, logic [31:0] wdata, logic [11:0] waddr);
    logic enable;
    logic busy;

    // cycles[7:0] is the length, and cycles[8] drops preset_n while the write is answered, with irq_done high
    if (cycles[7:0] == 0)
      cycles[7:0] = 1;

    if (with_write) begin
      fork
        apb_access(1'b1, waddr, wdata);
      join_none
      @(apb_access_seen);
      if (waddr[11:2] == REG_IRQ_ENABLE)
        irq_enable_known = 1'b0;
      if (waddr[11:2] == REG_CTRL || waddr[11:2] == REG_IRQ_STATUS)
        done_expected = 1'b0;
      if (cycles[8])
        wait (apb_pready);
    end else begin
      @(posedge pclk);
    end
    #(3.1);
    if (cycles[8] && !(apb_pready && irq_done))
      fail($sformatf("preset_n falls with apb_pready %0d and irq_done %0d, not both high", apb_pready, irq_done));
    preset_n = 1'b0;
    repeat (cycles[7:0]) @(posedge pclk);
    #(4.3);
    preset_n = 1'b1;

    // first access, then irq_done against the registers
    apb_access(1'b0, ADDR_IRQ_ENABLE, '0);
    if (last_aborted || (last_slverr && core_settled(last_setup_time))) begin
      fail($sformatf("first access after the apb reset, a read of IRQ_ENABLE, ended with apb_pslverr %0d after %0d wait states",
                     last_slverr, last_waits));
      return;
    end
    if (last_slverr)
      return;
    enable = last_rdata[0];
    apb_access(1'b0, ADDR_STATUS, '0);
    busy = last_rdata[0];
    apb_access(1'b0, ADDR_IRQ_STATUS, '0);
    if (last_slverr || last_aborted)
      return;
    if (enable && last_rdata[0]) begin
      wait_irq_done("after the apb reset");
    end else if (!busy) begin
      repeat (4) @(posedge pclk);
      if (irq_done)
        fail("irq_done high after the apb reset with IRQ_STATUS.DONE or IRQ_ENABLE.DONE clear");
    end
  endtask

  // rst_n is held past the apb reset so that STATUS can be seen reporting the core reset
  task automatic power_on();
    #(0.1);
    rst_n = 1'b0;
    preset_n = 1'b0;
    repeat (3) @(posedge pclk);
    #(2.3);
    preset_n = 1'b1;
    fork
      begin
        repeat (STRETCH_CYCLES) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
    join_none
    wait_core_ready("power-on reset");
  endtask

  // case interpreter
  logic [31:0] words [MAX_WORDS];
  string test_name = "";

  initial begin : interpreter
    string file_name;
    int file;
    int unsigned base;
    logic [31:0] op;
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;
    realtime start;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      $finish;
    end
    file_name = {"tests/cases/", test_name, ".hex"};
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open ", file_name});
      $finish;
    end
    $fclose(file);
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = 32'hffff_ffff;
    $readmemh(file_name, words);
    $display("qru_tb: test %s, clk period %0.3f ns", test_name, clk_period);

    // row_in_valid drops now and then, except in the run that measures throughput
    if (test_name != "workload")
      input_gap_rate = 24;
    stall_limit = int'(WAIT_LIMIT / clk_period);

    power_on();

    for (int r = 0; ; r++) begin
      record_index = r;
      base = 5 * r;
      if (base + 4 >= MAX_WORDS) begin
        fail("case has no END record");
        $finish;
      end
      op = words[base];
      a0 = words[base + 1];
      a1 = words[base + 2];
      a2 = words[base + 3];
      a3 = words[base + 4];

      case (op)
        OP_END: begin
          start = $realtime;
          while (expect_data.size() != 0 && $realtime - start < WAIT_LIMIT)
            @(posedge clk);
          if (expect_data.size() != 0)
            fail($sformatf("%0d expected row_out beats never came, the first from record %0d",
                           expect_data.size(), expect_record[0]));
          while (send_queue.size() != 0 && $realtime - start < WAIT_LIMIT)
            @(posedge clk);
          if (send_queue.size() != 0)
            fail($sformatf("%0d row_in beats never accepted", send_queue.size()));
          wait_done();
          repeat (200) @(posedge clk);
          if (errors == 0) begin
            $display("qru_tb: %0d records, %0d row_in beats, %0d row_out beats checked", r + 1, beats_accepted,
                     beats_checked);
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d errors", errors);
          end
          $finish;
        end

        // consecutive blocking beats go out back to back
        OP_SEND: begin
          send_queue.push_back({a3, a2, a1, a0});
          beats_queued++;
          while (words[base + 5] == OP_SEND) begin
            r++;
            base = 5 * r;
            send_queue.push_back({words[base + 4], words[base + 3], words[base + 2], words[base + 1]});
            beats_queued++;
          end
          wait (beats_accepted == beats_queued);
        end

        OP_SEND_ASYNC: begin
          send_queue.push_back({a3, a2, a1, a0});
          beats_queued++;
        end

        OP_WAIT_SENT: wait (beats_accepted == beats_queued);

        OP_HELD_OFF: held_off(a0, a1);

        // output that a command write starts can leave before the write is answered, so the expected beats
        // that follow the write are queued ahead of it
        OP_WRITE: begin
          while (words[base + 5] == OP_EXPECT) begin
            r++;
            base = 5 * r;
            expect_data.push_back({words[base + 4], words[base + 3], words[base + 2], words[base + 1]});
            expect_record.push_back(r);
          end
          apb_access(1'b1, a0[11:0], a1);
          if (last_aborted)
            fail($sformatf("write of %08h to %03h abandoned", a1, a0[11:0]));
          else if (last_slverr != a2[0])
            fail($sformatf("write of %08h to %03h ended with apb_pslverr %0d, expected %0d", a1, a0[11:0],
                           last_slverr, a2[0]));
        end

        // a write that overlaps the running command, started once a2 or fewer expected east beats remain
        OP_WRITE_AT: begin
          start = $realtime;
          while (expect_data.size() > a2 && $realtime - start < WAIT_LIMIT)
            @(posedge clk);
          if (expect_data.size() > a2)
            fail($sformatf("%0d expected row_out beats still waiting, not %0d, before the write to %03h",
                           expect_data.size(), a2, a0[11:0]));
          apb_access(1'b1, a0[11:0], a1);
          if (last_aborted)
            fail($sformatf("write of %08h to %03h abandoned", a1, a0[11:0]));
          else if (last_slverr != a3[0])
            fail($sformatf("write of %08h to %03h ended with apb_pslverr %0d, expected %0d", a1, a0[11:0],
                           last_slverr, a3[0]));
        end

        OP_READ: apb_expect(a0[11:0], a1, a2, a3[0], "READ");

        OP_EXPECT: begin
          expect_data.push_back({a3, a2, a1, a0});
          expect_record.push_back(r);
        end

        OP_WAIT_DONE: wait_done();

        OP_DELAY: repeat (a0) @(posedge clk);

        OP_FIGURE: begin
          apb_access(1'b0, a0[11:0], '0);
          if (last_slverr || last_aborted)
            fail($sformatf("FIGURE read of %03h failed", a0[11:0]));
          else if (a1 == 0)
            $display("FIGURE update_cycles %0d", last_rdata);
          else if (a1 == 1)
            $display("FIGURE backsub_cycles %0d", last_rdata);
          else
            fail($sformatf("FIGURE record names figure %0d", a1));
        end

        OP_CORE_RESET: core_reset(a0, a1);

        OP_APB_RESET: apb_reset(a0, a1[0], a2, a3[11:0]);

        OP_OUT_READY: begin
          ready_threshold = a0;
          ready_lfsr = (a1 == 0) ? 32'h1 : a1;
        end

        default: begin
          fail($sformatf("record op %08h is not known", op));
          $finish;
        end
      endcase
    end
  end

endmodule
