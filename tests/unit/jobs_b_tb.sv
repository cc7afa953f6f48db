// QR and SVD jobs on the real datapath, checked against the reference model
`timescale 1ns/1ps

module jobs_b_tb;
  import dalby_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int DRAIN = ST_WRITE + LAT_ROT + 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // vectors
  logic [255:0] blocks [MAX_CASES * 16];
  logic [255:0] factors [MAX_CASES * 8];
  logic [255:0] svd_inputs [MAX_CASES * 8];
  logic [255:0] svd_results [MAX_CASES * 9];
  logic [31:0]  meta [MAX_CASES];
  int           case_count;

  // jobs
  logic       qr_start = 1'b0;
  logic       qr_ing_ram;
  logic [1:0] qr_ing_slot;
  logic [1:0] qr_fac_slot;
  logic       qr_resume = 1'b0;
  logic       qr_yield_req = 1'b0;
  logic       qr_yielded;
  logic       qr_ing_release;
  logic       qr_done;
  logic [3:0] qr_local_exp;
  uop_t       qr_uop;
  logic       qr_uop_valid;
  rot_req_t   qr_rot_req;

  logic       svd_start = 1'b0;
  logic       svd_src_local;
  logic [1:0] svd_src_slot;
  logic       svd_resume = 1'b0;
  logic       svd_yield_req = 1'b0;
  logic       svd_yielded;
  logic       svd_src_release;
  logic       svd_done;
  uop_t       svd_uop;
  logic       svd_uop_valid;
  rot_req_t   svd_rot_req;

  // other jobs that run while one of ours is held
  uop_t       other_uop = '0;
  logic       other_uop_valid = 1'b0;
  rot_req_t   other_rot_req = '0;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_QR,
    OWNER_SVD,
    OWNER_OTHER
  } owner_e;

  owner_e owner = OWNER_NONE;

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

  always_comb begin
    case (owner)
      OWNER_QR: begin
        uop = qr_uop;
        uop_valid = qr_uop_valid;
        rot_req = qr_rot_req;
      end
      OWNER_SVD: begin
        uop = svd_uop;
        uop_valid = svd_uop_valid;
        rot_req = svd_rot_req;
      end
      OWNER_OTHER: begin
        uop = other_uop;
        uop_valid = other_uop_valid;
        rot_req = other_rot_req;
      end
      default: begin
        uop = '0;
        uop_valid = 1'b0;
        rot_req = '0;
      end
    endcase
  end

  job_qr u_qr (
    .clk          (clk),
    .rst          (rst),
    .start        (qr_start),
    .ing_ram      (qr_ing_ram),
    .ing_slot     (qr_ing_slot),
    .fac_slot     (qr_fac_slot),
    .resume       (qr_resume),
    .yield_req    (qr_yield_req),
    .yielded      (qr_yielded),
    .ing_release  (qr_ing_release),
    .done         (qr_done),
    .local_exp    (qr_local_exp),
    .uop          (qr_uop),
    .uop_valid    (qr_uop_valid),
    .rot_req      (qr_rot_req),
    .lane_acc     (lane_acc),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .rot_resp     (rot_resp),
    .rd_a_q       (rd_a_q),
    .rd_b_q       (rd_b_q)
  );

  job_svd u_svd (
    .clk          (clk),
    .rst          (rst),
    .start        (svd_start),
    .src_local    (svd_src_local),
    .src_slot     (svd_src_slot),
    .resume       (svd_resume),
    .yield_req    (svd_yield_req),
    .yielded      (svd_yielded),
    .src_release  (svd_src_release),
    .done         (svd_done),
    .uop          (svd_uop),
    .uop_valid    (svd_uop_valid),
    .rot_req      (svd_rot_req),
    .lane_result  (lane_result),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .red_h0       (red_h0),
    .red_h1       (red_h1),
    .red_valid    (red_valid),
    .red_tag      (red_tag),
    .rot_resp     (rot_resp),
    .rd_a_q       (rd_a_q)
  );

  datapath u_datapath (.*);

  sram_64x256 u_ing0 (.clk(clk), .ce(ing0_ce), .we(ing0_we), .addr(ing0_addr), .wdata(ing0_wdata), .rdata(ing0_rdata));
  sram_64x256 u_wb0 (.clk(clk), .ce(wb0_ce), .we(wb0_we), .addr(wb0_addr), .wdata(wb0_wdata), .rdata(wb0_rdata));
  sram_64x256 u_cq (.clk(clk), .ce(cq_ce), .we(cq_we), .addr(cq_addr), .wdata(cq_wdata), .rdata(cq_rdata));
  sram_64x256 u_ing1 (.clk(clk), .ce(ing1_ce), .we(ing1_we), .addr(ing1_addr), .wdata(ing1_wdata), .rdata(ing1_rdata));
  sram_64x256 u_wb1 (.clk(clk), .ce(wb1_ce), .we(wb1_we), .addr(wb1_addr), .wdata(wb1_wdata), .rdata(wb1_rdata));
  sram_64x256 u_vs (.clk(clk), .ce(vs_ce), .we(vs_we), .addr(vs_addr), .wdata(vs_wdata), .rdata(vs_rdata));

  // writes outside the regions of the running job or of the other jobs
  int  cycle = 0;
  int  stray_writes = 0;
  logic running_qr = 1'b0;
  logic running_svd = 1'b0;
  logic source_free = 1'b0;
  logic [1:0] factor_slot = '0;

  function automatic logic wb_allowed(input logic bank1, input logic [5:0] addr);
    if (addr >= 6'd24 && addr <= 6'd31) begin
      return running_qr || source_free;
    end
    if (running_qr) begin
      return addr <= 6'd16 || (bank1 && addr[5:3] == 3'd5 + {1'b0, factor_slot});
    end
    if (running_svd) begin
      return addr >= 6'd32 && addr <= (bank1 ? 6'd39 : 6'd40);
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wb0_ce && wb0_we && !wb_allowed(1'b0, wb0_addr)) begin
      $display("stray write u_wb0[%0d] at cycle %0d", wb0_addr, cycle);
      stray_writes <= stray_writes + 1;
    end
    if (wb1_ce && wb1_we && !wb_allowed(1'b1, wb1_addr)) begin
      $display("stray write u_wb1[%0d] at cycle %0d", wb1_addr, cycle);
      stray_writes <= stray_writes + 1;
    end
    if (vs_ce && vs_we && !(running_svd && vs_addr < 6'd8)) begin
      $display("stray write u_vs[%0d] at cycle %0d", vs_addr, cycle);
      stray_writes <= stray_writes + 1;
    end
    if ((cq_ce && cq_we) || (ing0_ce && ing0_we) || (ing1_ce && ing1_we)) begin
      stray_writes <= stray_writes + 1;
    end
  end

  // Another job between a yield and the resume: random cosines and sines into
  // the parameter file, one request every other cycle, and random rows into
  // the merge rows 24-31.
  task automatic other_job(input logic touch_u);
    owner = OWNER_OTHER;
    for (int i = 0; i < 24; i++) begin
      other_rot_req = '0;
      other_rot_req.valid = !i[0];
      other_rot_req.op = ROP_GIVENS;
      other_rot_req.tag.job = 2'd1;
      other_rot_req.tag.dest = (touch_u && i[1]) ? RDEST_U : RDEST_PARAM;
      other_rot_req.tag.index = (touch_u && i[1]) ? 4'($urandom_range(15)) : 4'($urandom_range(7));
      other_rot_req.x = {$urandom(), $urandom(), $urandom()};
      other_rot_req.y = {$urandom(), $urandom(), $urandom()};
      other_uop = '0;
      other_uop_valid = running_qr || source_free;
      other_uop.wb_clear = 1'b1;
      other_uop.wb_ext_en = 1'b1;
      other_uop.wb_ext_slot = 3'($urandom_range(7));
      other_uop.wb_ext_data = $urandom();
      other_uop.wr_wb0 = i[0];
      other_uop.wr_wb0_addr = 6'd24 + 6'($urandom_range(7));
      other_uop.wr_wb1 = !i[0];
      other_uop.wr_wb1_addr = 6'd24 + 6'($urandom_range(7));
      other_uop.tag = 8'h40;
      @(negedge clk);
    end
    other_rot_req = '0;
    other_uop_valid = 1'b0;
    repeat (DRAIN) @(negedge clk);
  endtask

  // run one job to done, yielding at random when asked to
  int yields_taken = 0;
  int yield_rate = 0;

  task automatic run_job(input owner_e job, output int cycles);
    int started;
    int held;
    held = 0;
    started = cycle;
    owner = job;
    if (job == OWNER_QR) begin
      qr_start = 1'b1;
    end else begin
      svd_start = 1'b1;
    end
    @(negedge clk);
    qr_start = 1'b0;
    svd_start = 1'b0;
    forever begin
      if (job == OWNER_QR ? qr_done : svd_done) begin
        break;
      end
      if (job == OWNER_SVD && svd_src_release) begin
        source_free = 1'b1;
      end
      if (job == OWNER_QR ? qr_yielded : svd_yielded) begin
        qr_yield_req = 1'b0;
        svd_yield_req = 1'b0;
        yields_taken++;
        held = held - cycle;
        owner = OWNER_NONE;
        repeat (DRAIN) @(negedge clk);
        other_job(job == OWNER_SVD);
        owner = job;
        held = held + cycle;
        if (job == OWNER_QR) begin
          qr_resume = 1'b1;
        end else begin
          svd_resume = 1'b1;
        end
        @(negedge clk);
        qr_resume = 1'b0;
        svd_resume = 1'b0;
      end else begin
        if (yield_rate != 0 && $urandom_range(yield_rate - 1) == 0) begin
          if (job == OWNER_QR) begin
            qr_yield_req = 1'b1;
          end else begin
            svd_yield_req = 1'b1;
          end
        end
        @(negedge clk);
      end
    end
    cycles = cycle - started - held;
    owner = OWNER_NONE;
    repeat (DRAIN) @(negedge clk);
  endtask

  int errors = 0;
  int qr_longest = 0;
  int qr_shortest = 1 << 30;
  int svd_longest = 0;
  int svd_shortest = 1 << 30;

  task automatic check_row(input string what, input int index, input int r, input logic [255:0] got,
                           input logic [255:0] want);
    if (got !== want) begin
      $display("case %0d %s row %0d: got %h", index, what, r, got);
      $display("case %0d %s row %0d: exp %h", index, what, r, want);
      errors++;
    end
  endtask

  task automatic run_case(input int index);
    logic [31:0] m;
    int cycles;
    m = meta[index];

    // QR: block into its ingest slot, stale rows everywhere else
    qr_ing_ram = m[4];
    qr_ing_slot = m[6:5];
    qr_fac_slot = m[9:8];
    factor_slot = m[9:8];
    for (int r = 0; r < 64; r++) begin
      u_wb0.u_ram.mem[r] = {8{$urandom()}};
      u_wb1.u_ram.mem[r] = {8{$urandom()}};
    end
    for (int r = 0; r < 16; r++) begin
      if (m[4]) begin
        u_ing1.u_ram.mem[{m[6:5], 4'(r)}] = blocks[index * 16 + r];
      end else begin
        u_ing0.u_ram.mem[{m[6:5], 4'(r)}] = blocks[index * 16 + r];
      end
    end
    running_qr = 1'b1;
    other_job(1'b1);
    run_job(OWNER_QR, cycles);
    running_qr = 1'b0;
    if (yields_taken == 0 || yield_rate == 0) begin
      qr_longest = cycles > qr_longest ? cycles : qr_longest;
      qr_shortest = cycles < qr_shortest ? cycles : qr_shortest;
    end
    if (qr_local_exp !== m[3:0]) begin
      $display("case %0d: exponent %0d, expected %0d", index, qr_local_exp, m[3:0]);
      errors++;
    end
    for (int r = 0; r < 8; r++) begin
      check_row("factor", index, r, u_wb1.u_ram.mem[{3'd5 + {1'b0, m[9:8]}, 3'(r)}], factors[index * 8 + r]);
    end

    // SVD: of that factor in its slot, or of a preloaded merged factor
    svd_src_local = m[12];
    svd_src_slot = m[14:13];
    if (!m[16]) begin
      for (int r = 0; r < 8; r++) begin
        if (m[12]) begin
          u_wb1.u_ram.mem[{3'd5 + {1'b0, m[14:13]}, 3'(r)}] = svd_inputs[index * 8 + r];
        end else begin
          u_wb0.u_ram.mem[24 + r] = svd_inputs[index * 8 + r];
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      u_vs.u_ram.mem[r] = {8{$urandom()}};
    end
    running_svd = 1'b1;
    source_free = 1'b0;
    other_job(1'b1);
    run_job(OWNER_SVD, cycles);
    running_svd = 1'b0;
    source_free = 1'b0;
    if (yield_rate == 0) begin
      svd_longest = cycles > svd_longest ? cycles : svd_longest;
      svd_shortest = cycles < svd_shortest ? cycles : svd_shortest;
    end
    check_row("sigma", index, 0, u_wb0.u_ram.mem[40], svd_results[index * 9]);
    for (int r = 0; r < 8; r++) begin
      check_row("v", index, r, u_vs.u_ram.mem[r], svd_results[index * 9 + 1 + r]);
    end
  endtask

  initial begin
    string folder;
    int count_file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("yield_rate=%d", yield_rate)) begin
      yield_rate = 0;
    end
    $readmemh({folder, "/jobs_b_blocks.hex"}, blocks);
    $readmemh({folder, "/jobs_b_factors.hex"}, factors);
    $readmemh({folder, "/jobs_b_svd_inputs.hex"}, svd_inputs);
    $readmemh({folder, "/jobs_b_svd_results.hex"}, svd_results);
    $readmemh({folder, "/jobs_b_meta.hex"}, meta);
    count_file = $fopen({folder, "/jobs_b_count.txt"}, "r");
    if (count_file == 0 || $fscanf(count_file, "%d", case_count) != 1 || case_count < 1) begin
      $fatal(1, "JOBS FAIL no vectors in %s", folder);
    end
    $fclose(count_file);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end

    if (stray_writes != 0) begin
      $display("writes outside the job regions: %0d", stray_writes);
      errors++;
    end
    if (yield_rate != 0 && yields_taken == 0) begin
      $display("no yield was taken");
      errors++;
    end
    if (yield_rate == 0) begin
      $display("FIGURE qr_cycles %0d (shortest %0d)", qr_longest, qr_shortest);
      $display("FIGURE svd_cycles %0d (shortest %0d)", svd_longest, svd_shortest);
    end else begin
      $display("yields taken: %0d", yields_taken);
    end
    if (errors != 0) begin
      $display("JOBS FAIL %0d errors in %0d cases", errors, case_count);
      $fatal(1);
    end
    $display("JOBS PASS %0d cases", case_count);
    $finish;
  end

  initial begin
    #20000000;
    $display("JOBS FAIL watchdog");
    $fatal(1);
  end

endmodule
