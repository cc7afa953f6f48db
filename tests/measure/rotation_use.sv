// Rotation-unit requests by job and operation, bound into the unit of the top testbench
module rotation_use
  import dalby_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input rot_req_t   req,
  input logic       core_clk,
  input logic [3:0] running
);

  // codes of the sequencer's running register and the jobs' tags
  localparam logic [3:0] RUN_QR = 4'b0001;
  localparam logic [3:0] RUN_MERGE = 4'b0010;
  localparam logic [3:0] RUN_SVD = 4'b0100;
  localparam logic [1:0] TAG_JOB [3] = '{2'd0, 2'd1, 2'd2};

  localparam int JOBS = 3;
  localparam int KINDS = 5;
  localparam int GAPS = 4;

  localparam string JOB_NAME [JOBS] = '{"qr", "merge", "svd"};
  localparam string KIND_NAME [KINDS] = '{"GIVENS", "HOUSE_A", "HOUSE_B", "HU", "MAG"};

  function automatic int job_index(input logic [3:0] code);
    case (code)
      RUN_QR: return 0;
      RUN_MERGE: return 1;
      RUN_SVD: return 2;
      default: return -1;
    endcase
  endfunction

  longint cycle = 0;
  longint job_cycles [JOBS];
  longint job_runs [JOBS];
  longint requests [JOBS][KINDS];
  longint burst [JOBS][KINDS];
  longint longest [JOBS][KINDS];
  longint burst_any [JOBS];
  longint longest_any [JOBS];
  longint last_kind [JOBS][KINDS];
  longint closest [JOBS][KINDS];
  longint last_any [JOBS];
  longint gaps [JOBS][GAPS];
  longint stray = 0;
  longint tag_mismatch = 0;
  longint unit_requests = 0;
  logic [3:0] running_q = '0;

  initial begin
    for (int j = 0; j < JOBS; j++) begin
      job_cycles[j] = 0;
      job_runs[j] = 0;
      burst_any[j] = 0;
      longest_any[j] = 0;
      last_any[j] = -1;
      for (int g = 0; g < GAPS; g++) begin
        gaps[j][g] = 0;
      end
      for (int k = 0; k < KINDS; k++) begin
        requests[j][k] = 0;
        burst[j][k] = 0;
        longest[j][k] = 0;
        last_kind[j][k] = -1;
        closest[j][k] = -1;
      end
    end
  end

  // Everything is counted on the core clock, because the unit's own clock
  // stops between requests and would hide the job's idle cycles.
  always @(posedge core_clk) begin
    int job;
    int kind;
    bit taken;

    if (rst !== 1'b0) begin
      running_q = '0;
    end else begin
      job = job_index(running);
      taken = req.valid === 1'b1;
      kind = (taken && req.op <= ROP_MAG) ? int'(req.op) : -1;
      cycle++;

      // job time and entries
      if (job >= 0) begin
        job_cycles[job]++;
        if (running !== running_q) begin
          job_runs[job]++;
        end
      end
      running_q = running;

      // requests that no job or no operation accounts for
      if (taken && (job < 0 || kind < 0)) begin
        stray++;
      end else if (taken && req.tag.job !== TAG_JOB[job]) begin
        tag_mismatch++;
      end

      // bursts, spacing and counts
      for (int j = 0; j < JOBS; j++) begin
        if (j != job) begin
          last_any[j] = -1;
        end
        burst_any[j] = (taken && j == job) ? burst_any[j] + 1 : 0;
        if (burst_any[j] > longest_any[j]) begin
          longest_any[j] = burst_any[j];
        end
        for (int k = 0; k < KINDS; k++) begin
          if (j != job) begin
            last_kind[j][k] = -1;
          end
          burst[j][k] = (j == job && k == kind) ? burst[j][k] + 1 : 0;
          if (burst[j][k] > longest[j][k]) begin
            longest[j][k] = burst[j][k];
          end
        end
      end

      if (job >= 0 && kind >= 0) begin
        requests[job][kind]++;
        if (last_any[job] >= 0) begin
          gaps[job][(cycle - last_any[job] >= GAPS) ? GAPS - 1 : int'(cycle - last_any[job]) - 1]++;
        end
        last_any[job] = cycle;
        if (last_kind[job][kind] >= 0
            && (closest[job][kind] < 0 || cycle - last_kind[job][kind] < closest[job][kind])) begin
          closest[job][kind] = cycle - last_kind[job][kind];
        end
        last_kind[job][kind] = cycle;
      end
    end
  end

  // cross-check on the clock that the unit takes its requests with
  always @(posedge clk) begin
    if (rst === 1'b0 && req.valid === 1'b1) begin
      unit_requests++;
    end
  end

  final begin
    $display("rotation_use cycles %0d unit_requests %0d stray %0d tag_mismatch %0d",
             cycle, unit_requests, stray, tag_mismatch);
    for (int j = 0; j < JOBS; j++) begin
      $display("rotation_use job %s cycles %0d runs %0d longest %0d gaps %0d %0d %0d %0d", JOB_NAME[j],
               job_cycles[j], job_runs[j], longest_any[j], gaps[j][0], gaps[j][1], gaps[j][2], gaps[j][3]);
      for (int k = 0; k < KINDS; k++) begin
        $display("rotation_use kind %s %s requests %0d longest %0d closest %0d", JOB_NAME[j], KIND_NAME[k],
                 requests[j][k], longest[j][k], closest[j][k]);
      end
    end
  end

endmodule

// The bind names the unit's module rather than its instance path, because
// Verilator takes no hierarchical target. The top testbench holds one unit.
bind rotation_param rotation_use u_rotation_use (
  .clk      (clk),
  .rst      (rst),
  .req      (req),
  .core_clk (dalby_svd_tb.dut.u_sequencer.clk),
  .running  (dalby_svd_tb.dut.u_sequencer.running)
);
