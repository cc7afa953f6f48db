// One complex lane: a rotation output c*x + s'*y or a multiply-accumulate step.
// The coefficient stage in front of the lane already holds the effective sine
// and a cosine of zero for a MAC, so the first stage only picks 4*x as the
// multiplicand of a MAC on an operand and splits the six products into halves
// on their 16-bit operand. The second stage adds the halves into one exact Q30
// sum per part, and the third rounds and saturates it or adds it to the
// accumulator.
module cmac_lane
  import dalby_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               en,
  input  logic               accumulate,
  input  logic               first,
  input  logic [1:0]         operand_x,
  input  logic [1:0]         conjugate_x,
  input  elem_t              x,
  input  elem_t              y,
  input  logic signed [17:0] c,
  input  logic signed [18:0] sine_re,
  input  logic signed [18:0] sine_im,
  output elem_t              result,
  output wide_t              acc
);

  // multiplicand of the y products
  // Taking 4*x promotes a product of two elements from Q28 to Q30 for free.
  // A conjugated x takes the inverted bits of 4*x.im, and each product of it
  // gets its y half added back, which makes -4*x.im without a carry chain.
  // Both controls come in two copies from their own registers, one for each
  // group of loads, because a single register is too slow to drive them all.
  logic signed [18:0] mult_re;
  logic signed [18:0] mult_im;
  logic signed [18:0] x_im_inverted;

  always_comb begin
    x_im_inverted = ~(19'(x.im) <<< 2);
    mult_re = operand_x[0] ? 19'(x.re) <<< 2 : sine_re;
    mult_im = conjugate_x[0] ? x_im_inverted : operand_x[1] ? 19'(x.im) <<< 2 : sine_im;
  end

  // stage 1: half products, split on the 16-bit operand
  logic signed [25:0] cxr_high, cxr_low, cxi_high, cxi_low;
  logic signed [26:0] rr_high, rr_low, ii_high, ii_low;
  logic signed [26:0] ri_high, ri_low, ir_high, ir_low;
  logic valid_1;
  logic mac_1;
  logic first_1;

  function automatic logic signed [8:0] low_half(input logic [7:0] value);
    return $signed({1'b0, value});
  endfunction

  function automatic logic signed [7:0] high_half(input logic [7:0] value);
    return $signed(value);
  endfunction

  always_ff @(posedge clk) begin
    cxr_high <= c * high_half(x.re[15:8]);
    cxr_low <= c * low_half(x.re[7:0]);
    cxi_high <= c * high_half(x.im[15:8]);
    cxi_low <= c * low_half(x.im[7:0]);
    rr_high <= mult_re * high_half(y.re[15:8]);
    rr_low <= mult_re * low_half(y.re[7:0]);
    ii_high <= mult_im * high_half(y.im[15:8]) + (conjugate_x[1] ? 27'(high_half(y.im[15:8])) : 27'sd0);
    ii_low <= mult_im * low_half(y.im[7:0]) + (conjugate_x[1] ? 27'(low_half(y.im[7:0])) : 27'sd0);
    ri_high <= mult_re * high_half(y.im[15:8]);
    ri_low <= mult_re * low_half(y.im[7:0]);
    ir_high <= mult_im * high_half(y.re[15:8]) + (conjugate_x[1] ? 27'(high_half(y.re[15:8])) : 27'sd0);
    ir_low <= mult_im * low_half(y.re[7:0]) + (conjugate_x[1] ? 27'(low_half(y.re[7:0])) : 27'sd0);
    mac_1 <= accumulate;
    first_1 <= first;
  end

  // stage 2: exact sums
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
    z_re <= sum_re;
    z_im <= sum_im;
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
        acc.re <= first_2 ? 48'(z_re) : acc.re + 48'(z_re);
        acc.im <= first_2 ? 48'(z_im) : acc.im + 48'(z_im);
      end else begin
        result.re <= round_to_element(z_re);
        result.im <= round_to_element(z_im);
      end
    end
  end

endmodule
