// Reciprocal square root of an unsigned integer in seven stages. The operand
// is normalized to 32 bits by an even shift, a 64-entry seed table gives the
// start value and two Newton steps refine it, the first taking the square of
// its seed from a second table to save a stage. The outputs give
// 1/sqrt(m) = y * 2^-(16+q), and y and q are undefined when zero is set.
module rsqrt_pipe #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] m,
  output logic [16:0]      y,
  output logic [4:0]       q,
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

  localparam logic [18:0] THREE = 19'd196608;

  // stage 1: even bit length
  logic [5:0] length;
  logic [WIDTH-1:0] m_1;
  logic [5:0] shift_1;

  always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (m[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    m_1 <= m;
    shift_1 <= length + 6'(length[0]);
  end

  // stage 2: normalize and look up the seed
  logic [WIDTH+31:0] scaled;
  logic [31:0] normal;
  logic [5:0] index;
  logic [17:0] mn18_2;
  logic [16:0] y_2;
  logic [17:0] square_2;
  logic [4:0] q_2;
  logic zero_2;

  always_comb begin
    scaled = {m_1, 32'd0} >> shift_1;
    normal = scaled[31:0];
    if (normal[31]) begin
      index = {1'b1, normal[30:26]};
    end else begin
      index = {1'b0, normal[29:25]};
    end
  end

  always_ff @(posedge clk) begin
    mn18_2 <= normal[31:14];
    y_2 <= SEED[index];
    square_2 <= SEED_SQUARE[index];
    q_2 <= shift_1[5:1];
    zero_2 <= (shift_1 == 6'd0);
  end

  // stage 3: first step, t3 = 3 - m*y*y
  logic [35:0] product_3;
  logic [17:0] mn18_3;
  logic [16:0] y_3;
  logic [17:0] t3_3;
  logic [4:0] q_3;
  logic zero_3;

  always_comb product_3 = mn18_2 * square_2;

  always_ff @(posedge clk) begin
    t3_3 <= 18'(THREE - 19'(product_3[35:18]));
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
  logic [35:0] product_6;
  logic [17:0] mn18_6;
  logic [16:0] y_6;
  logic [17:0] t3_6;
  logic [4:0] q_6;
  logic zero_6;

  always_comb product_6 = mn18_5 * square_5;

  always_ff @(posedge clk) begin
    t3_6 <= 18'(THREE - 19'(product_6[35:18]));
    mn18_6 <= mn18_5;
    y_6 <= y_5;
    q_6 <= q_5;
    zero_6 <= zero_5;
  end

  // stage 7: second step, y
  logic [34:0] product_7;

  always_comb product_7 = y_6 * t3_6;

  always_ff @(posedge clk) begin
    y <= product_7[33:17];
    mn18 <= mn18_6;
    q <= q_6;
    zero <= zero_6;
  end

endmodule
