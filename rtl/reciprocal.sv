module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [19:0] diagonal,
  output logic        out_valid,
  output logic [19:0] inverse,
  output logic [4:0]  shift,
  output logic        negative,
  output logic        zero,
  input  logic        scale_valid,
  input  logic [23:0] scale_value,
  input  logic [19:0] scale_inverse,
  output logic [43:0] product
);

  logic [20:0] magnitude;
  logic [18:0] clamped;

  // front end, two stages ahead of the newton steps
  logic        clamp_valid;
  logic [18:0] clamp_value;
  logic        clamp_negative;
  logic        clamp_zero;
  logic        clamp_advance;
  logic [4:0]  leading;
  logic        normal_valid;
  logic [18:0] normal_value;
  logic [4:0]  normal_shift;
  logic        normal_negative;
  logic        normal_zero;
  logic        normal_advance;
  logic [5:0]  seed_index;
  logic [18:0] seed;

  // newton steps on one shared multiplier
  logic        busy;
  logic [3:0]  step;
  logic        issue_step;
  logic        issue;
  logic        issued;
  logic        check;
  logic        last_step;
  logic [18:0] value;
  logic [4:0]  value_shift;
  logic        value_negative;
  logic        value_zero;
  logic [19:0] estimate;
  logic        hold;
  logic [23:0] multiplicand;
  logic [19:0] multiplier;
  logic [19:0] correction;
  logic [19:0] correction_held;

  assign magnitude = diagonal[19] ? -{diagonal[19], diagonal} : {diagonal[19], diagonal};
  assign clamped = (magnitude > 21'd524287) ? 19'h7ffff : magnitude[18:0];

  assign in_ready = ~clamp_valid | clamp_advance;
  assign clamp_advance = clamp_valid & (~normal_valid | normal_advance);
  assign normal_advance = normal_valid & (~busy | last_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        clamp_valid <= 1'b1;
      end else if (clamp_advance) begin
        clamp_valid <= 1'b0;
      end
      if (clamp_advance) begin
        normal_valid <= 1'b1;
      end else if (normal_advance) begin
        normal_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      clamp_value <= clamped;
      clamp_negative <= diagonal[19];
      clamp_zero <= (diagonal == 20'd0);
    end
  end

  // normalize
  always_comb begin
    leading = 5'd18;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (clamp_value[bit_index]) begin
        leading = 5'(18 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_advance) begin
      normal_value <= clamp_value << leading;
      normal_shift <= leading;
      normal_negative <= clamp_negative;
      normal_zero <= clamp_zero;
    end
  end

  // seed
  assign seed_index = normal_value[17:12];

  always_comb begin
    case (seed_index)
      6'd0: seed = 19'd520223;
      6'd1: seed = 19'd512281;
      6'd2: seed = 19'd504577;
      6'd3: seed = 19'd497102;
      6'd4: seed = 19'd489845;
      6'd5: seed = 19'd482797;
      6'd6: seed = 19'd475949;
      6'd7: seed = 19'd469292;
      6'd8: seed = 19'd462819;
      6'd9: seed = 19'd456522;
      6'd10: seed = 19'd450395;
      6'd11: seed = 19'd444429;
      6'd12: seed = 19'd438620;
      6'd13: seed = 19'd432960;
      6'd14: seed = 19'd427444;
      6'd15: seed = 19'd422068;
      6'd16: seed = 19'd416825;
      6'd17: seed = 19'd411710;
      6'd18: seed = 19'd406720;
      6'd19: seed = 19'd401849;
      6'd20: seed = 19'd397093;
      6'd21: seed = 19'd392449;
      6'd22: seed = 19'd387912;
      6'd23: seed = 19'd383479;
      6'd24: seed = 19'd379146;
      6'd25: seed = 19'd374909;
      6'd26: seed = 19'd370767;
      6'd27: seed = 19'd366715;
      6'd28: seed = 19'd362750;
      6'd29: seed = 19'd358870;
      6'd30: seed = 19'd355073;
      6'd31: seed = 19'd351355;
      6'd32: seed = 19'd347714;
      6'd33: seed = 19'd344148;
      6'd34: seed = 19'd340654;
      6'd35: seed = 19'd337230;
      6'd36: seed = 19'd333874;
      6'd37: seed = 19'd330585;
      6'd38: seed = 19'd327360;
      6'd39: seed = 19'd324197;
      6'd40: seed = 19'd321095;
      6'd41: seed = 19'd318051;
      6'd42: seed = 19'd315065;
      6'd43: seed = 19'd312134;
      6'd44: seed = 19'd309257;
      6'd45: seed = 19'd306433;
      6'd46: seed = 19'd303660;
      6'd47: seed = 19'd300936;
      6'd48: seed = 19'd298261;
      6'd49: seed = 19'd295633;
      6'd50: seed = 19'd293051;
      6'd51: seed = 19'd290514;
      6'd52: seed = 19'd288020;
      6'd53: seed = 19'd285569;
      6'd54: seed = 19'd283159;
      6'd55: seed = 19'd280790;
      6'd56: seed = 19'd278460;
      6'd57: seed = 19'd276168;
      6'd58: seed = 19'd273913;
      6'd59: seed = 19'd271695;
      6'd60: seed = 19'd269513;
      6'd61: seed = 19'd267365;
      6'd62: seed = 19'd265252;
      6'd63: seed = 19'd263172;
      default: seed = 19'd0;
    endcase
  end

  // steps 0, 3, 5 and 8 issue mr * Z, Z * w, mr * Z and Z * w, each product back two cycles later
  // w is registered in steps 2 and 7 to keep the subtraction out of the multiplier's first stage
  // a scaling for the increments takes the multiplier first and holds the step one cycle
  assign issue_step = (step == 4'd0) | (step == 4'd3) | (step == 4'd5) | (step == 4'd8);
  assign last_step = (step == 4'd10);
  assign hold = busy & issue_step & scale_valid;
  assign issue = busy & issue_step & ~scale_valid;
  assign check = (step == 4'd0) | (step == 4'd5);
  assign correction = 20'h80000 - product[38:19];

  always_ff @(posedge clk) begin
    if (step == 4'd2 || step == 4'd7) begin
      correction_held <= correction;
    end
  end

  always_comb begin
    if (scale_valid) begin
      multiplicand = scale_value;
      multiplier = scale_inverse;
    end else begin
      multiplicand = check ? {5'd0, value} : {4'd0, correction_held};
      multiplier = (step == 4'd5) ? product[37:18] : estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      issued <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      issued <= issue | scale_valid;
      out_valid <= busy & last_step;
      if (normal_advance) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy && !hold) begin
        busy <= ~last_step;
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (normal_advance) begin
      value <= normal_value;
      estimate <= {1'b0, seed};
      value_shift <= normal_shift;
      value_negative <= normal_negative;
      value_zero <= normal_zero;
    end else if (step == 4'd5) begin
      estimate <= product[37:18];
    end
    if (busy && last_step) begin
      inverse <= product[37:18];
      shift <= value_shift;
      negative <= value_negative;
      zero <= value_zero;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (20),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_multiplier (
    .clk           (clk),
    .first_enable  (issue | scale_valid),
    .second_enable (issued),
    .a             (multiplicand),
    .b             (multiplier),
    .sum           (),
    .carry         (),
    .product       (product)
  );

endmodule
