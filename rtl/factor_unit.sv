module factor_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lead_valid,
  input  logic [19:0] lead_entry,
  input  logic [4:0]  lead_row,
  input  logic [4:0]  lead_barrier,
  output logic        lead_take,
  input  logic [4:0]  barrier_done,
  output logic        result_valid,
  output logic [19:0] result_cosine,
  output logic [19:0] result_sine,
  output logic [19:0] result_diagonal,
  input  logic        result_take,
  input  logic        diagonal_write_valid,
  input  logic [4:0]  diagonal_write_row,
  input  logic [19:0] diagonal_write_value,
  output logic        overflow
);

  localparam logic [19:0] ONE = 20'h40000;
  localparam logic [19:0] MINUS_ONE = 20'hc0000;
  localparam logic [19:0] ENTRY_MAX = 20'h7ffff;

  function automatic logic [4:0] leading_zeros(logic [19:0] value);
    for (int i = 19; i >= 0; i--) begin
      if (value[i]) begin
        return 5'(19 - i);
      end
    end
    return 5'd20;
  endfunction

  function automatic logic [19:0] magnitude(logic [19:0] value);
    return value[19] ? -value : value;
  endfunction

  function automatic logic [19:0] clamp_coefficient(logic [41:0] value);
    if ($signed(value) > $signed(42'(ONE))) begin
      return ONE;
    end
    if ($signed(value) < -$signed(42'(ONE))) begin
      return MINUS_ONE;
    end
    return value[19:0];
  endfunction

  logic [15:1] stage;
  logic        start;
  logic        result_held;
  logic        taken;
  logic [19:0] diagonal [32];

  logic [4:0]  row;
  logic [19:0] x_value;
  logic [19:0] r_value;
  logic [19:0] x_magnitude;
  logic [19:0] r_magnitude;
  logic [4:0]  shift;
  logic [19:0] x_normal;
  logic [19:0] r_normal;
  logic        x_zero;
  logic        r_zero;
  logic [40:0] square_sum;
  logic [39:0] m;
  logic [4:0]  half_shift;
  logic [4:0]  coefficient_shift;
  logic [23:0] mh;
  logic [9:0]  fraction;
  logic [21:0] seed;
  logic [15:0] slope;
  logic [37:0] seed_entry;
  logic [21:0] y0;
  logic [24:0] t;
  logic [25:0] v;
  logic [21:0] y;
  logic [41:0] cosine_product;
  logic [41:0] sine_product;
  logic [45:0] diagonal_product;

  logic [24:0] m0_a;
  logic [26:0] m0_b;
  logic [51:0] m0_sum;
  logic [51:0] m0_carry;
  logic [51:0] m0_sum_q;
  logic [51:0] m0_carry_q;
  logic [51:0] m0_total;
  logic [10:0] fraction_low;
  logic [22:0] newton_low;
  logic        fraction_borrow;
  logic        newton_borrow;
  logic [20:0] m1_a;
  logic [22:0] m1_b;
  logic [43:0] m1_sum;
  logic [43:0] m1_carry;
  logic [43:0] m1_sum_q;
  logic [43:0] m1_carry_q;
  logic [43:0] m1_total;
  logic [47:0] m2_sum;
  logic [47:0] m2_carry;
  logic [47:0] m2_sum_q;
  logic [47:0] m2_carry_q;
  logic [47:0] m2_total;

  logic [41:0] cosine_shifted;
  logic [41:0] sine_shifted;
  logic [21:0] diagonal_shifted;
  logic [19:0] cosine_next;
  logic [19:0] sine_next;
  logic [19:0] diagonal_next;
  logic        overflow_next;

  // sequencing, one row at a time
  assign start = lead_valid & (lead_barrier == barrier_done) & ~(|stage) & ~result_held;
  assign lead_take = start;

  // the result is offered from stage 13, because the lane loads the coefficients three cycles after the row starts
  assign result_valid = ((|stage[15:13]) & ~taken) | result_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[14:1], start};
    end
  end

  // diagonal register file
  always_ff @(posedge clk) begin
    if (diagonal_write_valid) begin
      diagonal[diagonal_write_row] <= diagonal_write_value;
    end else if (stage[15]) begin
      diagonal[row] <= diagonal_next;
    end
  end

  // input and magnitudes
  always_ff @(posedge clk) begin
    if (start) begin
      row <= lead_row;
      x_value <= lead_entry;
      r_value <= diagonal[lead_row];
      x_magnitude <= magnitude(lead_entry);
      r_magnitude <= magnitude(diagonal[lead_row]);
    end
  end

  // leading zeros and normalize
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      shift <= leading_zeros(x_magnitude | r_magnitude);
      x_normal <= x_magnitude << leading_zeros(x_magnitude | r_magnitude);
      r_normal <= r_magnitude << leading_zeros(x_magnitude | r_magnitude);
      x_zero <= (x_value == '0);
      r_zero <= (r_value == '0);
    end
  end

  // shared multipliers
  always_comb begin
    m0_a = '0;
    m0_b = '0;
    m1_a = '0;
    m1_b = '0;
    if (stage[2]) begin
      m0_a = 25'(r_normal);
      m0_b = 27'(r_normal);
      m1_a = 21'(x_normal);
      m1_b = 23'(x_normal);
    end
    if (stage[5]) begin
      m0_a = 25'(fraction);
      m0_b = 27'(slope);
    end
    if (stage[7]) begin
      m0_a = 25'(y0);
      m0_b = 27'(y0);
    end
    if (stage[9]) begin
      m0_a = 25'(mh);
      m0_b = 27'(t);
    end
    if (stage[11]) begin
      m0_a = 25'(y0);
      m0_b = 27'(v);
    end
    if (stage[13]) begin
      m0_a = {{5{r_value[19]}}, r_value};
      m0_b = 27'(y);
      m1_a = {x_value[19], x_value};
      m1_b = 23'(y);
    end
  end

  carry_save_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (27),
    .TERMS   (1),
    .WIDTH   (52)
  ) multiplier_0 (
    .a     (m0_a),
    .b     (m0_b),
    .sum   (m0_sum),
    .carry (m0_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (21),
    .B_WIDTH (23),
    .TERMS   (1),
    .WIDTH   (44)
  ) multiplier_1 (
    .a     (m1_a),
    .b     (m1_b),
    .sum   (m1_sum),
    .carry (m1_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (23),
    .TERMS   (1),
    .WIDTH   (48)
  ) multiplier_2 (
    .a     (stage[13] ? 25'(mh) : 25'd0),
    .b     (stage[13] ? 23'(y) : 23'd0),
    .sum   (m2_sum),
    .carry (m2_carry)
  );

  always_ff @(posedge clk) begin
    m0_sum_q <= m0_sum;
    m0_carry_q <= m0_carry;
    m1_sum_q <= m1_sum;
    m1_carry_q <= m1_carry;
    m2_sum_q <= m2_sum;
    m2_carry_q <= m2_carry;
  end

  assign m0_total = m0_sum_q + m0_carry_q;
  assign m1_total = m1_sum_q + m1_carry_q;
  assign m2_total = m2_sum_q + m2_carry_q;

  // sum of squares
  always_ff @(posedge clk) begin
    if (stage[3]) begin
      square_sum <= m0_sum_q[40:0] + m0_carry_q[40:0] + m1_sum_q[40:0] + m1_carry_q[40:0];
    end
  end

  // even normalization and seed table
  assign m = square_sum[40] ? {1'b0, square_sum[40:2]} : square_sum[39:0];

  always_comb begin
    case (m[39:34])
      6'd16: seed_entry = {22'd2097152, 16'd62616};
      6'd17: seed_entry = {22'd2034536, 16'd57322};
      6'd18: seed_entry = {22'd1977214, 16'd52735};
      6'd19: seed_entry = {22'd1924479, 16'd48729};
      6'd20: seed_entry = {22'd1875750, 16'd45206};
      6'd21: seed_entry = {22'd1830544, 16'd42087};
      6'd22: seed_entry = {22'd1788457, 16'd39311};
      6'd23: seed_entry = {22'd1749146, 16'd36829};
      6'd24: seed_entry = {22'd1712317, 16'd34595};
      6'd25: seed_entry = {22'd1677722, 16'd32581};
      6'd26: seed_entry = {22'd1645141, 16'd30753};
      6'd27: seed_entry = {22'd1614388, 16'd29090};
      6'd28: seed_entry = {22'd1585298, 16'd27573};
      6'd29: seed_entry = {22'd1557725, 16'd26182};
      6'd30: seed_entry = {22'd1531543, 16'd24905};
      6'd31: seed_entry = {22'd1506638, 16'd23728};
      6'd32: seed_entry = {22'd1482910, 16'd22641};
      6'd33: seed_entry = {22'd1460269, 16'd21635};
      6'd34: seed_entry = {22'd1438634, 16'd20700};
      6'd35: seed_entry = {22'd1417934, 16'd19833};
      6'd36: seed_entry = {22'd1398101, 16'd19022};
      6'd37: seed_entry = {22'd1379079, 16'd18267};
      6'd38: seed_entry = {22'd1360812, 16'd17560};
      6'd39: seed_entry = {22'd1343252, 16'd16897};
      6'd40: seed_entry = {22'd1326355, 16'd16275};
      6'd41: seed_entry = {22'd1310080, 16'd15690};
      6'd42: seed_entry = {22'd1294390, 16'd15139};
      6'd43: seed_entry = {22'd1279251, 16'd14621};
      6'd44: seed_entry = {22'd1264630, 16'd14130};
      6'd45: seed_entry = {22'd1250500, 16'd13667};
      6'd46: seed_entry = {22'd1236833, 16'd13229};
      6'd47: seed_entry = {22'd1223604, 16'd12813};
      6'd48: seed_entry = {22'd1210791, 16'd12418};
      6'd49: seed_entry = {22'd1198373, 16'd12045};
      6'd50: seed_entry = {22'd1186328, 16'd11688};
      6'd51: seed_entry = {22'd1174640, 16'd11349};
      6'd52: seed_entry = {22'd1163291, 16'd11027};
      6'd53: seed_entry = {22'd1152264, 16'd10719};
      6'd54: seed_entry = {22'd1141545, 16'd10425};
      6'd55: seed_entry = {22'd1131120, 16'd10145};
      6'd56: seed_entry = {22'd1120975, 16'd9877};
      6'd57: seed_entry = {22'd1111098, 16'd9620};
      6'd58: seed_entry = {22'd1101478, 16'd9374};
      6'd59: seed_entry = {22'd1092104, 16'd9139};
      6'd60: seed_entry = {22'd1082965, 16'd8914};
      6'd61: seed_entry = {22'd1074051, 16'd8697};
      6'd62: seed_entry = {22'd1065354, 16'd8489};
      6'd63: seed_entry = {22'd1056865, 16'd8289};
      default: seed_entry = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      half_shift <= shift - 5'(square_sum[40]);
      mh <= m[39:16];
      fraction <= m[33:24];
      seed <= seed_entry[37:16];
      slope <= seed_entry[15:0];
    end
  end

  // the truncated product is subtracted from its carry-save halves, so only one carry chain is in the path
  assign fraction_low = {1'b0, m0_sum_q[9:0]} + {1'b0, m0_carry_q[9:0]};
  assign newton_low = {1'b0, m0_sum_q[21:0]} + {1'b0, m0_carry_q[21:0]};
  assign fraction_borrow = ~fraction_low[10];
  assign newton_borrow = ~newton_low[22];

  // interpolation
  always_ff @(posedge clk) begin
    if (stage[6]) begin
      y0 <= seed + 22'd1 + ~m0_sum_q[31:10] + ~m0_carry_q[31:10] + 22'(fraction_borrow);
      coefficient_shift <= 5'd22 - half_shift;
    end
  end

  // newton step
  always_ff @(posedge clk) begin
    if (stage[8]) begin
      t <= m0_total[42:18];
    end
    if (stage[10]) begin
      v <= 26'd50331649 + ~m0_sum_q[47:22] + ~m0_carry_q[47:22] + 26'(newton_borrow);
    end
    if (stage[12]) begin
      y <= m0_total[46:25];
    end
  end

  // output products
  always_ff @(posedge clk) begin
    if (stage[14]) begin
      cosine_product <= m0_total[41:0];
      sine_product <= m1_total[41:0];
      diagonal_product <= m2_total[45:0];
    end
  end

  // denormalize, clamp and select the rule
  assign cosine_shifted = $signed(cosine_product) >>> coefficient_shift;
  assign sine_shifted = $signed(sine_product) >>> coefficient_shift;
  assign diagonal_shifted = diagonal_product[45:24] >> half_shift;

  always_comb begin
    overflow_next = 1'b0;
    if (x_zero) begin
      cosine_next = ONE;
      sine_next = '0;
      diagonal_next = r_value;
    end else if (r_zero) begin
      cosine_next = '0;
      sine_next = x_value[19] ? MINUS_ONE : ONE;
      diagonal_next = x_magnitude[19] ? ENTRY_MAX : x_magnitude;
      overflow_next = x_magnitude[19];
    end else begin
      cosine_next = clamp_coefficient(cosine_shifted);
      sine_next = clamp_coefficient(sine_shifted);
      diagonal_next = (diagonal_shifted > 22'(ENTRY_MAX)) ? ENTRY_MAX : diagonal_shifted[19:0];
      overflow_next = (diagonal_shifted > 22'(ENTRY_MAX));
    end
  end

  always_ff @(posedge clk) begin
    if (stage[15]) begin
      result_cosine <= cosine_next;
      result_sine <= sine_next;
      result_diagonal <= diagonal_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
      taken <= 1'b0;
      overflow <= 1'b0;
    end else begin
      result_held <= (stage[15] & ~taken & ~result_take) | (result_held & ~result_take);
      taken <= ~start & (taken | (result_take & (|stage[15:13])));
      overflow <= stage[15] & overflow_next;
    end
  end

endmodule
