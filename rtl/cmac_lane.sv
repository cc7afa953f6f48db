// One complex lane: a rotation output c*x + s'*y or a multiply-accumulate step.
// The six 18x16 multipliers are each split into two 18x8 halves in the first
// stage, the second stage adds the halves into one exact Q30 sum per part, and
// the third either rounds and saturates it to an element or adds it to the
// accumulator. The effective sine and the MAC conjugate are applied by negating
// the multiplicand, so the products are always summed the same way.
module cmac_lane
  import dalby_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               en,
  input  lane_op_e           op,
  input  logic               mac_conj,
  input  logic               mac_coef,
  input  s_mode_e            s_mode,
  input  elem_t              x,
  input  elem_t              y,
  input  logic signed [17:0] c,
  input  coef_t              s,
  output elem_t              result,
  output wide_t              acc
);

  // operand selection
  logic is_mac;
  logic negate;
  logic conjugate;
  logic signed [17:0] coef_re;
  logic signed [17:0] coef_im;
  logic signed [18:0] mult_re;
  logic signed [18:0] mult_im;
  logic signed [17:0] cosine;

  always_comb begin
    is_mac = (op == OP_MAC_FIRST) || (op == OP_MAC);
    negate = !is_mac && s_mode[1];
    conjugate = is_mac ? mac_conj : s_mode[0];

    coef_re = (is_mac && !mac_coef) ? 18'($signed(x.re)) : s.re;
    coef_im = (is_mac && !mac_coef) ? 18'($signed(x.im)) : s.im;
    mult_re = negate ? -19'(coef_re) : 19'(coef_re);
    mult_im = (negate ^ conjugate) ? -19'(coef_im) : 19'(coef_im);
    cosine = is_mac ? '0 : c;
  end

  // stage 1: half products, split on the 16-bit operand
  logic signed [25:0] cxr_high, cxr_low, cxi_high, cxi_low;
  logic signed [26:0] rr_high, rr_low, ii_high, ii_low;
  logic signed [26:0] ri_high, ri_low, ir_high, ir_low;
  logic valid_1;
  logic mac_1;
  logic first_1;
  logic promote_1;

  function automatic logic signed [8:0] low_half(input logic [7:0] value);
    return $signed({1'b0, value});
  endfunction

  function automatic logic signed [7:0] high_half(input logic [7:0] value);
    return $signed(value);
  endfunction

  always_ff @(posedge clk) begin
    cxr_high <= cosine * high_half(x.re[15:8]);
    cxr_low <= cosine * low_half(x.re[7:0]);
    cxi_high <= cosine * high_half(x.im[15:8]);
    cxi_low <= cosine * low_half(x.im[7:0]);
    rr_high <= mult_re * high_half(y.re[15:8]);
    rr_low <= mult_re * low_half(y.re[7:0]);
    ii_high <= mult_im * high_half(y.im[15:8]);
    ii_low <= mult_im * low_half(y.im[7:0]);
    ri_high <= mult_re * high_half(y.im[15:8]);
    ri_low <= mult_re * low_half(y.im[7:0]);
    ir_high <= mult_im * high_half(y.re[15:8]);
    ir_low <= mult_im * low_half(y.re[7:0]);
    mac_1 <= is_mac;
    first_1 <= (op == OP_MAC_FIRST);
    promote_1 <= is_mac && !mac_coef;
  end

  // stage 2: exact sums, x operand promoted from Q28 to Q30
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [35:0] z_re;
  logic signed [35:0] z_im;
  logic valid_2;
  logic mac_2;
  logic first_2;

  always_comb begin
    sum_re = 36'(cxr_high) * 256 + 36'(cxr_low)
           + 36'(rr_high) * 256 + 36'(rr_low)
           - 36'(ii_high) * 256 - 36'(ii_low);
    sum_im = 36'(cxi_high) * 256 + 36'(cxi_low)
           + 36'(ri_high) * 256 + 36'(ri_low)
           + 36'(ir_high) * 256 + 36'(ir_low);
  end

  always_ff @(posedge clk) begin
    z_re <= promote_1 ? sum_re <<< 2 : sum_re;
    z_im <= promote_1 ? sum_im <<< 2 : sum_im;
    mac_2 <= mac_1;
    first_2 <= first_1;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= en;
      valid_2 <= valid_1;
    end
  end

  // stage 3: round and saturate, or accumulate
  function automatic logic signed [15:0] round_to_element(input logic signed [35:0] value);
    logic signed [19:0] whole;
    logic up;
    logic signed [20:0] rounded;
    whole = value[35:16];
    up = value[15] && (!value[35] || (value[14:0] != '0));
    rounded = 21'(whole) + 21'(up);
    if (rounded > 21'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -21'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      acc <= '0;
    end else if (valid_2) begin
      if (mac_2) begin
        acc.re <= (first_2 ? 48'sd0 : acc.re) + 48'(z_re);
        acc.im <= (first_2 ? 48'sd0 : acc.im) + 48'(z_im);
      end else begin
        result.re <= round_to_element(z_re);
        result.im <= round_to_element(z_im);
      end
    end
  end

endmodule
