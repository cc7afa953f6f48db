// Sequencer with its jobs, the datapath and the stream units, driven with the
// bench scenarios of tests/cases and checked beat by beat
module sequencer_tb;
  import dalby_pkg::*;

  localparam int MAX_BEATS = 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;

  always #1 clk = ~clk;

  // scenario
  logic [264:0] channel_beats [MAX_BEATS];
  logic [268:0] chain_beats [MAX_BEATS];
  logic [268:0] expected_beats [MAX_BEATS];
  logic [31:0]  config_word [1];
  logic [31:0]  counts [8];
  int channel_count;
  int chain_count;
  int expected_count;
  int gap_percent;
  int ready_percent;
  int clear_enable;

  // configuration
  logic cfg_enable = 1'b0;
  logic cfg_first = 1'b0;
  logic cfg_last = 1'b0;

  // ports of the node
  logic [255:0] ch_tdata = '0;
  logic         ch_tvalid = 1'b0;
  logic         ch_tlast = 1'b0;
  logic [7:0]   ch_tuser = '0;
  logic         ch_tready;
  logic [255:0] cin_data = '0;
  logic         cin_valid = 1'b0;
  logic         cin_last = 1'b0;
  logic [7:0]   cin_tag = '0;
  logic [3:0]   cin_exp = '0;
  logic         cin_ready;
  logic [255:0] cout_data;
  logic         cout_valid;
  logic         cout_last;
  logic [7:0]   cout_tag;
  logic [3:0]   cout_exp;
  logic         cout_ready = 1'b0;

  // internal connections
  logic         ing_wr_req;
  logic         ing_wr_ram;
  logic [5:0]   ing_wr_addr;
  logic [255:0] ing_wr_data;
  logic         ing_wr_grant;
  logic         blk_avail;
  logic         blk_ram;
  logic [1:0]   blk_slot;
  logic [7:0]   blk_tag;
  logic         blk_release;
  logic         err_block;
  logic         ingest_idle;
  logic         cq_wr_req;
  logic [5:0]   cq_wr_addr;
  logic [255:0] cq_wr_data;
  logic         cq_wr_grant;
  logic         fac_avail;
  logic [2:0]   fac_slot;
  logic [7:0]   fac_tag;
  logic [3:0]   fac_exp;
  logic         fac_release;
  logic         err_chain;
  logic         chain_rx_idle;
  logic         tx_push;
  logic         tx_last;
  logic [255:0] tx_data;
  logic [2:0]   tx_space;
  logic [7:0]   tx_tag;
  logic [3:0]   tx_exp;
  logic         tx_sent;
  logic         chain_tx_idle;
  logic [31:0]  groups;
  logic [31:0]  dropped;
  logic [11:0]  last_sent;
  logic         err_tag;
  logic         sequencer_idle;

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

  logic         ing0_ce, wb0_ce, cq_ce, ing1_ce, wb1_ce, vs_ce;
  logic         ing0_we, wb0_we, cq_we, ing1_we, wb1_we, vs_we;
  logic [5:0]   ing0_addr, wb0_addr, cq_addr, ing1_addr, wb1_addr, vs_addr;
  logic [255:0] ing0_wdata, wb0_wdata, cq_wdata, ing1_wdata, wb1_wdata, vs_wdata;
  logic [255:0] ing0_rdata, wb0_rdata, cq_rdata, ing1_rdata, wb1_rdata, vs_rdata;

  ingest_buffer u_ingest (
    .clk(clk), .rst(rst), .rst_early(rst_early), .test_enable(1'b0),
    .ch_tdata(ch_tdata), .ch_tvalid(ch_tvalid), .ch_tlast(ch_tlast), .ch_tuser(ch_tuser), .ch_tready(ch_tready),
    .cfg_enable(cfg_enable),
    .ing_wr_req(ing_wr_req), .ing_wr_ram(ing_wr_ram), .ing_wr_addr(ing_wr_addr), .ing_wr_data(ing_wr_data),
    .ing_wr_grant(ing_wr_grant),
    .blk_avail(blk_avail), .blk_ram(blk_ram), .blk_slot(blk_slot), .blk_tag(blk_tag), .blk_release(blk_release),
    .err_block(err_block), .idle(ingest_idle)
  );

  chain_rx u_chain_rx (
    .clk(clk), .rst(rst), .rst_early(rst_early), .test_enable(1'b0),
    .cin_data(cin_data), .cin_valid(cin_valid), .cin_last(cin_last), .cin_tag(cin_tag), .cin_exp(cin_exp),
    .cin_ready(cin_ready),
    .cfg_enable(cfg_enable), .cfg_first(cfg_first),
    .cq_wr_req(cq_wr_req), .cq_wr_addr(cq_wr_addr), .cq_wr_data(cq_wr_data), .cq_wr_grant(cq_wr_grant),
    .fac_avail(fac_avail), .fac_slot(fac_slot), .fac_tag(fac_tag), .fac_exp(fac_exp), .fac_release(fac_release),
    .err_chain(err_chain), .idle(chain_rx_idle)
  );

  chain_tx u_chain_tx (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .push(tx_push), .push_data(tx_data), .push_last(tx_last), .push_tag(tx_tag), .push_exp(tx_exp),
    .space(tx_space),
    .cout_data(cout_data), .cout_valid(cout_valid), .cout_last(cout_last), .cout_tag(cout_tag),
    .cout_exp(cout_exp), .cout_ready(cout_ready),
    .msg_sent(tx_sent), .idle(chain_tx_idle)
  );

  sequencer u_sequencer (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .cfg_enable(cfg_enable), .cfg_first(cfg_first), .cfg_last(cfg_last),
    .blk_avail(blk_avail), .blk_ram(blk_ram), .blk_slot(blk_slot), .blk_tag(blk_tag), .blk_release(blk_release),
    .ingest_idle(ingest_idle), .err_block(err_block),
    .fac_avail(fac_avail), .fac_slot(fac_slot), .fac_tag(fac_tag), .fac_exp(fac_exp), .fac_release(fac_release),
    .chain_rx_idle(chain_rx_idle), .err_chain(err_chain),
    .tx_space(tx_space), .tx_tag(tx_tag), .tx_exp(tx_exp),
    .tx_sent(tx_sent), .tx_sent_tag(cout_tag), .tx_sent_exp(cout_exp),
    .groups(groups), .dropped(dropped), .last_sent(last_sent), .err_tag(err_tag), .idle(sequencer_idle),
    .uop(uop), .uop_valid(uop_valid), .rot_req(rot_req),
    .lane_result(lane_result), .lane_acc(lane_acc), .result_valid(result_valid), .result_tag(result_tag),
    .red_h0(red_h0), .red_h1(red_h1), .red_valid(red_valid), .red_tag(red_tag),
    .rot_resp(rot_resp), .rd_a_q(rd_a_q), .rd_b_q(rd_b_q)
  );

  datapath u_datapath (.*);

  sram_64x256 u_ing0 (.clk(clk), .ce(ing0_ce), .we(ing0_we), .addr(ing0_addr), .wdata(ing0_wdata), .rdata(ing0_rdata));
  sram_64x256 u_wb0 (.clk(clk), .ce(wb0_ce), .we(wb0_we), .addr(wb0_addr), .wdata(wb0_wdata), .rdata(wb0_rdata));
  sram_64x256 u_cq (.clk(clk), .ce(cq_ce), .we(cq_we), .addr(cq_addr), .wdata(cq_wdata), .rdata(cq_rdata));
  sram_64x256 u_ing1 (.clk(clk), .ce(ing1_ce), .we(ing1_we), .addr(ing1_addr), .wdata(ing1_wdata), .rdata(ing1_rdata));
  sram_64x256 u_wb1 (.clk(clk), .ce(wb1_ce), .we(wb1_we), .addr(wb1_addr), .wdata(wb1_wdata), .rdata(wb1_rdata));
  sram_64x256 u_vs (.clk(clk), .ce(vs_ce), .we(vs_we), .addr(vs_addr), .wdata(vs_wdata), .rdata(vs_rdata));

  //--------------------------------------------------------------------------
  // sources and sink

  int cycle = 0;
  int channel_index = 0;
  int chain_index = 0;
  int expected_index = 0;
  int errors = 0;
  logic [2:0] error_bits = '0;
  int last_channel_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // channel beats
  always @(posedge clk) begin
    if (rst) begin
      ch_tvalid <= 1'b0;
    end else if (!ch_tvalid || ch_tready) begin
      if (ch_tvalid) begin
        last_channel_cycle <= cycle;
      end
      if (channel_index + int'(ch_tvalid) < channel_count && $urandom_range(99) >= gap_percent) begin
        {ch_tuser, ch_tlast, ch_tdata} <= channel_beats[channel_index + int'(ch_tvalid)];
        ch_tvalid <= 1'b1;
      end else begin
        ch_tvalid <= 1'b0;
      end
      channel_index <= channel_index + int'(ch_tvalid);
    end
  end

  // Chain beats. With +late_chain each chain factor waits until its local
  // factor is complete, plus a random delay of up to one QR, so that merges
  // become ready in every phase of the next QR.
  int chain_end [256];
  int local_end [256];
  int late_chain;
  int chain_delay;
  int next_chain;
  logic chain_hold;

  assign next_chain = chain_index + int'(cin_valid);

  always_comb begin
    chain_hold = 1'b0;
    if (late_chain != 0 && next_chain < chain_count && (next_chain == 0 || chain_beats[next_chain - 1][256])) begin
      chain_hold = local_end[chain_beats[next_chain][268:261]] == 0
        || cycle < local_end[chain_beats[next_chain][268:261]] + chain_delay;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cin_valid <= 1'b0;
    end else if (!cin_valid || cin_ready) begin
      if (cin_valid && cin_last) begin
        chain_end[cin_tag] <= cycle;
        chain_delay <= $urandom_range(900);
      end
      if (next_chain < chain_count && !chain_hold && $urandom_range(99) >= gap_percent) begin
        {cin_tag, cin_exp, cin_last, cin_data} <= chain_beats[next_chain];
        cin_valid <= 1'b1;
      end else begin
        cin_valid <= 1'b0;
      end
      chain_index <= chain_index + int'(cin_valid);
    end
  end

  // sink
  always @(negedge clk) begin
    cout_ready <= !rst && $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst && cout_valid && cout_ready) begin
      if (expected_index >= expected_count) begin
        $display("%0d: unexpected beat tag %h", cycle, cout_tag);
        errors++;
      end else if ({cout_tag, cout_exp, cout_last, cout_data} !== expected_beats[expected_index]) begin
        $display("%0d: beat %0d got %h %h %b %h", cycle, expected_index, cout_tag, cout_exp, cout_last, cout_data);
        $display("%0d: beat %0d exp %h", cycle, expected_index, expected_beats[expected_index]);
        errors++;
      end
      expected_index <= expected_index + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      error_bits <= error_bits | {err_tag, err_chain, err_block};
    end
  end

  //--------------------------------------------------------------------------
  // merge figure: from the last beat of a chain factor whose local factor is
  // complete to the first beat of the merged factor

  int merge_longest = 0;
  int qr_yields = 0;
  int svd_yields = 0;

  always @(posedge clk) begin
    if (!rst && u_sequencer.running == u_sequencer.RUN_QR && u_sequencer.qr_yielded) begin
      qr_yields++;
    end
    if (!rst && u_sequencer.running == u_sequencer.RUN_SVD && u_sequencer.svd_yielded) begin
      svd_yields++;
    end
  end

  int merge_shortest = 1 << 30;
  logic first_beat_of_message = 1'b1;

  always @(posedge clk) begin
    if (u_sequencer.running == u_sequencer.RUN_QR && u_sequencer.qr_done) begin
      local_end[u_sequencer.local_tag[u_sequencer.qr_slot]] <= cycle;
    end
    if (!rst && cout_valid && cout_ready) begin
      first_beat_of_message <= cout_last;
      if (first_beat_of_message && !cfg_first && !cfg_last && chain_end[cout_tag] > local_end[cout_tag]
          && cycle - chain_end[cout_tag] > merge_longest) begin
        merge_longest = cycle - chain_end[cout_tag];
      end
      if (first_beat_of_message && !cfg_first && !cfg_last && chain_end[cout_tag] > local_end[cout_tag]
          && cycle - chain_end[cout_tag] < merge_shortest) begin
        merge_shortest = cycle - chain_end[cout_tag];
      end
    end
  end

  // closest rotation requests of two different jobs
  int job_request_gap = 1 << 30;
  int last_request_cycle = -1;
  logic [1:0] last_request_job = '0;

  always @(posedge clk) begin
    if (!rst && rot_req.valid) begin
      if (last_request_cycle >= 0 && rot_req.tag.job != last_request_job
          && cycle - last_request_cycle < job_request_gap) begin
        job_request_gap = cycle - last_request_cycle;
      end
      last_request_cycle <= cycle;
      last_request_job <= rot_req.tag.job;
    end
  end

  //--------------------------------------------------------------------------
  // run

  initial begin
    string folder;
    int idle_cycles;
    int file;

    for (int t = 0; t < 256; t++) begin
      chain_end[t] = 0;
      local_end[t] = 0;
    end
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "SEQUENCER FAIL no +case");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("clear_enable=%d", clear_enable)) begin
      clear_enable = 0;
    end
    if (!$value$plusargs("late_chain=%d", late_chain)) begin
      late_chain = 0;
    end
    chain_delay = $urandom_range(900);
    file = $fopen({folder, "/counts.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "SEQUENCER FAIL no scenario in %s", folder);
    end
    $fclose(file);
    $readmemh({folder, "/channel.hex"}, channel_beats);
    $readmemh({folder, "/chain.hex"}, chain_beats);
    $readmemh({folder, "/expected.hex"}, expected_beats);
    $readmemh({folder, "/config.hex"}, config_word);
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] != 32'd1) begin
      $fatal(1, "SEQUENCER FAIL only one-segment scenarios are supported");
    end
    channel_count = int'(counts[1]);
    chain_count = int'(counts[2]);
    expected_count = int'(counts[3]);

    // rst_early falls one edge ahead of rst
    repeat (9) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    cfg_first = config_word[0][1];
    cfg_last = config_word[0][2];
    cfg_enable = 1'b1;

    if (clear_enable != 0) begin
      while (channel_index < channel_count || chain_index < chain_count) begin
        @(negedge clk);
      end
      cfg_enable = 1'b0;
    end

    // wait for the last beat and a quiet node
    idle_cycles = 0;
    while (idle_cycles < 50) begin
      @(negedge clk);
      if (expected_index >= expected_count && sequencer_idle && ingest_idle && chain_rx_idle && chain_tx_idle
          && channel_index == channel_count && chain_index == chain_count) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end

    if (error_bits != counts[4][2:0]) begin
      $display("ERROR bits %b, expected %b", error_bits, counts[4][2:0]);
      errors++;
    end
    if (dropped != counts[5]) begin
      $display("DROPPED %0d, expected %0d", dropped, counts[5]);
      errors++;
    end
    if (groups != counts[6]) begin
      $display("GROUPS %0d, expected %0d", groups, counts[6]);
      errors++;
    end
    if (last_sent != counts[7][11:0]) begin
      $display("LAST_SENT %h, expected %h", last_sent, counts[7][11:0]);
      errors++;
    end
    if (merge_longest > 0) begin
      $display("FIGURE merge_cycles %0d", merge_longest);
      $display("shortest merge %0d cycles", merge_shortest);
    end
    $display("cycles %0d, yields: QR %0d, SVD %0d", cycle, qr_yields, svd_yields);
    if (job_request_gap != 1 << 30) begin
      $display("requests of two jobs at least %0d cycles apart", job_request_gap);
    end
    if (errors != 0) begin
      $display("SEQUENCER FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("SEQUENCER PASS %s", folder);
    $finish;
  end

  initial begin
    #4000000;
    $display("SEQUENCER FAIL watchdog: %0d of %0d beats out, %0d channel, %0d chain beats in",
      expected_index, expected_count, channel_index, chain_index);
    $fatal(1);
  end

endmodule
