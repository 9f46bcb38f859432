module pipelined_multiplier #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic                       first_enable,
  input  logic                       second_enable,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int DEPTH = tree_depth();

  logic [WIDTH-1:0] extended;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  assign extended = A_SIGNED ? WIDTH'($signed(a)) : WIDTH'(a);

  // partial products, then carry-save rows three into two
  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_partial
      for (genvar bit_index = 0; bit_index < B_WIDTH; bit_index++) begin : g_row
        if (B_SIGNED && bit_index == B_WIDTH - 1) begin : g_negative
          assign rows[bit_index] = b[bit_index] ? ~(extended << bit_index) : '0;
        end else begin : g_positive
          assign rows[bit_index] = b[bit_index] ? (extended << bit_index) : '0;
        end
      end
      // completes the negated top row of a signed multiplier
      assign rows[B_WIDTH] = WIDTH'(B_SIGNED & b[B_WIDTH-1]);
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].rows[3 * group];
        assign y = g_level[level-1].rows[3 * group + 1];
        assign z = g_level[level-1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_level[level-1].rows[rest];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_enable) begin
      sum <= g_level[DEPTH].rows[0];
      carry <= g_level[DEPTH].rows[1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_enable) begin
      product <= sum + carry;
    end
  end

endmodule
