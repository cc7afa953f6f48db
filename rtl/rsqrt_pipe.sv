// Reciprocal square root of an unsigned integer in seven stages. The operand
// is normalized to 32 bits by an even shift, a 64-entry seed table gives the
// start value (a second table its square) and two Newton steps of one multiply
// per stage refine it to 1/sqrt(m) = y * 2^-(16+q). y and q are undefined when
// zero is set, and replace puts replace_y and replace_q out in their place.
module rsqrt_pipe #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] m,
  input  logic             replace,
  input  logic [17:0]      replace_y,
  input  logic [5:0]       replace_q,
  output logic [17:0]      y,
  output logic [5:0]       q,
  output logic [17:0]      mn18,
  output logic             zero
);

  // seed and its square, (y*y) >> 16, by interval
  localparam logic [16:0] SEED [64] = '{
    130060, 128104, 126234, 124443, 122727, 121079, 119496, 117974,
    116508, 115096, 113734, 112419, 111149, 109921, 108732, 107582,
    106467, 105386, 104337, 103319, 102331, 101370, 100435, 99526,
    98642, 97780, 96941, 96123, 95325, 94547, 93787, 93046,
    91966, 90583, 89261, 87995, 86781, 85616, 84497, 83420,
    82384, 81385, 80422, 79492, 78594, 77726, 76885, 76072,
    75283, 74519, 73778, 73058, 72359, 71679, 71019, 70376,
    69750, 69141, 68548, 67969, 67405, 66855, 66318, 65794
  };

  localparam logic [17:0] SEED_SQUARE [64] = '{
    258111, 250406, 243149, 236298, 229826, 223695, 217884, 212369,
    207124, 202134, 197378, 192841, 188508, 184366, 180399, 176603,
    172961, 169467, 166110, 162884, 159784, 156797, 153918, 151144,
    148471, 145888, 143395, 140985, 138654, 136400, 134216, 132103,
    129054, 125202, 121574, 118150, 114913, 111848, 108943, 106184,
    103563, 101066, 98689, 96419, 94253, 92183, 90199, 88301,
    86479, 84733, 83056, 81443, 79892, 78397, 76960, 75573,
    74234, 72944, 71698, 70492, 69327, 68200, 67109, 66053
  };

  // t3 = 3*65536 - (p >> 18) is (T3_BASE - p) >> 18, so one carry chain does both
  localparam logic signed [37:0] T3_BASE = (38'sd196608 <<< 18) + 38'sd262143;

  // stage 1: bit length, rounded up to an even number as 2*q
  // q counts bit pairs up to the highest one that is not zero, and upper
  // tells whether that pair's upper bit is set, which picks the seed half.
  localparam int PAIRS = (WIDTH + 1) / 2;

  logic [2*PAIRS-1:0] padded;
  logic [4:0] pairs;
  logic upper;
  logic [WIDTH-1:0] m_1;
  logic [4:0] q_1;
  logic [4:0] q_index_1;
  logic upper_1;

  always_comb begin
    padded = (2*PAIRS)'(m);
    pairs = '0;
    upper = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      if (padded[2*k+1] || padded[2*k]) begin
        pairs = 5'(k + 1);
        upper = padded[2*k+1];
      end
    end
  end

  // q_index_1 is a copy of q_1 for the seed index alone, to halve its load
  always_ff @(posedge clk) begin
    m_1 <= m;
    q_1 <= pairs;
    q_index_1 <= pairs;
    upper_1 <= upper;
  end

  // stage 2: normalize and look up the seed
  logic [WIDTH+31:0] scaled;
  logic [WIDTH+31:0] scaled_index;
  logic [5:0] index;
  logic [17:0] mn18_2;
  logic [16:0] y_2;
  logic [17:0] square_2;
  logic [4:0] q_2;
  logic zero_2;

  always_comb begin
    scaled = {m_1, 32'd0} >> {q_1, 1'b0};
    scaled_index = {m_1, 32'd0} >> {q_index_1, 1'b0};
    if (upper_1) begin
      index = {1'b1, scaled_index[30:26]};
    end else begin
      index = {1'b0, scaled_index[29:25]};
    end
  end

  always_ff @(posedge clk) begin
    mn18_2 <= scaled[31:14];
    y_2 <= SEED[index];
    square_2 <= SEED_SQUARE[index];
    q_2 <= q_1;
    zero_2 <= (q_1 == 5'd0);
  end

  // stage 3: first step, t3 = 3 - m*y*y
  logic signed [37:0] product_3;
  logic [17:0] mn18_3;
  logic [16:0] y_3;
  logic [17:0] t3_3;
  logic [4:0] q_3;
  logic zero_3;

  always_comb product_3 = T3_BASE - 38'(mn18_2) * 38'(square_2);

  always_ff @(posedge clk) begin
    t3_3 <= product_3[35:18];
    mn18_3 <= mn18_2;
    y_3 <= y_2;
    q_3 <= q_2;
    zero_3 <= zero_2;
  end

  // stage 4: first step, y = y*t3/2
  logic [34:0] product_4;
  logic [17:0] mn18_4;
  logic [16:0] y_4;
  logic [4:0] q_4;
  logic zero_4;

  always_comb product_4 = y_3 * t3_3;

  always_ff @(posedge clk) begin
    y_4 <= product_4[33:17];
    mn18_4 <= mn18_3;
    q_4 <= q_3;
    zero_4 <= zero_3;
  end

  // stage 5: second step, y*y
  logic [33:0] product_5;
  logic [17:0] mn18_5;
  logic [16:0] y_5;
  logic [17:0] square_5;
  logic [4:0] q_5;
  logic zero_5;

  always_comb product_5 = y_4 * y_4;

  always_ff @(posedge clk) begin
    square_5 <= product_5[33:16];
    mn18_5 <= mn18_4;
    y_5 <= y_4;
    q_5 <= q_4;
    zero_5 <= zero_4;
  end

  // stage 6: second step, t3
  logic signed [37:0] product_6;
  logic [17:0] mn18_6;
  logic [16:0] y_6;
  logic [17:0] t3_6;
  logic [4:0] q_6;
  logic zero_6;

  always_comb product_6 = T3_BASE - 38'(mn18_5) * 38'(square_5);

  always_ff @(posedge clk) begin
    t3_6 <= product_6[35:18];
    mn18_6 <= mn18_5;
    y_6 <= y_5;
    q_6 <= q_5;
    zero_6 <= zero_5;
  end

  // stage 7: second step, y
  logic [34:0] product_7;

  always_comb product_7 = y_6 * t3_6;

  always_ff @(posedge clk) begin
    y <= replace ? replace_y : 18'(product_7[33:17]);
    q <= replace ? replace_q : 6'(q_6);
    mn18 <= mn18_6;
    zero <= zero_6;
  end

endmodule
