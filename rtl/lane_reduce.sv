// Cross-lane sum of the accumulators, all lanes or the two halves
module lane_reduce
  import dalby_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  red_mode_e mode,
  input  wide_t     acc [LANES],
  output wide_t     sum_all,
  output wide_t     sum_h0,
  output wide_t     sum_h1
);

  localparam int HALF = LANES / 2;

  wide_t total;
  wide_t low_half;
  wide_t high_half;

  always_comb begin
    total = '0;
    low_half = '0;
    high_half = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total.re = total.re + acc[lane].re;
      total.im = total.im + acc[lane].im;
      if (lane < HALF) begin
        low_half.re = low_half.re + acc[lane].re;
        low_half.im = low_half.im + acc[lane].im;
      end else begin
        high_half.re = high_half.re + acc[lane].re;
        high_half.im = high_half.im + acc[lane].im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_all <= '0;
      sum_h0 <= '0;
      sum_h1 <= '0;
    end else if (mode == RED_ALL) begin
      sum_all <= total;
    end else if (mode == RED_HALVES) begin
      sum_h0 <= low_half;
      sum_h1 <= high_half;
    end
  end

endmodule
