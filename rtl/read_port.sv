module read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  input  logic [4:0]   rd_req_row,
  input  logic [4:0]   rd_req_word,
  output logic         rd_rsp_valid,
  output logic [127:0] rd_rsp_data,
  output logic [2:0]   read_valid,
  output logic [7:0]   read_address,
  output logic [2:0]   half_enable,
  output logic         half_high,
  input  logic [63:0]  half_word
);

  logic        request_valid;
  logic [4:0]  request_row;
  logic [4:0]  request_word;
  logic [1:0]  request_bank;
  logic [2:0]  loading;
  logic [2:0]  low_half;
  logic [2:0]  high_half;
  logic        assemble;
  logic [63:0] half;
  logic [63:0] low;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= rd_req_row;
    request_word <= rd_req_word;
  end

  // word w of a row sits in sram w mod 3
  assign request_bank = 2'(request_word % 5'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      loading <= '0;
      low_half <= '0;
      high_half <= '0;
      assemble <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      read_valid <= {3{request_valid}} & (3'b001 << request_bank);
      loading <= read_valid;
      low_half <= loading;
      high_half <= low_half;
      assemble <= |high_half;
      rd_rsp_valid <= assemble;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {request_row, 3'(request_word / 5'd3)};
  end

  // the word crosses to the port as two halves
  assign half_enable = low_half | high_half;
  assign half_high = |high_half;

  always_ff @(posedge clk) begin
    if (|half_enable) begin
      half <= half_word;
    end
    if (|high_half) begin
      low <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (assemble) begin
      rd_rsp_data <= {half, low};
    end
  end

endmodule
