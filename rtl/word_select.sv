module word_select (
  input  logic         clk,
  input  logic         load,
  input  logic [119:0] read_word,
  input  logic [2:0]   position,
  output logic [19:0]  entry,
  input  logic         half_enable,
  input  logic         half_high,
  output logic [63:0]  half_word
);

  logic [119:0] word;

  always_ff @(posedge clk) begin
    if (load) begin
      word <= read_word;
    end
  end

  always_comb begin
    case (position)
      3'd0: entry = word[19:0];
      3'd1: entry = word[39:20];
      3'd2: entry = word[59:40];
      3'd3: entry = word[79:60];
      3'd4: entry = word[99:80];
      default: entry = word[119:100];
    endcase
  end

  assign half_word = half_enable ? (half_high ? {8'd0, word[119:64]} : word[63:0]) : '0;

endmodule
