module apb_bridge (
  input  logic        pclk,
  input  logic        preset_sync_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_done,
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_running,
  input  logic        irq_level
);

  localparam logic [31:0] DESIGN_ID = 32'h5152_5501;
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_LAST = 4'd11;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t      state;
  logic        pready;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        core_running_sync;
  logic        irq_sync;
  logic        access;
  logic [3:0]  index;
  logic        mapped;

  sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // not reset by the apb reset, so that the first access after it sees the core as it is
  sync_bit u_core_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_sync)
  );

  assign core_reset_sync = ~core_running_sync;

  sync_bit u_irq_sync (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  // both registers, cleared at the first rising edge of pclk after preset_n falls
  assign irq_done = irq_sync;
  assign apb_pready = pready;

  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) & (index <= INDEX_LAST);
  assign access = apb_psel & ~pready & (state == IDLE);

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      state <= IDLE;
      pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            if (!mapped) begin
              state <= RESPOND;
              pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= 32'd0;
            end else if (index == INDEX_ID || (index == INDEX_STATUS && (apb_pwrite || core_reset_sync))) begin
              state <= RESPOND;
              pready <= 1'b1;
              apb_pslverr <= 1'b0;
              if (apb_pwrite) begin
                apb_prdata <= 32'd0;
              end else if (index == INDEX_ID) begin
                apb_prdata <= DESIGN_ID;
              end else begin
                apb_prdata <= 32'h0000_0004;
              end
            end else if (core_reset_sync) begin
              state <= RESPOND;
              pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= 32'd0;
            end else if (!acknowledge_sync) begin
              state <= WAIT_ACKNOWLEDGE;
              request <= 1'b1;
            end
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (core_reset_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= request_write ? 32'd0 : response_data;
          end
        end
        RESPOND: begin
          state <= IDLE;
          pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held for the core while the request is up
  always_ff @(posedge pclk) begin
    if (state == IDLE && access && !request) begin
      request_index <= index;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

endmodule
