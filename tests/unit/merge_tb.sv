// Merge job on the real datapath, checked against the reference model

module merge_tb;
  import dalby_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int ROWS_PER_CASE = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors
  logic [31:0]  headers [MAX_CASES];
  logic [255:0] rows [MAX_CASES * ROWS_PER_CASE];
  int           case_count;

  // job
  logic       start = 1'b0;
  logic [2:0] chain_slot;
  logic [3:0] chain_exp;
  logic [1:0] local_slot;
  logic [3:0] local_exp;
  logic       done;
  logic [3:0] merged_exp;

  // datapath
  uop_t         uop;
  logic         uop_valid;
  rot_req_t     rot_req;
  elem_t        lane_result [LANES];
  wide_t        lane_acc [LANES];
  logic         result_valid;
  logic [7:0]   result_tag;
  wide_t        red_all;
  wide_t        red_h0;
  wide_t        red_h1;
  logic         red_valid;
  logic [7:0]   red_tag;
  rot_resp_t    rot_resp;
  logic [255:0] rd_a_q;
  logic [255:0] rd_b_q;
  logic         active;
  logic         tx_push;
  logic         tx_last;
  logic [255:0] tx_data;
  logic         ing_wr_req = 1'b0;
  logic         ing_wr_ram = 1'b0;
  logic [5:0]   ing_wr_addr = '0;
  logic [255:0] ing_wr_data = '0;
  logic         ing_wr_grant;
  logic         cq_wr_req = 1'b0;
  logic [5:0]   cq_wr_addr = '0;
  logic [255:0] cq_wr_data = '0;
  logic         cq_wr_grant;

  logic         ing0_ce, wb0_ce, cq_ce, ing1_ce, wb1_ce, vs_ce;
  logic         ing0_we, wb0_we, cq_we, ing1_we, wb1_we, vs_we;
  logic [5:0]   ing0_addr, wb0_addr, cq_addr, ing1_addr, wb1_addr, vs_addr;
  logic [255:0] ing0_wdata, wb0_wdata, cq_wdata, ing1_wdata, wb1_wdata, vs_wdata;
  logic [255:0] ing0_rdata, wb0_rdata, cq_rdata, ing1_rdata, wb1_rdata, vs_rdata;

  job_merge dut (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .chain_slot   (chain_slot),
    .chain_exp    (chain_exp),
    .local_slot   (local_slot),
    .local_exp    (local_exp),
    .done         (done),
    .merged_exp   (merged_exp),
    .uop          (uop),
    .uop_valid    (uop_valid),
    .rot_req      (rot_req),
    .lane_result  (lane_result),
    .lane_acc     (lane_acc),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  datapath u_datapath (.*);

  sram_64x256 u_ing0 (.clk(clk), .ce(ing0_ce), .we(ing0_we), .addr(ing0_addr), .wdata(ing0_wdata), .rdata(ing0_rdata));
  sram_64x256 u_wb0 (.clk(clk), .ce(wb0_ce), .we(wb0_we), .addr(wb0_addr), .wdata(wb0_wdata), .rdata(wb0_rdata));
  sram_64x256 u_cq (.clk(clk), .ce(cq_ce), .we(cq_we), .addr(cq_addr), .wdata(cq_wdata), .rdata(cq_rdata));
  sram_64x256 u_ing1 (.clk(clk), .ce(ing1_ce), .we(ing1_we), .addr(ing1_addr), .wdata(ing1_wdata), .rdata(ing1_rdata));
  sram_64x256 u_wb1 (.clk(clk), .ce(wb1_ce), .we(wb1_we), .addr(wb1_addr), .wdata(wb1_wdata), .rdata(wb1_rdata));
  sram_64x256 u_vs (.clk(clk), .ce(vs_ce), .we(vs_we), .addr(vs_addr), .wdata(vs_wdata), .rdata(vs_rdata));

  // cycle counter and the merge's own writes outside its regions
  int cycle = 0;
  int stray_writes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wb0_ce && wb0_we && (wb0_addr < 6'd24 || wb0_addr > 6'd31)) begin
      stray_writes <= stray_writes + 1;
    end
    if (wb1_ce && wb1_we && (wb1_addr < 6'd24 || wb1_addr > 6'd31)) begin
      stray_writes <= stray_writes + 1;
    end
    if ((vs_ce && vs_we) || (cq_ce && cq_we) || (ing0_ce && ing0_we) || (ing1_ce && ing1_we)) begin
      stray_writes <= stray_writes + 1;
    end
  end

  // parameter loop of every rotation, as the merge's loop check counts it
  int loop_rc_low = 1 << 30;
  int loop_rc_high = 0;
  int loop_rl_low = 1 << 30;
  int loop_rl_high = 0;

  always @(posedge clk) begin
    if (!rst && dut.first_pipe[ST_LANE-1]) begin
      automatic int engine = int'(dut.first_engine[ST_LANE-1]);
      automatic int rc = int'(dut.age_rc[engine]);
      automatic int rl = int'(dut.age_rl[engine]);
      loop_rc_low = rc < loop_rc_low ? rc : loop_rc_low;
      loop_rc_high = rc > loop_rc_high ? rc : loop_rc_high;
      loop_rl_low = rl < loop_rl_low ? rl : loop_rl_low;
      loop_rl_high = rl > loop_rl_high ? rl : loop_rl_high;
    end
  end

  int errors = 0;
  int longest = 0;

  task automatic run_case(input int index);
    logic [31:0] header;
    int base;
    int started;
    int finished;
    logic [255:0] got;
    logic [255:0] want;

    header = headers[index];
    base = index * ROWS_PER_CASE;
    chain_slot = header[10:8];
    local_slot = header[13:12];
    chain_exp = header[3:0];
    local_exp = header[7:4];

    // operands, and stale data in the merge regions
    for (int r = 0; r < 8; r++) begin
      u_cq.u_ram.mem[{chain_slot, 3'(r)}] = rows[base + r];
      u_wb1.u_ram.mem[{3'd5 + {1'b0, local_slot}, 3'(r)}] = rows[base + 8 + r];
      u_wb0.u_ram.mem[24 + r] = {8{$urandom()}};
      u_wb1.u_ram.mem[24 + r] = {8{$urandom()}};
    end

    @(negedge clk);
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    finished = cycle;
    repeat (ST_WRITE + 1) @(negedge clk);

    if (finished - started > longest) begin
      longest = finished - started;
    end
    if (merged_exp != header[19:16]) begin
      $display("case %0d: exponent %0d, expected %0d", index, merged_exp, header[19:16]);
      errors++;
    end
    for (int r = 0; r < 8; r++) begin
      got = u_wb0.u_ram.mem[24 + r];
      want = rows[base + 16 + r];
      if (got !== want) begin
        $display("case %0d row %0d: got %h", index, r, got);
        $display("case %0d row %0d: exp %h", index, r, want);
        errors++;
      end
    end
  endtask

  initial begin
    string folder;
    int count_file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/merge_headers.hex"}, headers);
    $readmemh({folder, "/merge_rows.hex"}, rows);
    count_file = $fopen({folder, "/merge_count.txt"}, "r");
    if (count_file == 0 || $fscanf(count_file, "%d", case_count) != 1 || case_count < 1) begin
      $fatal(1, "MERGE FAIL no vectors in %s", folder);
    end
    $fclose(count_file);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end

    if (stray_writes != 0) begin
      $display("writes outside the merge regions: %0d", stray_writes);
      errors++;
    end
    $display("FIGURE merge_job_cycles %0d", longest);
    $display("parameter loop: %0d to %0d cycles from Rc_kk, %0d to %0d from Rl_ik",
             loop_rc_low, loop_rc_high, loop_rl_low, loop_rl_high);
    if (errors != 0) begin
      $display("MERGE FAIL %0d errors in %0d cases", errors, case_count);
      $fatal(1);
    end
    $display("MERGE PASS %0d cases", case_count);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "MERGE FAIL watchdog");
  end

endmodule
