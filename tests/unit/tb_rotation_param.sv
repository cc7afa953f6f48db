// Rotation-parameter unit against vectors from the arithmetic model
module tb_rotation_param;
  import dalby_pkg::*;

  localparam int DEPTH = 131072;

  rot_req_t requests [DEPTH];
  rot_resp_t expected [DEPTH];
  rot_resp_t masks [DEPTH];
  logic [31:0] counts [3];

  logic clk = 1'b0;
  logic rst = 1'b1;
  rot_req_t req = '0;
  rot_resp_t resp;

  rotation_param dut (
    .clk (clk),
    .rst (rst),
    .req (req),
    .resp(resp)
  );

  always #5 clk = ~clk;

  int count;
  int cycle = -1;
  int errors = 0;
  int checked = 0;
  int per_op [8];

  initial begin
    $readmemh("counts.hex", counts);
    $readmemh("rot_req.hex", requests);
    $readmemh("rot_expect.hex", expected);
    $readmemh("rot_mask.hex", masks);
    count = counts[2];
    if (count <= 0 || count > DEPTH) begin
      $fatal(1, "rotation vector count %0d out of range", count);
    end

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == count + LAT_ROT + 1);
    @(negedge clk);

    if (checked != count) begin
      $fatal(1, "checked %0d of %0d rotation vectors", checked, count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL rotation_param: %0d of %0d vectors differ", errors, count);
    end
    $display("PASS rotation_param: %0d cycles, %0d requests (GIVENS %0d, HOUSE_A %0d, HOUSE_B %0d, HU %0d, MAG %0d), latency %0d",
             count, per_op[0] + per_op[1] + per_op[2] + per_op[3] + per_op[4],
             per_op[0], per_op[1], per_op[2], per_op[3], per_op[4], LAT_ROT);
    $finish;
  end

  // one vector a cycle, from the first cycle after reset; the vectors
  // themselves space the requests
  always_ff @(posedge clk) begin
    if (!rst && cycle < count + LAT_ROT + 1) begin
      cycle <= cycle + 1;
      req <= (cycle + 1 < count) ? requests[cycle+1] : '0;
    end
  end

  // the response to request n is due in cycle n + LAT_ROT
  always @(negedge clk) begin
    if (cycle >= LAT_ROT && cycle - LAT_ROT < count) begin
      automatic int n = cycle - LAT_ROT;
      checked++;
      if (expected[n].valid) begin
        per_op[expected[n].op]++;
      end
      if (((resp ^ expected[n]) & masks[n]) != '0) begin
        errors++;
        if (errors <= 10) begin
          $display("rotation vector %0d (op %0d):", n, expected[n].op);
          $display("  got      %h", resp);
          $display("  expected %h", expected[n]);
          $display("  mask     %h", masks[n]);
        end
      end
    end
  end

endmodule
