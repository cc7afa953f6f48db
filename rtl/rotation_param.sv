// Rotation-parameter unit: Givens and Householder parameters, magnitudes and
// reciprocal square roots, one operation per cycle and every result LAT_ROT
// cycles after its request. All operations share one 17-stage pipeline: a
// normalizing front end, two reciprocal square roots side by side (A for the
// full norm, B for the norm of x alone) and a back end of products and
// roundings, with each operation steering its operands into the same slots.
// Every stage holds at most one multiply or one long add.
module rotation_param
  import dalby_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  rot_req_t  req,
  output rot_resp_t resp
);

  localparam int STAGES = LAT_ROT - 1;

  localparam logic signed [17:0] K_ONE = 18'sd65536;

  // Rounding to nearest with ties away from zero, rnd(v, n), is
  // (v + 2^(n-1) - [v < 0]) >>> n for n >= 1, and the sign of a product is
  // known from its operands before the product is. So a product that is
  // rounded by a variable shift takes this constant into its multiply, and
  // the next stage only shifts and saturates. The constant is built bit by
  // bit, so it takes no carry chain.
  function automatic logic [37:0] round_constant(input logic [5:0] shift, input logic negative);
    logic [37:0] constant;
    for (int i = 0; i < 38; i++) begin
      constant[i] = negative ? (i + 1 < int'(shift)) : (i + 1 == int'(shift));
    end
    return constant;
  endfunction

  function automatic logic signed [17:0] sat_k(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      return 18'sd131071;
    end else if (value < -38'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat_e(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sd32767;
    end else if (value < -38'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // operation and tag, carried along every stage
  logic     valid_q [STAGES];
  rot_op_e  op_q [STAGES];
  rot_tag_t tag_q [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[0] <= req.valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    op_q[0] <= req.op;
    tag_q[0] <= req.tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      op_q[stage] <= op_q[stage-1];
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // stage 0: request into the two operand slots
  // GIVENS takes x and y, HOUSE_A x0 and sigma, HOUSE_B D2, MAG e, and HU its
  // element with yd and qd packed where sigma goes.
  wide_t a_0;
  wide_t b_0;
  logic [3:0] power_0;

  // A part of -2^j, told by its bits alone
  function automatic logic negative_power(input logic signed [47:0] value);
    logic [47:0] inverted;
    inverted = ~value;
    return value[47] && ((inverted[47:1] & ~inverted[46:0]) == '0);
  endfunction

  always_ff @(posedge clk) begin
    a_0 <= '0;
    b_0 <= '0;
    case (req.op)
      ROP_GIVENS: begin
        a_0 <= req.x;
        b_0 <= req.y;
      end
      ROP_HOUSE_A: begin
        a_0.re <= 48'(req.e.re);
        a_0.im <= 48'(req.e.im);
        b_0.re <= req.x.re;
      end
      ROP_HOUSE_B: begin
        b_0.re <= req.x.re;
      end
      ROP_HU: begin
        a_0.re <= 48'(req.hu_re);
        a_0.im <= 48'(req.hu_im);
        b_0.re <= 48'({req.yd, req.qd});
      end
      ROP_MAG: begin
        b_0.re <= 48'(req.e.re);
        b_0.im <= 48'(req.e.im);
      end
      default: begin
      end
    endcase
    power_0 <= {negative_power(req.y.im), negative_power(req.y.re),
                negative_power(req.x.im), negative_power(req.x.re)};
  end

  // The checks wait until the reset has acted. From an arbitrary power-up state
  // the synchronized reset arrives two clk edges after rst_n falls, so registers
  // hold their start values until then. The flag is level-sensitive, so a clock
  // that is gated off during the reset does not keep it low.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_latch begin
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen && req.valid && req.op == ROP_HU) begin
      assert (req.qd != 6'd0);
    end
  end
`endif

  // stage 1: bit length of the largest part
  // Only GIVENS normalizes by it. A negative part is inverted, its magnitude
  // less one, which has the same bit length unless the part is -2^j. Such a
  // part gets one more bit, so no part is negated.
  logic [47:0] magnitude;
  logic [5:0] length;
  logic [5:0] length_1;
  wide_t a_1;
  wide_t b_1;

  function automatic logic [47:0] length_bits(input logic signed [47:0] value, input logic power);
    logic [47:0] inverted;
    inverted = value ^ {48{value[47]}};
    return power ? {inverted[46:0], 1'b1} : inverted;
  endfunction

  always_comb begin
    magnitude = length_bits(a_0.re, power_0[0]) | length_bits(a_0.im, power_0[1])
              | length_bits(b_0.re, power_0[2]) | length_bits(b_0.im, power_0[3]);
    length = '0;
    for (int i = 0; i < 48; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    length_1 <= length;
    a_1 <= a_0;
    b_1 <= b_0;
  end

  // stage 2: normalize x and y by one shift
  // Other operations shift by 16, which passes the low 17 bits through. The
  // rounding shift of the diagonal stops at 36, where every result is zero,
  // and is 17 in HOUSE_A, whose t comes from the same product. HU gets the
  // rounding shift of its element here, qd - 1 and at most 36 likewise.
  logic [5:0] normal_shift;
  logic [5:0] hu_shift;
  logic signed [16:0] xn_re_2, xn_im_2, yn_re_2, yn_im_2;
  logic [47:0] wide_2;
  logic [5:0] round_shift_2;

  function automatic logic signed [16:0] normalize(input logic signed [47:0] value,
                                                   input logic [5:0] shift);
    logic signed [63:0] scaled;
    scaled = {value, 16'd0};
    scaled = scaled >>> shift;
    return scaled[16:0];
  endfunction

  always_comb begin
    normal_shift = (op_q[1] == ROP_GIVENS) ? length_1 : 6'd16;
    hu_shift = b_1.re[5:0] - 6'd1;
    if (hu_shift > 6'd36) begin
      hu_shift = 6'd36;
    end
  end

  always_ff @(posedge clk) begin
    xn_re_2 <= normalize(a_1.re, normal_shift);
    xn_im_2 <= normalize(a_1.im, normal_shift);
    yn_re_2 <= normalize(b_1.re, normal_shift);
    yn_im_2 <= normalize(b_1.im, normal_shift);
    wide_2 <= b_1.re;
    if (op_q[1] == ROP_HU) begin
      wide_2[5:0] <= hu_shift;
    end
    case (op_q[1])
      ROP_GIVENS: round_shift_2 <= (length_1 > 6'd11) ? 6'd48 - length_1 : 6'd36;
      ROP_HOUSE_A: round_shift_2 <= 6'd17;
      default: round_shift_2 <= 6'd16;
    endcase
  end

  // stage 3: squares
  logic [32:0] square_xr_3, square_xi_3, square_yr_3, square_yi_3;
  logic signed [16:0] xn_re_3, xn_im_3, yn_re_3, yn_im_3;
  logic [47:0] wide_3;
  logic [5:0] round_shift_3;

  always_ff @(posedge clk) begin
    square_xr_3 <= 33'(xn_re_2 * xn_re_2);
    square_xi_3 <= 33'(xn_im_2 * xn_im_2);
    square_yr_3 <= 33'(yn_re_2 * yn_re_2);
    square_yi_3 <= 33'(yn_im_2 * yn_im_2);
    xn_re_3 <= xn_re_2;
    xn_im_3 <= xn_im_2;
    yn_re_3 <= yn_re_2;
    yn_im_3 <= yn_im_2;
    wide_3 <= wide_2;
    round_shift_3 <= round_shift_2;
  end

  // stage 4: norms nx and n, or the wide operand
  logic [33:0] norm_x_4;
  logic [47:0] norm_4;
  logic [34:0] norm_sum;
  logic signed [16:0] xn_re_4, xn_im_4, yn_re_4, yn_im_4;
  logic [33:0] side_4;
  logic [5:0] round_shift_4;

  always_comb begin
    norm_sum = 35'(square_xr_3) + 35'(square_xi_3) + 35'(square_yr_3) + 35'(square_yi_3);
  end

  always_ff @(posedge clk) begin
    norm_x_4 <= 34'(square_xr_3) + 34'(square_xi_3);
    if (op_q[3] == ROP_HOUSE_A || op_q[3] == ROP_HOUSE_B) begin
      norm_4 <= wide_3;
    end else begin
      norm_4 <= 48'(norm_sum);
    end
    xn_re_4 <= xn_re_3;
    xn_im_4 <= xn_im_3;
    yn_re_4 <= yn_re_3;
    yn_im_4 <= yn_im_3;
    side_4 <= wide_3[33:0];
    round_shift_4 <= round_shift_3;
  end

  // stages 5 to 11: reciprocal square roots
  // HU swaps its own yd and rounding shift into the last stage of RSQ B, so
  // the products below take them as they take any other result.
  localparam int RSQ_STAGES = 7;

  logic [17:0] y_a, y_b;
  logic [5:0] q_a, q_b;
  logic [17:0] mn18_a, mn18_b;
  logic zero_a, zero_b;
  logic signed [16:0] xn_re_d [RSQ_STAGES], xn_im_d [RSQ_STAGES];
  logic signed [16:0] yn_re_d [RSQ_STAGES], yn_im_d [RSQ_STAGES];
  logic [33:0] side_d [RSQ_STAGES];
  logic [5:0] round_shift_d [RSQ_STAGES];

  rsqrt_pipe #(.WIDTH(48)) u_rsqrt_a (
    .clk       (clk),
    .m         (norm_4),
    .replace   (1'b0),
    .replace_y ('0),
    .replace_q ('0),
    .y         (y_a),
    .q         (q_a),
    .mn18      (mn18_a),
    .zero      (zero_a)
  );

  rsqrt_pipe #(.WIDTH(34)) u_rsqrt_b (
    .clk       (clk),
    .m         (norm_x_4),
    .replace   (op_q[10] == ROP_HU),
    .replace_y (side_d[RSQ_STAGES-2][23:6]),
    .replace_q (side_d[RSQ_STAGES-2][5:0]),
    .y         (y_b),
    .q         (q_b),
    .mn18      (mn18_b),
    .zero      (zero_b)
  );

  always_ff @(posedge clk) begin
    xn_re_d[0] <= xn_re_4;
    xn_im_d[0] <= xn_im_4;
    yn_re_d[0] <= yn_re_4;
    yn_im_d[0] <= yn_im_4;
    side_d[0] <= side_4;
    round_shift_d[0] <= round_shift_4;
    for (int stage = 1; stage < RSQ_STAGES; stage++) begin
      xn_re_d[stage] <= xn_re_d[stage-1];
      xn_im_d[stage] <= xn_im_d[stage-1];
      yn_re_d[stage] <= yn_re_d[stage-1];
      yn_im_d[stage] <= yn_im_d[stage-1];
      side_d[stage] <= side_d[stage-1];
      round_shift_d[stage] <= round_shift_d[stage-1];
    end
  end

  // stage 12: products of the square roots, each with its rounding constant
  logic signed [16:0] xn_re_11, xn_im_11, yn_re_11, yn_im_11;
  logic [5:0] root_shift;
  logic [5:0] magnitude_shift;
  logic [35:0] root_constant;
  logic [35:0] magnitude_constant;

  logic [35:0] root_a_12, root_b_12;
  logic signed [37:0] phase_re_12, phase_im_12;
  logic signed [37:0] vraw_re_12, vraw_im_12;
  logic signed [16:0] x0_re_12, x0_im_12;
  logic [5:0] root_shift_12, magnitude_shift_12, phase_shift_12;
  logic [16:0] y_a_12;
  logic [5:0] q_a_12;
  logic zero_a_12, zero_b_12;
  logic [33:0] side_12;
  logic [5:0] round_shift_12;

  always_comb begin
    xn_re_11 = xn_re_d[RSQ_STAGES-1];
    xn_im_11 = xn_im_d[RSQ_STAGES-1];
    yn_re_11 = yn_re_d[RSQ_STAGES-1];
    yn_im_11 = yn_im_d[RSQ_STAGES-1];
    root_shift = 6'd34 - q_a;
    magnitude_shift = 6'd34 - q_b;
    root_constant = 36'(round_constant(root_shift, 1'b0));
    magnitude_constant = 36'(round_constant(magnitude_shift, 1'b0));
  end

  always_ff @(posedge clk) begin
    root_a_12 <= mn18_a * y_a + root_constant;
    root_b_12 <= mn18_b * y_b + magnitude_constant;
    phase_re_12 <= xn_re_11 * $signed({1'b0, y_b}) + $signed(round_constant(q_b, xn_re_11[16]));
    phase_im_12 <= xn_im_11 * $signed({1'b0, y_b}) + $signed(round_constant(q_b, xn_im_11[16]));
    vraw_re_12 <= yn_re_11 * $signed({1'b0, y_a}) + $signed(round_constant(q_a, yn_re_11[16]));
    vraw_im_12 <= yn_im_11 * $signed({1'b0, y_a}) + $signed(round_constant(q_a, yn_im_11[16]));
    x0_re_12 <= xn_re_11;
    x0_im_12 <= xn_im_11;
    root_shift_12 <= root_shift;
    magnitude_shift_12 <= magnitude_shift;
    phase_shift_12 <= q_b;
    y_a_12 <= y_a[16:0];
    q_a_12 <= q_a;
    zero_a_12 <= zero_a;
    zero_b_12 <= zero_b;
    side_12 <= side_d[RSQ_STAGES-1];
    round_shift_12 <= round_shift_d[RSQ_STAGES-1];
  end

  // stage 13: square roots, unit phase and scaled y by shifts alone
  // A zero x gives the phase one and magnitude zero, except in HU. HU takes
  // v = 1.0, so that its u comes out of the sine products unchanged.
  logic unit_phase;
  logic [17:0] root_13, magnitude_13;
  logic signed [17:0] phase_re_13, phase_im_13;
  logic signed [17:0] v_re_13, v_im_13;
  logic [16:0] y_a_13;
  logic [5:0] q_a_13;
  logic zero_a_13;
  logic [33:0] side_13;
  logic [5:0] round_shift_13;

  always_comb unit_phase = zero_b_12 && op_q[12] != ROP_HU;

  always_ff @(posedge clk) begin
    root_13 <= 18'(root_a_12 >> root_shift_12);
    if (unit_phase) begin
      magnitude_13 <= '0;
      phase_re_13 <= K_ONE;
      phase_im_13 <= '0;
    end else begin
      magnitude_13 <= 18'(root_b_12 >> magnitude_shift_12);
      phase_re_13 <= sat_k(phase_re_12 >>> phase_shift_12);
      phase_im_13 <= sat_k(phase_im_12 >>> phase_shift_12);
    end
    case (op_q[12])
      ROP_HOUSE_A: begin
        v_re_13 <= 18'(x0_re_12);
        v_im_13 <= 18'(x0_im_12);
      end
      ROP_HU: begin
        v_re_13 <= K_ONE;
        v_im_13 <= '0;
      end
      default: begin
        v_re_13 <= 18'(vraw_re_12 >>> q_a_12);
        v_im_13 <= 18'(vraw_im_12 >>> q_a_12);
      end
    endcase
    y_a_13 <= y_a_12;
    q_a_13 <= q_a_12;
    zero_a_13 <= zero_a_12;
    side_13 <= side_12;
    round_shift_13 <= round_shift_12;
  end

  // stage 14: cosine and diagonal products, each with its rounding constant
  logic [35:0] cosine_14;
  logic signed [37:0] diagonal_re_14, diagonal_im_14;
  logic signed [17:0] phase_re_14, phase_im_14;
  logic signed [17:0] v_re_14, v_im_14;
  logic [16:0] y_a_14;
  logic [5:0] q_a_14;
  logic zero_a_14;
  logic [33:0] side_14;
  logic [5:0] round_shift_14;
  logic house_a_14;
  logic [35:0] cosine_constant;

  always_comb cosine_constant = 36'(round_constant(q_a_13, 1'b0));

  always_ff @(posedge clk) begin
    cosine_14 <= magnitude_13 * y_a_13 + cosine_constant;
    diagonal_re_14 <= phase_re_13 * $signed({1'b0, root_13})
                    + $signed(round_constant(round_shift_13, phase_re_13[17]));
    diagonal_im_14 <= phase_im_13 * $signed({1'b0, root_13})
                    + $signed(round_constant(round_shift_13, phase_im_13[17]));
    phase_re_14 <= phase_re_13;
    phase_im_14 <= phase_im_13;
    v_re_14 <= v_re_13;
    v_im_14 <= v_im_13;
    y_a_14 <= y_a_13;
    q_a_14 <= q_a_13;
    zero_a_14 <= zero_a_13;
    side_14 <= side_13;
    round_shift_14 <= round_shift_13;
    house_a_14 <= op_q[13] == ROP_HOUSE_A;
  end

  // stage 15: cosine and diagonal by shifts, v0, and the product operands
  // HOUSE_A rounds its diagonal by 17, so t is a fixed slice of the product.
  // It then forms |v0|^2 - |x0|^2 = t*(x0 + v0) where the others form
  // ph*conj(v), and D2 = sigma + 4*(|v0|^2 - |x0|^2). Every multiplier
  // gets registers of its own.
  logic signed [17:0] t_re, t_im;
  logic signed [16:0] v0_re, v0_im;
  logic signed [18:0] x0_v0_re, x0_v0_im;
  logic signed [17:0] cosine_15;
  logic signed [15:0] r_re_15, r_im_15;
  logic signed [16:0] v0_re_15, v0_im_15;
  logic signed [17:0] factor_a_15 [4];
  logic signed [18:0] factor_b_15 [4];
  logic [16:0] y_a_15;
  logic [5:0] q_a_15;
  logic zero_a_15;
  logic [33:0] side_15;

  always_comb begin
    t_re = diagonal_re_14[34:17];
    t_im = diagonal_im_14[34:17];
    v0_re = 17'(v_re_14 + t_re);
    v0_im = 17'(v_im_14 + t_im);
    x0_v0_re = 19'(v_re_14) * 2 + 19'(t_re);
    x0_v0_im = 19'(v_im_14) * 2 + 19'(t_im);
  end

  always_ff @(posedge clk) begin
    cosine_15 <= sat_k(38'(cosine_14 >> q_a_14));
    if (house_a_14) begin
      r_re_15 <= sat_e(-38'(t_re));
      r_im_15 <= sat_e(-38'(t_im));
      factor_a_15 <= '{t_re, t_im, 18'sd0, 18'sd0};
      factor_b_15 <= '{x0_v0_re, x0_v0_im, 19'sd0, 19'sd0};
    end else begin
      r_re_15 <= sat_e(diagonal_re_14 >>> round_shift_14);
      r_im_15 <= sat_e(diagonal_im_14 >>> round_shift_14);
      factor_a_15 <= '{phase_re_14, phase_im_14, phase_re_14, phase_im_14};
      factor_b_15 <= '{19'(v_re_14), 19'(v_im_14), 19'(v_im_14), 19'(v_re_14)};
    end
    v0_re_15 <= v0_re;
    v0_im_15 <= v0_im;
    y_a_15 <= y_a_14;
    q_a_15 <= q_a_14;
    zero_a_15 <= zero_a_14;
    side_15 <= side_14;
  end

  // stage 16: sine products, or those of |v0|^2 - |x0|^2
  logic signed [36:0] product_16 [4];
  logic signed [17:0] cosine_16;
  logic signed [15:0] r_re_16, r_im_16;
  logic signed [16:0] v0_re_16, v0_im_16;
  logic [16:0] y_a_16;
  logic [5:0] q_a_16;
  logic zero_a_16;
  logic [33:0] side_16;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_16[i] <= factor_a_15[i] * factor_b_15[i];
    end
    cosine_16 <= cosine_15;
    r_re_16 <= r_re_15;
    r_im_16 <= r_im_15;
    v0_re_16 <= v0_re_15;
    v0_im_16 <= v0_im_15;
    y_a_16 <= y_a_15;
    q_a_16 <= q_a_15;
    zero_a_16 <= zero_a_15;
    side_16 <= side_15;
  end

  // stage 17: sine, D2 and the response
  // With conj(v) taken as v, s = (p0 + p1, p3 - p2).
  logic signed [37:0] sum_a;
  logic signed [37:0] sum_b;

  always_comb begin
    sum_a = 38'(product_16[0]) + 38'(product_16[1]);
    sum_b = 38'(product_16[3]) - 38'(product_16[2]);
  end

  function automatic logic signed [17:0] round_sine(input logic signed [37:0] value);
    logic signed [21:0] whole;
    logic up;
    whole = value[37:16];
    up = value[15] && (!value[37] || (value[14:0] != '0));
    return sat_k(38'(whole) + 38'(up));
  endfunction

  always_ff @(posedge clk) begin
    resp.valid <= rst ? 1'b0 : valid_q[STAGES-1];
    resp.op <= op_q[STAGES-1];
    resp.tag <= tag_q[STAGES-1];
    resp.c <= cosine_16;
    resp.s.re <= round_sine(sum_a);
    resp.s.im <= round_sine(sum_b);
    resp.r.re <= r_re_16;
    resp.r.im <= r_im_16;
    resp.v0_re <= v0_re_16;
    resp.v0_im <= v0_im_16;
    resp.d2 <= 48'(side_16) + 48'(product_16[0]) * 4 + 48'(product_16[1]) * 4;
    resp.yd <= 18'(y_a_16);
    resp.qd <= q_a_16;

    case (op_q[STAGES-1])
      ROP_GIVENS: begin
        if (zero_a_16) begin
          resp.c <= K_ONE;
          resp.s <= '0;
          resp.r <= '0;
        end
      end
      ROP_HOUSE_A: begin
        if (zero_a_16) begin
          resp.r <= '0;
          resp.v0_re <= '0;
          resp.v0_im <= '0;
          resp.d2 <= '0;
        end
      end
      ROP_HOUSE_B: begin
        if (zero_a_16) begin
          resp.yd <= '0;
          resp.qd <= 6'd1;
        end
      end
      ROP_MAG: begin
        if (zero_a_16) begin
          resp.r <= '0;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
