// Lane against vectors from the arithmetic model
module tb_cmac_lane;
  import dalby_pkg::*;

  typedef struct packed {
    logic en;
    lane_op_e op;
    logic mac_conj;
    logic mac_coef;
    s_mode_e s_mode;
    elem_t x;
    elem_t y;
    logic signed [17:0] c;
    coef_t s;
  } stimulus_t;

  typedef struct packed {
    elem_t result;
    wide_t acc;
  } outcome_t;

  localparam int DEPTH = 65536;

  stimulus_t stimulus [DEPTH];
  outcome_t expected [DEPTH];
  logic [31:0] counts [3];

  logic clk = 1'b0;
  logic rst = 1'b1;
  stimulus_t drive = '0;
  elem_t result;
  wide_t acc;

  // The datapath decodes the operation and applies the sine mode in its
  // coefficient stage, so the lane sees these registers.
  logic accumulate;
  logic first;
  logic operand_x;
  logic conjugate_x;
  logic negate_re;
  logic negate_im;
  logic signed [17:0] cosine;
  logic signed [18:0] sine_re;
  logic signed [18:0] sine_im;

  always_comb begin
    accumulate = drive.op == OP_MAC_FIRST || drive.op == OP_MAC;
    first = drive.op == OP_MAC_FIRST;
    operand_x = accumulate && !drive.mac_coef;
    conjugate_x = operand_x && drive.mac_conj;
    negate_re = !accumulate && drive.s_mode[1];
    negate_im = negate_re ^ (accumulate ? drive.mac_conj : drive.s_mode[0]);
    cosine = accumulate ? 18'sd0 : drive.c;
    sine_re = negate_re ? -19'(drive.s.re) : 19'(drive.s.re);
    sine_im = negate_im ? -19'(drive.s.im) : 19'(drive.s.im);
  end

  cmac_lane dut (
    .clk         (clk),
    .rst         (rst),
    .en          (drive.en),
    .accumulate  (accumulate),
    .first       (first),
    .operand_x   ({2{operand_x}}),
    .conjugate_x ({2{conjugate_x}}),
    .x           (drive.x),
    .y           (drive.y),
    .c           (cosine),
    .sine_re     (sine_re),
    .sine_im     (sine_im),
    .result      (result),
    .acc         (acc)
  );

  always #5 clk = ~clk;

  int count;
  int cycle = -1;
  int errors = 0;
  int checked = 0;

  initial begin
    $readmemh("counts.hex", counts);
    $readmemh("lane_stim.hex", stimulus);
    $readmemh("lane_expect.hex", expected);
    count = counts[0];
    if (count <= 0 || count > DEPTH) begin
      $fatal(1, "lane vector count %0d out of range", count);
    end

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == count + LAT_LANE + 1);
    @(negedge clk);

    if (checked != count) begin
      $fatal(1, "checked %0d of %0d lane vectors", checked, count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cmac_lane: %0d of %0d vectors differ", errors, count);
    end
    $display("PASS cmac_lane: %0d vectors, latency %0d", count, LAT_LANE);
    $finish;
  end

  // one vector a cycle, from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst && cycle < count + LAT_LANE + 1) begin
      cycle <= cycle + 1;
      drive <= (cycle + 1 < count) ? stimulus[cycle+1] : '0;
    end
  end

  // outputs of vector n are due in cycle n + LAT_LANE
  always @(negedge clk) begin
    if (cycle >= LAT_LANE && cycle - LAT_LANE < count) begin
      automatic int n = cycle - LAT_LANE;
      checked++;
      if ({result, acc} !== expected[n]) begin
        errors++;
        if (errors <= 10) begin
          $display("lane vector %0d: result %h acc %h, expected %h %h", n, result, acc,
                   expected[n].result, expected[n].acc);
        end
      end
    end
  end

endmodule
