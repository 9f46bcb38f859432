module carry_save_multiplier #(
  parameter int A_WIDTH = 20,
  parameter int B_WIDTH = 20,
  parameter int TERMS = 1,
  parameter int WIDTH = 40
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int ROWS = TERMS * B_WIDTH + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      depth++;
    end
    return depth;
  endfunction

  // signed operands in baugh-wooley form, the sign terms folded into one constant row
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int term = 0; term < TERMS; term++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + B_WIDTH - 1));
      value = value + (WIDTH'(1) << (A_WIDTH - 1));
      value = value + (WIDTH'(1) << (B_WIDTH - 1));
    end
    return value;
  endfunction

  localparam int DEPTH = tree_depth();

  for (genvar level = 0; level <= DEPTH; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : partial
      // partial products
      for (genvar term = 0; term < TERMS; term++) begin : product
        for (genvar j = 0; j < B_WIDTH; j++) begin : row
          localparam logic [A_WIDTH-1:0] FLIP = (j == B_WIDTH - 1) ? {1'b0, {(A_WIDTH - 1){1'b1}}} : {1'b1, {(A_WIDTH - 1){1'b0}}};
          logic [A_WIDTH-1:0] bits;
          assign bits = (a[term] & {A_WIDTH{b[term][j]}}) ^ FLIP;
          assign rows[term * B_WIDTH + j] = WIDTH'(bits) << j;
        end
      end
      assign rows[ROWS-1] = correction();
    end else begin : reduce
      // carry-save adders on the rows of the level above
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = tree[level-1].rows[3 * group];
        assign y = tree[level-1].rows[3 * group + 1];
        assign z = tree[level-1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : pass
        assign rows[rest - GROUPS] = tree[level-1].rows[rest];
      end
    end
  end

  assign sum = tree[DEPTH].rows[0];
  assign carry = tree[DEPTH].rows[1];

endmodule
