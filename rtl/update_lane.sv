module update_lane #(
  parameter int LANE_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coefficient_load,
  input  logic [19:0] cosine_in,
  input  logic [19:0] sine_in,
  input  logic        in_valid,
  input  logic        in_pass,
  input  logic [19:0] r_in,
  input  logic [19:0] x_in,
  output logic [19:0] r_out,
  output logic [19:0] x_out,
  output logic        overflow
);

  function automatic logic [20:0] truncate_saturate(logic [40:0] total);
    logic [22:0] value;
    value = total[40:18];
    if (value[22:19] == {4{value[19]}}) begin
      return {1'b0, value[19:0]};
    end
    return {1'b1, value[22], {19{~value[22]}}};
  endfunction

  logic [19:0] cosine;
  logic [19:0] sine;
  logic [19:0] negative_sine;

  always_ff @(posedge clk) begin
    if (coefficient_load) begin
      cosine <= cosine_in;
      sine <= sine_in;
      negative_sine <= -sine_in;
    end
  end

  if (LANE_MULTIPLIERS == 4) begin : full_rate

    logic        valid_0;
    logic        pass_0;
    logic [19:0] r_0;
    logic [19:0] x_0;
    logic [40:0] r_sum;
    logic [40:0] r_carry;
    logic [40:0] x_sum;
    logic [40:0] x_carry;
    logic        valid_1;
    logic        pass_1;
    logic [19:0] bypass_1;
    logic [40:0] r_sum_1;
    logic [40:0] r_carry_1;
    logic [40:0] x_sum_1;
    logic [40:0] x_carry_1;
    logic        valid_2;
    logic        pass_2;
    logic [19:0] bypass_2;
    logic [40:0] r_total_2;
    logic [40:0] x_total_2;
    logic [20:0] r_result;
    logic [20:0] x_result;

    // operands
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_0 <= 1'b0;
      end else begin
        valid_0 <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      pass_0 <= in_pass;
      r_0 <= r_in;
      x_0 <= x_in;
    end

    // partial products and reduction
    carry_save_multiplier #(
      .A_WIDTH (20),
      .B_WIDTH (20),
      .TERMS   (2),
      .WIDTH   (41)
    ) r_products (
      .a     ({cosine, sine}),
      .b     ({r_0, x_0}),
      .sum   (r_sum),
      .carry (r_carry)
    );

    carry_save_multiplier #(
      .A_WIDTH (20),
      .B_WIDTH (20),
      .TERMS   (2),
      .WIDTH   (41)
    ) x_products (
      .a     ({cosine, negative_sine}),
      .b     ({x_0, r_0}),
      .sum   (x_sum),
      .carry (x_carry)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_1 <= 1'b0;
      end else begin
        valid_1 <= valid_0;
      end
    end

    always_ff @(posedge clk) begin
      pass_1 <= pass_0;
      bypass_1 <= x_0;
      r_sum_1 <= r_sum;
      r_carry_1 <= r_carry;
      x_sum_1 <= x_sum;
      x_carry_1 <= x_carry;
    end

    // final add
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_2 <= 1'b0;
      end else begin
        valid_2 <= valid_1;
      end
    end

    always_ff @(posedge clk) begin
      pass_2 <= pass_1;
      bypass_2 <= bypass_1;
      r_total_2 <= r_sum_1 + r_carry_1;
      x_total_2 <= x_sum_1 + x_carry_1;
    end

    // truncate and saturate
    assign r_result = truncate_saturate(r_total_2);
    assign x_result = truncate_saturate(x_total_2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow <= 1'b0;
      end else begin
        overflow <= valid_2 & ~pass_2 & (r_result[20] | x_result[20]);
      end
    end

    always_ff @(posedge clk) begin
      r_out <= r_result[19:0];
      x_out <= pass_2 ? bypass_2 : x_result[19:0];
    end

  end else begin : half_rate

    logic        valid_0;
    logic        second_0;
    logic        pass_0;
    logic [19:0] r_0;
    logic [19:0] x_0;
    logic [19:0] coefficient;
    logic [19:0] first_operand;
    logic [19:0] second_operand;
    logic [40:0] product_sum;
    logic [40:0] product_carry;
    logic        first_1;
    logic        second_1;
    logic        pass_1;
    logic [19:0] bypass_1;
    logic [40:0] sum_1;
    logic [40:0] carry_1;
    logic        first_2;
    logic        second_2;
    logic        pass_2;
    logic [19:0] bypass_2;
    logic [40:0] total_2;
    logic [20:0] result;

    // operands, held for both halves of a pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_0 <= 1'b0;
        second_0 <= 1'b0;
      end else begin
        valid_0 <= in_valid;
        second_0 <= valid_0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        pass_0 <= in_pass;
        r_0 <= r_in;
        x_0 <= x_in;
      end
    end

    // r' in the first cycle, x' in the second
    assign coefficient = second_0 ? negative_sine : sine;
    assign first_operand = second_0 ? x_0 : r_0;
    assign second_operand = second_0 ? r_0 : x_0;

    carry_save_multiplier #(
      .A_WIDTH (20),
      .B_WIDTH (20),
      .TERMS   (2),
      .WIDTH   (41)
    ) products (
      .a     ({cosine, coefficient}),
      .b     ({first_operand, second_operand}),
      .sum   (product_sum),
      .carry (product_carry)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_1 <= 1'b0;
        second_1 <= 1'b0;
      end else begin
        first_1 <= valid_0;
        second_1 <= second_0;
      end
    end

    always_ff @(posedge clk) begin
      pass_1 <= pass_0;
      bypass_1 <= x_0;
      sum_1 <= product_sum;
      carry_1 <= product_carry;
    end

    // final add
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_2 <= 1'b0;
        second_2 <= 1'b0;
      end else begin
        first_2 <= first_1;
        second_2 <= second_1;
      end
    end

    always_ff @(posedge clk) begin
      pass_2 <= pass_1;
      bypass_2 <= bypass_1;
      total_2 <= sum_1 + carry_1;
    end

    // truncate and saturate
    assign result = truncate_saturate(total_2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow <= 1'b0;
      end else begin
        overflow <= (first_2 | second_2) & ~pass_2 & result[20];
      end
    end

    always_ff @(posedge clk) begin
      if (first_2) begin
        r_out <= result[19:0];
      end
      if (second_2) begin
        x_out <= pass_2 ? bypass_2 : result[19:0];
      end
    end

  end

endmodule
