// Rotation-parameter unit: Givens and Householder parameters, magnitudes and
// reciprocal square roots, at most one operation every other cycle and every
// result LAT_ROT cycles after its request. From stage 2 on an operation passes
// as two halves one cycle apart, half B (the x side and its norm nx) ahead of
// half A (the full norm n), so one pair of squarers, one reciprocal square root
// and three multipliers behind it serve both halves. A pool of four multipliers
// then forms r, c, s and D2, each taking one product of an operation in an even
// cycle and one in an odd cycle. Every stage holds at most one multiply or one
// long add.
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

  // The stages below are laid out for a response in stage 18.
  if (LAT_ROT != 19) begin : g_latency_check
    $error("rotation_param is laid out for LAT_ROT = 19");
  end

  // Rounding to nearest with ties away from zero, rnd(v, n), is
  // (v + 2^(n-1) - [v < 0]) >>> n for n >= 1, and the sign of a product is
  // known from its operands before the product is. So a product that is
  // rounded by a variable shift takes this constant into its multiply, and
  // the next stage only shifts and saturates. The constant is built bit by
  // bit, so it takes no carry chain, and a shift of 0 gives 0.
  function automatic logic [35:0] round_constant(input logic [5:0] shift, input logic negative);
    logic [35:0] constant;
    for (int i = 0; i < 36; i++) begin
      constant[i] = negative ? (i + 1 < int'(shift)) : (i + 1 == int'(shift));
    end
    return constant;
  endfunction

  function automatic logic signed [17:0] sat_k(input logic signed [35:0] value);
    if (value > 36'sd131071) begin
      return 18'sd131071;
    end else if (value < -36'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat_e(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sd32767;
    end else if (value < -36'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // operation and tag, carried along every stage
  // From stage 2 to 13 a register holds half B of an operation in one cycle
  // and half A in the next. Half B is in stage s when valid_q[s-1] is set,
  // half A when valid_q[s] is.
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

  // The two halves of an operation take every shared stage for two cycles.
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && reset_seen && req.valid) begin
      assert (!valid_q[0])
        else $error("rotation_param: requests in successive cycles");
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

  // stage 2: normalize, and start the pair chain
  // The pair chain carries two 17-bit parts, x in half B and the half A
  // operand one cycle later: yn for GIVENS and MAG, the low 34 bits of sigma
  // or D2 for HOUSE_A and HOUSE_B, and yd with the rounding shift for HU.
  // The squares take it in stage 2, the square root's replace in stage 9,
  // the products of the square roots in stage 11, and HOUSE_A its x0 and
  // sigma in stages 15 and 16. Operations other than GIVENS shift by 16,
  // which passes the low 17 bits through. HU's shift is qd - 1, stopped at
  // 35 where every u is zero, as |e*yd| < 2^34.
  typedef struct packed {
    logic signed [16:0] im;
    logic signed [16:0] re;
  } pair_t;

  logic [5:0] normal_shift;
  logic [5:0] hu_shift;
  pair_t second;
  pair_t second_2;
  logic [13:0] wide_high_2;
  pair_t pair_q [2:16];
  logic [5:0] round_shift_q [2:15];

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
    if (hu_shift > 6'd35) begin
      hu_shift = 6'd35;
    end
    case (op_q[1])
      ROP_HOUSE_A, ROP_HOUSE_B: second = b_1.re[33:0];
      ROP_HU: second = 34'({b_1.re[23:6], hu_shift});
      default: begin
        second.re = normalize(b_1.re, normal_shift);
        second.im = normalize(b_1.im, normal_shift);
      end
    endcase
  end

  // The high bits of a wide operand wait for half A in stage 4.
  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      pair_q[2].re <= normalize(a_1.re, normal_shift);
      pair_q[2].im <= normalize(a_1.im, normal_shift);
      wide_high_2 <= b_1.re[47:34];
    end else begin
      pair_q[2] <= second_2;
    end
    second_2 <= second;
    for (int stage = 3; stage <= 16; stage++) begin
      pair_q[stage] <= pair_q[stage-1];
    end
  end

  // Rounding shift of r: 32 - k for GIVENS, stopped at 35 where every r is
  // zero, as |ph*rootn| < 2^34. HOUSE_A rounds its t by 17.
  always_ff @(posedge clk) begin
    case (op_q[1])
      ROP_GIVENS: round_shift_q[2] <= (length_1 > 6'd13) ? 6'd48 - length_1 : 6'd35;
      ROP_HOUSE_A: round_shift_q[2] <= 6'd17;
      default: round_shift_q[2] <= 6'd16;
    endcase
    for (int stage = 3; stage <= 15; stage++) begin
      round_shift_q[stage] <= round_shift_q[stage-1];
    end
  end

  // stage 3: squares, x parts in half B and y parts in half A
  // A normalized part can be -2^16, so a square takes 33 bits.
  logic [32:0] square_re_3, square_im_3;
  logic [13:0] wide_high_3;

  always_ff @(posedge clk) begin
    square_re_3 <= 33'(pair_q[2].re * pair_q[2].re);
    square_im_3 <= 33'(pair_q[2].im * pair_q[2].im);
    wide_high_3 <= wide_high_2;
  end

  // stage 4: nx in half B, n = nx + |yn|^2 or the wide operand in half A
  logic [33:0] norm_x;
  logic [34:0] norm_sum;
  logic [47:0] norm_4;

  always_comb begin
    norm_x = 34'(square_re_3) + 34'(square_im_3);
    norm_sum = 35'(norm_4[33:0]) + 35'(square_re_3) + 35'(square_im_3);
  end

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      norm_4 <= 48'(norm_x);
    end else if (op_q[4] == ROP_HOUSE_A || op_q[4] == ROP_HOUSE_B) begin
      norm_4 <= {wide_high_3, pair_q[3]};
    end else begin
      norm_4 <= 48'(norm_sum);
    end
  end

  // stages 5 to 11: reciprocal square root, of nx and then of n
  // HU swaps its own yd and rounding shift into the last stage in half B, so
  // the products below take them as they take any other result.
  logic [17:0] rsq_y;
  logic [5:0] rsq_q;
  logic [17:0] rsq_mn18;
  logic rsq_zero;

  rsqrt_pipe #(.WIDTH(48)) u_rsqrt (
    .clk       (clk),
    .m         (norm_4),
    .replace   (valid_q[10] && op_q[10] == ROP_HU),
    .replace_y (pair_q[9][23:6]),
    .replace_q (pair_q[9][5:0]),
    .y         (rsq_y),
    .q         (rsq_q),
    .mn18      (rsq_mn18),
    .zero      (rsq_zero)
  );

  // stage 12: products of the square roots, each with its rounding constant
  // Half B gives the magnitude a and the phase of x, half A rootn and v.
  // Over every mn18 the seed and Newton steps give y < 2^17 and
  // mn18*y < 2^34, so the root product takes 35 bits with its constant. HU's
  // yd takes 18 bits, and its rounding shift of at most 35 keeps the part
  // products in 36.
  logic [5:0] root_shift;
  logic [34:0] level_root_12;
  logic signed [35:0] level_part_12 [2];
  logic [5:0] root_shift_12;
  logic [5:0] rsq_q_12;
  logic [16:0] rsq_y_12;
  logic rsq_zero_12;

  always_comb root_shift = 6'd34 - rsq_q;

  always_ff @(posedge clk) begin
    level_root_12 <= 35'(rsq_mn18 * rsq_y) + 35'(round_constant(root_shift, 1'b0));
    level_part_12[0] <= 36'(pair_q[11].re * $signed({1'b0, rsq_y}))
                      + $signed(round_constant(rsq_q, pair_q[11].re[16]));
    level_part_12[1] <= 36'(pair_q[11].im * $signed({1'b0, rsq_y}))
                      + $signed(round_constant(rsq_q, pair_q[11].im[16]));
    root_shift_12 <= root_shift;
    rsq_q_12 <= rsq_q;
    rsq_y_12 <= rsq_y[16:0];
    rsq_zero_12 <= rsq_zero;
  end

  // stage 13: square roots, unit phase and v by shifts alone
  // A zero x gives the phase one and magnitude zero, except in HU. HU takes
  // v = 1.0, so that its u comes out of the sine products unchanged. The
  // shared shift saturates v as well, which never acts: |yn| <= sqrt(n) and
  // y*sqrt(m) is within 2^-15 of 2^(16+q), so |v| <= 65537. The phase and
  // magnitude are held for the two cycles in which the pool loads them.
  logic [16:0] root_out;
  logic signed [17:0] part_out [2];
  logic unit_phase;
  coef_t phase_13;
  logic [16:0] magnitude_13;
  coef_t v_13;
  logic [16:0] y_a_q [13:16];
  logic [5:0] q_a_q [13:16];
  logic zero_a_q [13:16];

  always_comb begin
    root_out = 17'(level_root_12 >> root_shift_12);
    part_out[0] = sat_k(level_part_12[0] >>> rsq_q_12);
    part_out[1] = sat_k(level_part_12[1] >>> rsq_q_12);
    unit_phase = rsq_zero_12 && op_q[12] != ROP_HU;
  end

  always_ff @(posedge clk) begin
    if (valid_q[12]) begin
      if (unit_phase) begin
        magnitude_13 <= '0;
        phase_13.re <= K_ONE;
        phase_13.im <= '0;
      end else begin
        magnitude_13 <= root_out;
        phase_13.re <= part_out[0];
        phase_13.im <= part_out[1];
      end
    end
    if (op_q[13] == ROP_HU) begin
      v_13.re <= K_ONE;
      v_13.im <= '0;
    end else begin
      v_13.re <= part_out[0];
      v_13.im <= part_out[1];
    end
    y_a_q[13] <= rsq_y_12;
    q_a_q[13] <= rsq_q_12;
    zero_a_q[13] <= rsq_zero_12;
    for (int stage = 14; stage <= 16; stage++) begin
      y_a_q[stage] <= y_a_q[stage-1];
      q_a_q[stage] <= q_a_q[stage-1];
      zero_a_q[stage] <= zero_a_q[stage-1];
    end
  end

  // stages 14 to 16: operands of the pooled multipliers
  //   multiplier  stage 15                 stage 16          stage 17
  //   0           ph.re*rootn (r, t)       ph.re*v.re
  //   1           ph.im*rootn (r, t)
  //   2                                    a*y_a (c)         ph.im*v.im + product 0 (s.re)
  //   3                                    ph.re*v.im        ph.im*v.re - itself (s.im)
  // HOUSE_A instead takes t*(x0 + v0), for |v0|^2 - |x0|^2, on multipliers 2
  // and 3 in stage 17. The operands of a product are loaded in the stage
  // before it, and multipliers 0 and 1 keep the phase for both of theirs.
  // Every factor fits 18 signed bits. rootn would reach 2^17 only for
  // mn18 = 2^18 - 1 with q = 17, that is n >= 2^34 - 2^16, but normalized
  // parts give n = 2^34 (rootn = y) or n <= 2^34 - 131071.
  logic signed [17:0] factor_a [4];
  logic signed [17:0] factor_b [4];
  logic [5:0] factor_shift [3];
  logic accumulate [2:3];
  logic signed [35:0] product_0, product_1;
  logic signed [34:0] product_2, product_3;
  logic signed [16:0] t_re, t_im;
  logic signed [16:0] x0_re, x0_im;
  logic signed [17:0] w_re, w_im;
  logic house_a_16;

  // HOUSE_A rounds ph*alpha by 17, so t is a fixed slice of the product. With
  // sigma < 2^32, alpha < 65539 and |t| <= 32770. w = x0 + v0 = 2*x0 + t.
  always_comb begin
    t_re = product_0[33:17];
    t_im = product_1[33:17];
    x0_re = pair_q[15].re;
    x0_im = pair_q[15].im;
    w_re = 18'(x0_re) * 18'sd2 + 18'(t_re);
    w_im = 18'(x0_im) * 18'sd2 + 18'(t_im);
    house_a_16 = op_q[15] == ROP_HOUSE_A;
  end

  always_ff @(posedge clk) begin
    factor_a[0] <= phase_13.re;
    factor_a[1] <= phase_13.im;
    if (valid_q[13]) begin
      factor_b[0] <= 18'(root_out);
      factor_b[1] <= 18'(root_out);
      factor_shift[0] <= round_shift_q[13];
      factor_shift[1] <= round_shift_q[13];
    end else begin
      factor_b[0] <= v_13.re;
      factor_b[1] <= v_13.im;
      factor_shift[0] <= '0;
      factor_shift[1] <= '0;
    end

    if (valid_q[14]) begin
      factor_a[2] <= 18'(magnitude_13);
      factor_b[2] <= 18'(y_a_q[13]);
      factor_shift[2] <= q_a_q[13];
      accumulate[2] <= 1'b0;
      factor_a[3] <= phase_13.re;
      factor_b[3] <= v_13.im;
      accumulate[3] <= 1'b0;
    end else if (house_a_16) begin
      factor_a[2] <= 18'(t_re);
      factor_b[2] <= w_re;
      factor_shift[2] <= '0;
      accumulate[2] <= 1'b0;
      factor_a[3] <= 18'(t_im);
      factor_b[3] <= w_im;
      accumulate[3] <= 1'b0;
    end else begin
      factor_a[2] <= factor_a[1];
      factor_b[2] <= factor_b[1];
      factor_shift[2] <= '0;
      accumulate[2] <= 1'b1;
      factor_a[3] <= factor_a[1];
      factor_b[3] <= factor_b[0];
      accumulate[3] <= 1'b1;
    end
  end

  // stages 15 to 17: the pooled multipliers
  // |ph*rootn| < 2^34 (65537 * 131074), so with a rounding constant of at
  // most 2^34 the first two take 36 bits. c < 2^34 before its shift, |s| and
  // |t*w| stay under 2^33, so the last two take 35.
  logic signed [34:0] addend_2;

  always_comb begin
    if (accumulate[2]) begin
      addend_2 = 35'(product_0);
    end else begin
      addend_2 = 35'(round_constant(factor_shift[2], 1'b0));
    end
  end

  always_ff @(posedge clk) begin
    product_0 <= 36'(factor_a[0] * factor_b[0])
               + $signed(round_constant(factor_shift[0], factor_a[0][17]));
    product_1 <= 36'(factor_a[1] * factor_b[1])
               + $signed(round_constant(factor_shift[1], factor_a[1][17]));
    product_2 <= 35'(factor_a[2] * factor_b[2]) + addend_2;
    product_3 <= 35'(factor_a[3] * factor_b[3]) - (accumulate[3] ? product_3 : 35'sd0);
  end

  // stage 16: r by shifts, or -t in HOUSE_A, and v0
  elem_t r_16, r_17;
  logic signed [16:0] v0_re_16, v0_im_16, v0_re_17, v0_im_17;

  always_ff @(posedge clk) begin
    if (house_a_16) begin
      r_16.re <= sat_e(-36'(t_re));
      r_16.im <= sat_e(-36'(t_im));
    end else begin
      r_16.re <= sat_e(product_0 >>> round_shift_q[15]);
      r_16.im <= sat_e(product_1 >>> round_shift_q[15]);
    end
    v0_re_16 <= x0_re + t_re;
    v0_im_16 <= x0_im + t_im;
  end

  // stage 17: cosine by its shift
  logic signed [17:0] cosine_17;

  always_ff @(posedge clk) begin
    cosine_17 <= sat_k(36'(product_2 >>> q_a_q[15]));
    r_17 <= r_16;
    v0_re_17 <= v0_re_16;
    v0_im_17 <= v0_im_16;
  end

  // stage 18: sine, D2 and the response
  // sigma < 2^32 and |t*w| < 2^32, so D2 = sigma + 4*(|v0|^2 - |x0|^2) takes
  // 36 bits.
  logic [31:0] sigma;
  logic signed [35:0] d2_sum;

  always_comb begin
    sigma = pair_q[16][31:0];
    d2_sum = $signed({4'd0, sigma}) + (36'(product_2) + 36'(product_3)) * 36'sd4;
  end

  function automatic logic signed [17:0] round_sine(input logic signed [34:0] value);
    logic signed [18:0] whole;
    logic up;
    whole = value[34:16];
    up = value[15] && (!value[34] || (value[14:0] != '0));
    return sat_k(36'(whole) + 36'(up));
  endfunction

  always_ff @(posedge clk) begin
    resp.valid <= rst ? 1'b0 : valid_q[STAGES-1];
    resp.op <= op_q[STAGES-1];
    resp.tag <= tag_q[STAGES-1];
    resp.c <= cosine_17;
    resp.s.re <= round_sine(product_2);
    resp.s.im <= round_sine(product_3);
    resp.r <= r_17;
    resp.v0_re <= v0_re_17;
    resp.v0_im <= v0_im_17;
    resp.d2 <= 48'(d2_sum);
    resp.yd <= 18'(y_a_q[16]);
    resp.qd <= q_a_q[16];

    case (op_q[STAGES-1])
      ROP_GIVENS: begin
        if (zero_a_q[16]) begin
          resp.c <= K_ONE;
          resp.s <= '0;
          resp.r <= '0;
        end
      end
      ROP_HOUSE_A: begin
        if (zero_a_q[16]) begin
          resp.r <= '0;
          resp.v0_re <= '0;
          resp.v0_im <= '0;
          resp.d2 <= '0;
        end
      end
      ROP_HOUSE_B: begin
        if (zero_a_q[16]) begin
          resp.yd <= '0;
          resp.qd <= 6'd1;
        end
      end
      ROP_MAG: begin
        if (zero_a_q[16]) begin
          resp.r <= '0;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
