// Reduction tree against vectors from the arithmetic model
module tb_lane_reduce;
  import dalby_pkg::*;

  typedef struct packed {
    red_mode_e mode;
    wide_t [LANES-1:0] acc;
  } stimulus_t;

  typedef struct packed {
    wide_t all;
    wide_t h0;
    wide_t h1;
  } outcome_t;

  localparam int DEPTH = 65536;

  stimulus_t stimulus [DEPTH];
  outcome_t expected [DEPTH];
  logic [31:0] counts [3];

  logic clk = 1'b0;
  logic rst = 1'b1;
  stimulus_t drive = '0;
  wide_t acc [LANES];
  wide_t sum_all, sum_h0, sum_h1;

  // the vector file lists lane 0 last
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      acc[lane] = drive.acc[LANES-1-lane];
    end
  end

  lane_reduce dut (
    .clk    (clk),
    .rst    (rst),
    .mode   (drive.mode),
    .acc    (acc),
    .sum_all(sum_all),
    .sum_h0 (sum_h0),
    .sum_h1 (sum_h1)
  );

  always #5 clk = ~clk;

  int count;
  int cycle = -1;
  int errors = 0;
  int checked = 0;

  initial begin
    $readmemh("counts.hex", counts);
    $readmemh("reduce_stim.hex", stimulus);
    $readmemh("reduce_expect.hex", expected);
    count = counts[1];
    if (count <= 0 || count > DEPTH) begin
      $fatal(1, "reduction vector count %0d out of range", count);
    end

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == count + LAT_RED + 1);
    @(negedge clk);

    if (checked != count) begin
      $fatal(1, "checked %0d of %0d reduction vectors", checked, count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL lane_reduce: %0d of %0d vectors differ", errors, count);
    end
    $display("PASS lane_reduce: %0d vectors, latency %0d", count, LAT_RED);
    $finish;
  end

  // one vector a cycle, from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst && cycle < count + LAT_RED + 1) begin
      cycle <= cycle + 1;
      drive <= (cycle + 1 < count) ? stimulus[cycle+1] : '0;
    end
  end

  always @(negedge clk) begin
    if (cycle >= LAT_RED && cycle - LAT_RED < count) begin
      automatic int n = cycle - LAT_RED;
      checked++;
      if ({sum_all, sum_h0, sum_h1} !== expected[n]) begin
        errors++;
        if (errors <= 10) begin
          $display("reduction vector %0d: %h %h %h, expected %h", n, sum_all, sum_h0, sum_h1,
                   expected[n]);
        end
      end
    end
  end

endmodule
