// Rotation-parameter unit: Givens and Householder parameters, magnitudes and
// reciprocal square roots, one operation per cycle and every result LAT_ROT
// cycles after its request. All operations share one 17-stage pipeline: a
// normalizing front end, two reciprocal square roots side by side (A for the
// full norm, B for the norm of x alone) and a back end of products and
// roundings, with each operation steering its operands into the same slots.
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

  // rounding to nearest, ties away from zero: rnd(v, n)
  function automatic logic signed [47:0] round_signed(input logic signed [47:0] value,
                                                      input logic [5:0] shift);
    logic signed [48:0] doubled;
    logic signed [48:0] whole;
    logic sticky;
    logic up;
    doubled = {value, 1'b0};
    whole = doubled >>> shift;
    sticky = (doubled & ~({49{1'b1}} << shift)) != '0;
    up = !value[47] || sticky;
    whole = whole + 49'(up);
    return whole[48:1];
  endfunction

  function automatic logic [47:0] round_unsigned(input logic [47:0] value, input logic [5:0] shift);
    logic [48:0] whole;
    whole = ({value, 1'b0} >> shift) + 49'd1;
    return whole[48:1];
  endfunction

  function automatic logic signed [17:0] sat_k(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sd131071;
    end else if (value < -48'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat_e(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sd32767;
    end else if (value < -48'sd32768) begin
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
  end

  always_ff @(posedge clk) begin
    if (req.valid && req.op == ROP_HU) begin
      assert (req.qd != 6'd0);
    end
  end

  // stage 1: bit length of the largest part
  logic [47:0] magnitude;
  logic [5:0] length;
  logic [5:0] length_1;
  wide_t a_1;
  wide_t b_1;

  function automatic logic [47:0] absolute(input logic signed [47:0] value);
    return value[47] ? -value : value;
  endfunction

  always_comb begin
    magnitude = absolute(a_0.re) | absolute(a_0.im) | absolute(b_0.re) | absolute(b_0.im);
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
  // Other operations shift by 16, which passes the low 17 bits through.
  logic [5:0] normal_shift;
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

  always_comb normal_shift = (op_q[1] == ROP_GIVENS) ? length_1 : 6'd16;

  always_ff @(posedge clk) begin
    xn_re_2 <= normalize(a_1.re, normal_shift);
    xn_im_2 <= normalize(a_1.im, normal_shift);
    yn_re_2 <= normalize(b_1.re, normal_shift);
    yn_im_2 <= normalize(b_1.im, normal_shift);
    wide_2 <= b_1.re;
    round_shift_2 <= (op_q[1] == ROP_GIVENS) ? 6'd48 - length_1 : 6'd16;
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
  localparam int RSQ_STAGES = 7;

  logic [16:0] y_a, y_b;
  logic [4:0] q_a, q_b;
  logic [17:0] mn18_a, mn18_b;
  logic zero_a, zero_b;

  rsqrt_pipe #(.WIDTH(48)) u_rsqrt_a (
    .clk (clk),
    .m   (norm_4),
    .y   (y_a),
    .q   (q_a),
    .mn18(mn18_a),
    .zero(zero_a)
  );

  rsqrt_pipe #(.WIDTH(34)) u_rsqrt_b (
    .clk (clk),
    .m   (norm_x_4),
    .y   (y_b),
    .q   (q_b),
    .mn18(mn18_b),
    .zero(zero_b)
  );

  logic signed [16:0] xn_re_d [RSQ_STAGES], xn_im_d [RSQ_STAGES];
  logic signed [16:0] yn_re_d [RSQ_STAGES], yn_im_d [RSQ_STAGES];
  logic [33:0] side_d [RSQ_STAGES];
  logic [5:0] round_shift_d [RSQ_STAGES];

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

  // stage 12: products of the square roots
  // HU brings its own yd and qd, and its rounding shift is qd - 1.
  logic signed [16:0] xn_re_11, xn_im_11, yn_re_11, yn_im_11;
  logic [33:0] side_11;
  logic [17:0] y_b_hu;
  logic [5:0] q_b_hu;

  logic [34:0] root_a_12, root_b_12;
  logic signed [35:0] phase_re_12, phase_im_12;
  logic signed [35:0] vraw_re_12, vraw_im_12;
  logic signed [16:0] x0_re_12, x0_im_12;
  logic [16:0] y_a_12;
  logic [4:0] q_a_12;
  logic [5:0] q_b_12;
  logic zero_a_12, zero_b_12;
  logic [33:0] side_12;
  logic [5:0] round_shift_12;

  always_comb begin
    xn_re_11 = xn_re_d[RSQ_STAGES-1];
    xn_im_11 = xn_im_d[RSQ_STAGES-1];
    yn_re_11 = yn_re_d[RSQ_STAGES-1];
    yn_im_11 = yn_im_d[RSQ_STAGES-1];
    side_11 = side_d[RSQ_STAGES-1];
    if (op_q[11] == ROP_HU) begin
      y_b_hu = side_11[23:6];
      q_b_hu = side_11[5:0] - 6'd1;
    end else begin
      y_b_hu = 18'(y_b);
      q_b_hu = 6'(q_b);
    end
  end

  always_ff @(posedge clk) begin
    root_a_12 <= mn18_a * y_a;
    root_b_12 <= mn18_b * y_b;
    phase_re_12 <= xn_re_11 * $signed({1'b0, y_b_hu});
    phase_im_12 <= xn_im_11 * $signed({1'b0, y_b_hu});
    vraw_re_12 <= yn_re_11 * $signed({1'b0, y_a});
    vraw_im_12 <= yn_im_11 * $signed({1'b0, y_a});
    x0_re_12 <= xn_re_11;
    x0_im_12 <= xn_im_11;
    y_a_12 <= y_a;
    q_a_12 <= q_a;
    q_b_12 <= q_b_hu;
    zero_a_12 <= zero_a;
    zero_b_12 <= zero_b;
    side_12 <= side_11;
    round_shift_12 <= round_shift_d[RSQ_STAGES-1];
  end

  // stage 13: square roots, unit phase and scaled y
  // A zero x gives the phase one and magnitude zero, except in HU.
  logic [5:0] phase_shift;
  logic unit_phase;
  logic [17:0] root_13, magnitude_13;
  logic signed [17:0] phase_re_13, phase_im_13;
  logic signed [17:0] v_re_13, v_im_13;
  logic [16:0] y_a_13;
  logic [4:0] q_a_13;
  logic zero_a_13;
  logic [33:0] side_13;
  logic [5:0] round_shift_13;

  always_comb begin
    phase_shift = (q_b_12 > 6'd36) ? 6'd36 : q_b_12;
    unit_phase = zero_b_12 && op_q[12] != ROP_HU;
  end

  always_ff @(posedge clk) begin
    root_13 <= 18'(round_unsigned(48'(root_a_12), 6'd34 - 6'(q_a_12)));
    if (unit_phase) begin
      magnitude_13 <= '0;
      phase_re_13 <= K_ONE;
      phase_im_13 <= '0;
    end else begin
      magnitude_13 <= 18'(round_unsigned(48'(root_b_12), 6'd34 - q_b_12));
      phase_re_13 <= sat_k(round_signed(48'(phase_re_12), phase_shift));
      phase_im_13 <= sat_k(round_signed(48'(phase_im_12), phase_shift));
    end
    if (op_q[12] == ROP_HOUSE_A) begin
      v_re_13 <= 18'(x0_re_12);
      v_im_13 <= 18'(x0_im_12);
    end else begin
      v_re_13 <= 18'(round_signed(48'(vraw_re_12), 6'(q_a_12)));
      v_im_13 <= 18'(round_signed(48'(vraw_im_12), 6'(q_a_12)));
    end
    y_a_13 <= y_a_12;
    q_a_13 <= q_a_12;
    zero_a_13 <= zero_a_12;
    side_13 <= side_12;
    round_shift_13 <= round_shift_12;
  end

  // stage 14: cosine and diagonal products
  logic [34:0] cosine_14;
  logic signed [35:0] diagonal_re_14, diagonal_im_14;
  logic signed [17:0] phase_re_14, phase_im_14;
  logic signed [17:0] v_re_14, v_im_14;
  logic [16:0] y_a_14;
  logic [4:0] q_a_14;
  logic zero_a_14;
  logic [33:0] side_14;
  logic [5:0] round_shift_14;

  always_ff @(posedge clk) begin
    cosine_14 <= magnitude_13 * y_a_13;
    diagonal_re_14 <= phase_re_13 * $signed({1'b0, root_13});
    diagonal_im_14 <= phase_im_13 * $signed({1'b0, root_13});
    phase_re_14 <= phase_re_13;
    phase_im_14 <= phase_im_13;
    v_re_14 <= v_re_13;
    v_im_14 <= v_im_13;
    y_a_14 <= y_a_13;
    q_a_14 <= q_a_13;
    zero_a_14 <= zero_a_13;
    side_14 <= side_13;
    round_shift_14 <= round_shift_13;
  end

  // stage 15: cosine, first half of the diagonal rounding, and t for HOUSE_A
  // The diagonal shift reaches 47, so its rounding is split over two stages.
  logic signed [48:0] doubled_re, doubled_im;
  logic signed [17:0] t_re, t_im;
  logic signed [17:0] cosine_15;
  logic signed [48:0] whole_re_15, whole_im_15;
  logic up_re_15, up_im_15;
  logic signed [17:0] factor_a_15 [4];
  logic signed [17:0] factor_b_15 [4];
  logic signed [17:0] phase_re_15, phase_im_15;
  logic signed [17:0] t_re_15, t_im_15;
  logic [16:0] y_a_15;
  logic [4:0] q_a_15;
  logic zero_a_15;
  logic [33:0] side_15;

  always_comb begin
    doubled_re = 49'(diagonal_re_14) <<< 1;
    doubled_im = 49'(diagonal_im_14) <<< 1;
    t_re = 18'(round_signed(48'(diagonal_re_14), 6'd17));
    t_im = 18'(round_signed(48'(diagonal_im_14), 6'd17));
  end

  always_ff @(posedge clk) begin
    cosine_15 <= sat_k(48'(round_unsigned(48'(cosine_14), 6'(q_a_14))));
    whole_re_15 <= doubled_re >>> round_shift_14;
    whole_im_15 <= doubled_im >>> round_shift_14;
    up_re_15 <= !diagonal_re_14[35] || ((doubled_re & ~({49{1'b1}} << round_shift_14)) != '0);
    up_im_15 <= !diagonal_im_14[35] || ((doubled_im & ~({49{1'b1}} << round_shift_14)) != '0);
    if (op_q[14] == ROP_HOUSE_A) begin
      factor_a_15[0] <= v_re_14;
      factor_b_15[0] <= t_re;
      factor_a_15[1] <= v_im_14;
      factor_b_15[1] <= t_im;
      factor_a_15[2] <= t_re;
      factor_b_15[2] <= t_re;
      factor_a_15[3] <= t_im;
      factor_b_15[3] <= t_im;
    end else begin
      factor_a_15[0] <= phase_re_14;
      factor_b_15[0] <= v_re_14;
      factor_a_15[1] <= phase_im_14;
      factor_b_15[1] <= v_im_14;
      factor_a_15[2] <= phase_re_14;
      factor_b_15[2] <= v_im_14;
      factor_a_15[3] <= phase_im_14;
      factor_b_15[3] <= v_re_14;
    end
    phase_re_15 <= phase_re_14;
    phase_im_15 <= phase_im_14;
    t_re_15 <= t_re;
    t_im_15 <= t_im;
    y_a_15 <= y_a_14;
    q_a_15 <= q_a_14;
    zero_a_15 <= zero_a_14;
    side_15 <= side_14;
  end

  // stage 16: sine and D2 products, diagonal, v0
  logic signed [48:0] rounded_re, rounded_im;
  logic signed [35:0] product_16 [4];
  logic signed [15:0] r_re_16, r_im_16;
  logic signed [16:0] v0_re_16, v0_im_16;
  logic signed [17:0] cosine_16;
  logic signed [17:0] phase_re_16, phase_im_16;
  logic [16:0] y_a_16;
  logic [4:0] q_a_16;
  logic zero_a_16;
  logic [33:0] side_16;

  always_comb begin
    rounded_re = (whole_re_15 + 49'(up_re_15)) >>> 1;
    rounded_im = (whole_im_15 + 49'(up_im_15)) >>> 1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_16[i] <= factor_a_15[i] * factor_b_15[i];
    end
    if (op_q[15] == ROP_HOUSE_A) begin
      r_re_16 <= sat_e(-48'(t_re_15));
      r_im_16 <= sat_e(-48'(t_im_15));
    end else begin
      r_re_16 <= sat_e(rounded_re[47:0]);
      r_im_16 <= sat_e(rounded_im[47:0]);
    end
    v0_re_16 <= 17'(factor_a_15[0] + t_re_15);
    v0_im_16 <= 17'(factor_a_15[1] + t_im_15);
    cosine_16 <= cosine_15;
    phase_re_16 <= phase_re_15;
    phase_im_16 <= phase_im_15;
    y_a_16 <= y_a_15;
    q_a_16 <= q_a_15;
    zero_a_16 <= zero_a_15;
    side_16 <= side_15;
  end

  // stage 17: sine, D2 and the response
  // With conj(y) taken as y, s = (p0 + p1, p3 - p2), and D2 uses the same
  // first sum: D2 = sigma + 8*(x0.re*t.re + x0.im*t.im) + 4*|t|^2.
  logic signed [36:0] pair_sum;
  logic signed [36:0] pair_difference;
  logic signed [47:0] d2_sum;

  always_comb begin
    pair_sum = 37'(product_16[0]) + 37'(product_16[1]);
    pair_difference = 37'(product_16[3]) - 37'(product_16[2]);
    d2_sum = 48'(side_16) + 48'(product_16[0]) * 8 + 48'(product_16[1]) * 8
           + 48'(product_16[2]) * 4 + 48'(product_16[3]) * 4;
  end

  always_ff @(posedge clk) begin
    resp.valid <= rst ? 1'b0 : valid_q[STAGES-1];
    resp.op <= op_q[STAGES-1];
    resp.tag <= tag_q[STAGES-1];
    resp.c <= cosine_16;
    resp.s.re <= sat_k(round_signed(48'(pair_sum), 6'd16));
    resp.s.im <= sat_k(round_signed(48'(pair_difference), 6'd16));
    resp.r.re <= r_re_16;
    resp.r.im <= r_im_16;
    resp.v0_re <= v0_re_16;
    resp.v0_im <= v0_im_16;
    resp.d2 <= d2_sum;
    resp.yd <= 18'(y_a_16);
    resp.qd <= 6'(q_a_16);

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
      ROP_HU: begin
        resp.s.re <= phase_re_16;
        resp.s.im <= phase_im_16;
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
