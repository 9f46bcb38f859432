module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [19:0] diagonal,
  output logic        out_valid,
  output logic [19:0] inverse,
  output logic [4:0]  shift,
  output logic        negative,
  output logic        zero
);

  localparam int STAGES = 13;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] negative_stage;
  logic [STAGES-1:0] zero_stage;
  logic [4:0]        shift_stage [STAGES];
  logic [18:0]       normal [STAGES];

  logic [20:0] magnitude;
  logic [18:0] clamped;
  logic [18:0] clamped_q;
  logic [4:0]  leading;
  logic [18:0] seed;
  logic [19:0] estimate [3];
  logic [19:0] estimate_hold [2][3];
  logic [38:0] check [2];
  logic [19:0] correction [2];
  logic [39:0] scale [2];

  // valid and side fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    negative_stage <= {negative_stage[STAGES-2:0], diagonal[19]};
    zero_stage <= {zero_stage[STAGES-2:0], (diagonal == 20'd0)};
    for (int stage = 2; stage < STAGES; stage++) begin
      shift_stage[stage] <= shift_stage[stage - 1];
      normal[stage] <= normal[stage - 1];
    end
  end

  // magnitude, clamped to the entry range
  assign magnitude = diagonal[19] ? -{diagonal[19], diagonal} : {diagonal[19], diagonal};
  assign clamped = (magnitude > 21'd524287) ? 19'h7ffff : magnitude[18:0];

  always_ff @(posedge clk) begin
    clamped_q <= clamped;
  end

  // normalize
  always_comb begin
    leading = 5'd18;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (clamped_q[bit_index]) begin
        leading = 5'(18 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_stage[1] <= leading;
    normal[1] <= clamped_q << leading;
  end

  // seed
  always_comb begin
    case (normal[1][17:12])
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

  always_ff @(posedge clk) begin
    estimate[0] <= {1'b0, seed};
  end

  // two newton steps of five stages, each product in two
  for (genvar step = 0; step < 2; step++) begin : g_newton
    localparam int BASE = 2 + 5 * step;

    pipelined_multiplier #(
      .A_WIDTH  (19),
      .B_WIDTH  (20),
      .A_SIGNED (1'b0),
      .B_SIGNED (1'b0)
    ) u_check (
      .clk           (clk),
      .first_enable  (valid[BASE]),
      .second_enable (valid[BASE + 1]),
      .a             (normal[BASE]),
      .b             (estimate[step]),
      .product       (check[step])
    );

    always_ff @(posedge clk) begin
      estimate_hold[step][0] <= estimate[step];
      estimate_hold[step][1] <= estimate_hold[step][0];
      estimate_hold[step][2] <= estimate_hold[step][1];
      correction[step] <= 20'h80000 - check[step][38:19];
    end

    pipelined_multiplier #(
      .A_WIDTH  (20),
      .B_WIDTH  (20),
      .A_SIGNED (1'b0),
      .B_SIGNED (1'b0)
    ) u_scale (
      .clk           (clk),
      .first_enable  (valid[BASE + 3]),
      .second_enable (valid[BASE + 4]),
      .a             (estimate_hold[step][2]),
      .b             (correction[step]),
      .product       (scale[step])
    );

    assign estimate[step + 1] = scale[step][37:18];
  end

  assign out_valid = valid[STAGES-1];
  assign inverse = estimate[2];
  assign shift = shift_stage[STAGES-1];
  assign negative = negative_stage[STAGES-1];
  assign zero = zero_stage[STAGES-1];

endmodule
