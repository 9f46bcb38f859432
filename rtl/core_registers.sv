module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        request_sync,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        irq_level,
  output logic        start_update,
  output logic        start_load,
  output logic        start_spill,
  output logic        start_solve,
  output logic        start_clear,
  output logic [3:0]  batch_rows,
  output logic [6:0]  spill_first,
  output logic [6:0]  spill_last,
  output logic [7:0]  num_cols,
  input  logic        scheduler_done,
  input  logic        output_done,
  input  logic        solve_finished,
  input  logic [4:0]  rows_buffered,
  input  logic        format_error,
  input  logic        overflow,
  input  logic        zero_diagonal
);

  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd4;
  localparam logic [3:0] INDEX_BATCH_ROWS = 4'd5;
  localparam logic [3:0] INDEX_SPILL_FIRST = 4'd6;
  localparam logic [3:0] INDEX_SPILL_LAST = 4'd7;
  localparam logic [3:0] INDEX_NUM_COLS = 4'd8;
  localparam logic [3:0] INDEX_UPDATE_CYCLES = 4'd9;
  localparam logic [3:0] INDEX_SOLVE_CYCLES = 4'd10;
  localparam logic [3:0] INDEX_ERRORS = 4'd11;

  localparam int ERROR_ROW_FORMAT = 0;
  localparam int ERROR_OVERFLOW = 1;
  localparam int ERROR_ZERO_DIAGONAL = 2;
  localparam int ERROR_WINDOW = 3;
  localparam int ERROR_COMMAND = 4;

  logic        gated_clk;
  logic        unit_enable;
  logic        seen_low;
  logic        serve;
  logic        control_write;
  logic [4:0]  command;
  logic        one_hot;
  logic        refused_window;
  logic        refused_batch;
  logic        command_start;
  logic        busy;
  logic        window_valid;
  logic        clear_running;
  logic        irq_enable;
  logic        irq_status;
  logic [4:0]  errors;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;
  logic [15:0] update_cycles;
  logic [15:0] solve_cycles;
  logic        update_counting;
  logic        solve_counting;
  logic        command_end;
  logic        refused;
  logic [31:0] read_value;

  assign unit_enable = reset_active | (request_sync ^ acknowledge) | ~seen_low | busy | format_error | overflow
                     | zero_diagonal | solve_counting | irq_level ^ (irq_status & irq_enable) | start_update
                     | start_load | start_spill | start_solve | start_clear;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // four-phase handshake, served once the request has been seen low after reset
  assign serve = request_sync & seen_low & ~acknowledge;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (request_index)
      INDEX_STATUS: read_value = {19'd0, rows_buffered, 6'd0, window_valid, busy};
      INDEX_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      INDEX_IRQ_STATUS: read_value = {31'd0, irq_status};
      INDEX_BATCH_ROWS: read_value = {28'd0, batch_rows};
      INDEX_SPILL_FIRST: read_value = {25'd0, spill_first};
      INDEX_SPILL_LAST: read_value = {25'd0, spill_last};
      INDEX_NUM_COLS: read_value = {24'd0, num_cols};
      INDEX_UPDATE_CYCLES: read_value = {16'd0, update_cycles};
      INDEX_SOLVE_CYCLES: read_value = {16'd0, solve_cycles};
      INDEX_ERRORS: read_value = {27'd0, errors};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (serve && !request_write) begin
      response_data <= read_value;
    end
  end

  // settings
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      batch_rows <= 4'd6;
      spill_first <= 7'd0;
      spill_last <= 7'd127;
      num_cols <= 8'd128;
    end else if (serve && request_write) begin
      case (request_index)
        INDEX_IRQ_ENABLE: irq_enable <= request_data[0];
        INDEX_BATCH_ROWS: batch_rows <= request_data[3:0];
        INDEX_SPILL_FIRST: spill_first <= request_data[6:0];
        INDEX_SPILL_LAST: spill_last <= request_data[6:0];
        INDEX_NUM_COLS: num_cols <= request_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // commands
  assign control_write = serve & request_write & (request_index == INDEX_CTRL);
  assign command = request_data[4:0];
  assign one_hot = (command != 5'd0) & ((command & (command - 5'd1)) == 5'd0);
  assign refused_window = ~window_valid & ~command[4];
  assign refused_batch = (command[0] | command[1]) & ((batch_rows == 4'd0) | (batch_rows > 4'd8));
  assign command_start = control_write & one_hot & ~busy;
  assign refused = command_start & (refused_window | refused_batch);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_update <= 1'b0;
      start_load <= 1'b0;
      start_spill <= 1'b0;
      start_solve <= 1'b0;
      start_clear <= 1'b0;
    end else begin
      start_update <= command_start & ~refused & command[0];
      start_load <= command_start & ~refused & command[1];
      start_spill <= command_start & ~refused & command[2];
      start_solve <= command_start & ~refused & command[3];
      start_clear <= command_start & ~refused & command[4];
    end
  end

  assign command_end = scheduler_done | output_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      window_valid <= 1'b0;
      clear_running <= 1'b0;
      irq_status <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      if (command_start && !refused) begin
        busy <= 1'b1;
        clear_running <= command[4];
      end else if (command_end) begin
        busy <= 1'b0;
        clear_running <= 1'b0;
      end
      if (command_end && clear_running) begin
        window_valid <= 1'b1;
      end
      if (command_end || refused) begin
        irq_status <= 1'b1;
      end else if (serve && request_write && request_index == INDEX_IRQ_STATUS && request_data[0]) begin
        irq_status <= 1'b0;
      end
      irq_level <= irq_status & irq_enable;
    end
  end

  // sticky errors, a new error wins over a clear in the same cycle
  assign error_set[ERROR_ROW_FORMAT] = format_error;
  assign error_set[ERROR_OVERFLOW] = overflow;
  assign error_set[ERROR_ZERO_DIAGONAL] = zero_diagonal;
  assign error_set[ERROR_WINDOW] = refused & refused_window;
  assign error_set[ERROR_COMMAND] = (control_write & (~one_hot | busy)) | (refused & ~refused_window & refused_batch);
  assign error_clear = (serve && request_write && request_index == INDEX_ERRORS) ? request_data[4:0] : 5'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // cycle counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_counting <= 1'b0;
      solve_counting <= 1'b0;
      update_cycles <= 16'd0;
      solve_cycles <= 16'd0;
    end else begin
      if (command_start && !refused && command[0]) begin
        update_counting <= 1'b1;
        update_cycles <= 16'd0;
      end else if (update_counting) begin
        update_counting <= ~scheduler_done;
        if (update_cycles != 16'hffff) begin
          update_cycles <= update_cycles + 16'd1;
        end
      end
      if (command_start && !refused && command[3]) begin
        solve_counting <= 1'b1;
        solve_cycles <= 16'd0;
      end else if (solve_counting) begin
        solve_counting <= ~solve_finished;
        if (solve_cycles != 16'hffff) begin
          solve_cycles <= solve_cycles + 16'd1;
        end
      end
    end
  end

endmodule
