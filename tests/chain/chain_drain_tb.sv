// Two chained nodes: drain order, and the hold behind a disabled downstream node
`timescale 1ns/1ps

module chain_drain_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00c;
  localparam logic [11:0] GROUPS = 12'h014;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam logic [11:0] BLOCKS_IN = 12'h020;
  localparam logic [11:0] FACTORS_IN = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4453_5644;
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FIRST = 32'h2;
  localparam logic [31:0] LAST = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] CORE_IDLE = 32'h2;

  localparam int OKAY = 0;

  localparam int BLOCK_BEATS = 16;
  localparam int FACTOR_BEATS = 8;
  localparam int RESULT_BEATS = 9;
  localparam int CHANNEL_WIDTH = 265;
  localparam int CHAIN_WIDTH = 269;

  // chain_sink pattern
  localparam int RANDOM = 1;

  localparam int NODE_A = 0;
  localparam int NODE_B = 1;

  // Node A waits this long with its message at cout, counted from the cycle in which cout_valid rose, which
  // is many times the QR of a block (about 1,100 cycles). A's stalled send job keeps the datapath, so the
  // QRs of its later blocks run only after the release.
  localparam int HOLD_CYCLES = 20000;

  logic clk = 1'b0;
  logic hclk_a = 1'b0;
  logic hclk_b = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn_a = 1'b0;
  logic hresetn_b = 1'b0;

  // node A channel and bus
  logic [CHANNEL_WIDTH-1:0] channel_a_word;
  logic         channel_a_valid;
  logic         channel_a_ready;
  logic         hsel_a;
  logic [11:0]  haddr_a;
  logic [1:0]   htrans_a;
  logic         hwrite_a;
  logic [2:0]   hsize_a;
  logic [31:0]  hwdata_a;
  logic         hready_a;
  logic         hreadyout_a;
  logic [31:0]  hrdata_a;
  logic         hresp_a;
  logic         irq_a;
  logic         cin_ready_a;
  logic [8:0]   scan_out_a;

  // chain link from A to B
  logic [255:0] link_data;
  logic         link_valid;
  logic         link_last;
  logic [7:0]   link_tag;
  logic [3:0]   link_exp;
  logic         link_ready;

  // node B channel, bus and output
  logic [CHANNEL_WIDTH-1:0] channel_b_word;
  logic         channel_b_valid;
  logic         channel_b_ready;
  logic         hsel_b;
  logic [11:0]  haddr_b;
  logic [1:0]   htrans_b;
  logic         hwrite_b;
  logic [2:0]   hsize_b;
  logic [31:0]  hwdata_b;
  logic         hready_b;
  logic         hreadyout_b;
  logic [31:0]  hrdata_b;
  logic         hresp_b;
  logic         irq_b;
  logic [8:0]   scan_out_b;
  logic [255:0] cout_data_b;
  logic         cout_valid_b;
  logic         cout_last_b;
  logic [7:0]   cout_tag_b;
  logic [3:0]   cout_exp_b;
  logic         cout_ready_b;

  logic checks_on = 1'b0;

  dalby_svd node_a (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk_a),
    .hresetn(hresetn_a),
    .ch_tdata(channel_a_word[255:0]),
    .ch_tvalid(channel_a_valid),
    .ch_tlast(channel_a_word[256]),
    .ch_tuser(channel_a_word[264:257]),
    .ch_tready(channel_a_ready),
    .cin_data('0),
    .cin_valid(1'b0),
    .cin_last(1'b0),
    .cin_tag('0),
    .cin_exp('0),
    .cin_ready(cin_ready_a),
    .cout_data(link_data),
    .cout_valid(link_valid),
    .cout_last(link_last),
    .cout_tag(link_tag),
    .cout_exp(link_exp),
    .cout_ready(link_ready),
    .hsel(hsel_a),
    .haddr(haddr_a),
    .htrans(htrans_a),
    .hwrite(hwrite_a),
    .hsize(hsize_a),
    .hwdata(hwdata_a),
    .hready(hready_a),
    .hreadyout(hreadyout_a),
    .hrdata(hrdata_a),
    .hresp(hresp_a),
    .irq(irq_a),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out_a)
  );

  dalby_svd node_b (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk_b),
    .hresetn(hresetn_b),
    .ch_tdata(channel_b_word[255:0]),
    .ch_tvalid(channel_b_valid),
    .ch_tlast(channel_b_word[256]),
    .ch_tuser(channel_b_word[264:257]),
    .ch_tready(channel_b_ready),
    .cin_data(link_data),
    .cin_valid(link_valid),
    .cin_last(link_last),
    .cin_tag(link_tag),
    .cin_exp(link_exp),
    .cin_ready(link_ready),
    .cout_data(cout_data_b),
    .cout_valid(cout_valid_b),
    .cout_last(cout_last_b),
    .cout_tag(cout_tag_b),
    .cout_exp(cout_exp_b),
    .cout_ready(cout_ready_b),
    .hsel(hsel_b),
    .haddr(haddr_b),
    .htrans(htrans_b),
    .hwrite(hwrite_b),
    .hsize(hsize_b),
    .hwdata(hwdata_b),
    .hready(hready_b),
    .hreadyout(hreadyout_b),
    .hrdata(hrdata_b),
    .hresp(hresp_b),
    .irq(irq_b),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out_b)
  );

  ahb_master bus_a (
    .hclk(hclk_a),
    .hresetn(hresetn_a),
    .hsel(hsel_a),
    .haddr(haddr_a),
    .htrans(htrans_a),
    .hwrite(hwrite_a),
    .hsize(hsize_a),
    .hwdata(hwdata_a),
    .hready(hready_a),
    .hreadyout(hreadyout_a),
    .hrdata(hrdata_a),
    .hresp(hresp_a)
  );

  ahb_master bus_b (
    .hclk(hclk_b),
    .hresetn(hresetn_b),
    .hsel(hsel_b),
    .haddr(haddr_b),
    .htrans(htrans_b),
    .hwrite(hwrite_b),
    .hsize(hsize_b),
    .hwdata(hwdata_b),
    .hready(hready_b),
    .hreadyout(hreadyout_b),
    .hrdata(hrdata_b),
    .hresp(hresp_b)
  );

  stream_source #(.WIDTH(CHANNEL_WIDTH)) channel_a (
    .clk(clk),
    .valid(channel_a_valid),
    .word(channel_a_word),
    .ready(channel_a_ready)
  );

  stream_source #(.WIDTH(CHANNEL_WIDTH)) channel_b (
    .clk(clk),
    .valid(channel_b_valid),
    .word(channel_b_word),
    .ready(channel_b_ready)
  );

  chain_sink sink (
    .clk(clk),
    .checks_on(checks_on),
    .cout_valid(cout_valid_b),
    .cout_data(cout_data_b),
    .cout_last(cout_last_b),
    .cout_tag(cout_tag_b),
    .cout_exp(cout_exp_b),
    .cout_ready(cout_ready_b)
  );

  // ------------------------------------------------------------------
  // run settings and common tasks

  int unsigned seed;
  string break_mode;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  logic [31:0] random_state;

  function automatic void fail(input string message);
    failures++;
    $error("chain_drain_tb: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $fatal(1, "chain_drain_tb: watchdog, no verdict after %0d clk cycles", watchdog_cycles);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic string node_name(input int node);
    return node == NODE_A ? "A" : "B";
  endfunction

  // ------------------------------------------------------------------
  // vectors

  localparam int MAX_WORDS = 1024;

  logic [CHANNEL_WIDTH-1:0] first_channel [0:MAX_WORDS-1];
  logic [CHAIN_WIDTH-1:0] first_expected [0:MAX_WORDS-1];
  logic [CHANNEL_WIDTH-1:0] last_channel [0:MAX_WORDS-1];
  logic [CHAIN_WIDTH-1:0] last_expected [0:MAX_WORDS-1];
  logic [31:0] plan [0:5];

  int traffic_groups;
  int hold_groups;
  int hold_last_blocks;
  int model_results;
  int model_dropped;
  logic [31:0] model_errors;

  task automatic load_vectors(input string folder);
    for (int i = 0; i < MAX_WORDS; i++) begin
      first_channel[i] = 'x;
      first_expected[i] = 'x;
      last_channel[i] = 'x;
      last_expected[i] = 'x;
    end
    plan[0] = 'x;
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/first_channel.hex"}, first_channel);
    $readmemh({folder, "/first_expected.hex"}, first_expected);
    $readmemh({folder, "/last_channel.hex"}, last_channel);
    $readmemh({folder, "/last_expected.hex"}, last_expected);
    if ($isunknown({plan[0], plan[1], plan[2], plan[3], plan[4], plan[5]})) begin
      $fatal(1, "chain_drain_tb: no plan in %s", folder);
    end
    traffic_groups = plan[0];
    hold_groups = plan[1];
    hold_last_blocks = plan[2];
    model_results = plan[3];
    model_dropped = plan[4];
    model_errors = plan[5];
    if ($isunknown(first_channel[BLOCK_BEATS * (traffic_groups + hold_groups) - 1])
        || $isunknown(first_expected[FACTOR_BEATS * (traffic_groups + hold_groups) - 1])
        || $isunknown(last_channel[BLOCK_BEATS * (traffic_groups + hold_last_blocks) - 1])
        || $isunknown(last_expected[RESULT_BEATS * model_results - 1])) begin
      $fatal(1, "chain_drain_tb: the vectors in %s are shorter than the plan", folder);
    end
    $display("vectors: %0d traffic groups, %0d hold groups with %0d blocks at B, model %0d results, %0d dropped",
             traffic_groups, hold_groups, hold_last_blocks, model_results, model_dropped);
  endtask

  task automatic send_block(input int node, input int index);
    for (int i = 0; i < BLOCK_BEATS; i++) begin
      if (node == NODE_A) begin
        channel_a.push(first_channel[BLOCK_BEATS * index + i]);
      end else begin
        channel_b.push(last_channel[BLOCK_BEATS * index + i]);
      end
    end
  endtask

  task automatic wait_channels_empty(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (channel_a.queued() > 0 || channel_b.queued() > 0) begin
      if (cycle > deadline) begin
        fail($sformatf("channel beats not taken after %0d cycles: %0d at A, %0d at B", limit, channel_a.queued(),
                       channel_b.queued()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // monitors

  // last beats seen at each port, as the counters should count them
  logic [31:0] blocks_seen [2] = '{0, 0};
  logic [31:0] factors_seen [2] = '{0, 0};
  logic [31:0] sent_seen [2] = '{0, 0};

  always @(posedge clk) begin
    if (checks_on) begin
      if (channel_a_valid && channel_a_ready && channel_a_word[256]) begin
        blocks_seen[NODE_A]++;
      end
      if (channel_b_valid && channel_b_ready && channel_b_word[256]) begin
        blocks_seen[NODE_B]++;
      end
      if (cin_ready_a !== 1'b0) begin
        fail("cin_ready of the first node is not 0");
      end
    end
  end

  function automatic string beat_text(input logic [CHAIN_WIDTH-1:0] beat);
    return $sformatf("tag 0x%02h exp %0d last %0d row %064h", beat[268:261], beat[260:257], beat[256],
                     beat[255:0]);
  endfunction

  // Link from A to B: the output rules of A, and every factor against the model in order.
  int link_beats = 0;
  logic link_was_valid = 1'b0;
  logic link_was_ready = 1'b0;
  logic [CHAIN_WIDTH-1:0] link_was_beat;
  longint link_valid_since = -1;
  int link_ready_cycles = 0;

  always @(posedge clk) begin
    logic [CHAIN_WIDTH-1:0] beat;
    beat = {link_tag, link_exp, link_last, link_data};
    if (checks_on) begin
      if ($isunknown({link_valid, link_ready})) begin
        fail("cout_valid of A or cin_ready of B is unknown");
      end
      if (link_was_valid && link_was_ready && link_valid) begin
        fail("cout_valid of A stayed high after a transfer");
      end
      if (link_was_valid && !link_was_ready && (!link_valid || beat !== link_was_beat)) begin
        fail("A withdrew or changed a waiting beat");
      end
      if (link_valid === 1'b1 && !link_was_valid) begin
        link_valid_since = cycle;
      end
      if (link_ready === 1'b1) begin
        link_ready_cycles++;
      end
      if (link_valid === 1'b1 && link_ready === 1'b1) begin
        if (link_beats >= FACTOR_BEATS * (traffic_groups + hold_groups)) begin
          fail($sformatf("A sent a factor beat beyond the model's: %s", beat_text(beat)));
        end else if (beat !== first_expected[link_beats]) begin
          fail($sformatf("link beat %0d differs: seen %s, expected %s", link_beats, beat_text(beat),
                         beat_text(first_expected[link_beats])));
        end
        link_beats++;
        if (link_last) begin
          sent_seen[NODE_A]++;
          factors_seen[NODE_B]++;
        end
      end
    end
    link_was_valid = checks_on && link_valid === 1'b1;
    link_was_ready = link_ready === 1'b1;
    link_was_beat = beat;
  end

  // B's results, looked up by tag; chain_sink checks the output rules.
  int result_beat = 0;
  int result_index = -1;
  int results_seen = 0;
  bit result_taken [256];

  function automatic int find_result(input logic [7:0] tag);
    for (int i = 0; i < model_results; i++) begin
      if (last_expected[RESULT_BEATS * i][268:261] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [CHAIN_WIDTH-1:0] beat;
    logic [CHAIN_WIDTH-1:0] wanted;
    beat = {cout_tag_b, cout_exp_b, cout_last_b, cout_data_b};
    if (checks_on && cout_valid_b === 1'b1 && cout_ready_b) begin
      if (result_beat == 0) begin
        result_index = find_result(cout_tag_b);
        if (result_index < 0 || result_taken[cout_tag_b]) begin
          fail($sformatf("B sent a result the model does not send, or twice: %s", beat_text(beat)));
        end else begin
          result_taken[cout_tag_b] = 1'b1;
        end
      end
      if (result_index >= 0) begin
        wanted = last_expected[RESULT_BEATS * result_index + result_beat];
        if (beat !== wanted) begin
          fail($sformatf("result beat %0d differs: seen %s, expected %s", result_beat, beat_text(beat),
                         beat_text(wanted)));
        end
      end
      result_beat++;
      if (cout_last_b) begin
        if (result_beat != RESULT_BEATS) begin
          fail($sformatf("B sent a result of %0d beats", result_beat));
        end
        results_seen++;
        sent_seen[NODE_B]++;
        result_beat = 0;
      end
    end
  end

  task automatic wait_results(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (results_seen < count) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d of %0d results out after %0d cycles", results_seen, count, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // register access

  logic [31:0] role [2];

  task automatic transfer(input int node, input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] value, output int response);
    int waits;
    if (node == NODE_A) begin
      bus_a.transfer(write, address, 3'd2, data, value, response, waits);
    end else begin
      bus_b.transfer(write, address, 3'd2, data, value, response, waits);
    end
  endtask

  task automatic write_expect(input int node, input logic [11:0] address, input logic [31:0] data,
                              input int response);
    logic [31:0] unused;
    int seen;
    transfer(node, 1'b1, address, data, unused, seen);
    if (seen != response) begin
      fail($sformatf("write of 0x%08h to 0x%03h of %s ended with response %0d, not %0d", data, address,
                     node_name(node), seen, response));
    end
  endtask

  task automatic read_value(input int node, input logic [11:0] address, output logic [31:0] value);
    int response;
    transfer(node, 1'b0, address, 32'h0, value, response);
    if (response != OKAY) begin
      fail($sformatf("read of 0x%03h of %s ended with response %0d", address, node_name(node), response));
    end
  endtask

  task automatic read_expect(input int node, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    read_value(node, address, value);
    if (value !== data) begin
      fail($sformatf("read of 0x%03h of %s gave 0x%08h, not 0x%08h", address, node_name(node), value, data));
    end
  endtask

  task automatic enable_node(input int node);
    write_expect(node, CTRL, role[node] | ENABLE, OKAY);
    read_expect(node, CTRL, role[node] | ENABLE);
  endtask

  // Clearing ENABLE starts the hold-off, so the STATUS read right behind the write must show CORE_IDLE 0.
  task automatic clear_enable(input int node);
    logic [31:0] status;
    write_expect(node, CTRL, role[node], OKAY);
    read_value(node, STATUS, status);
    if (status[1]) begin
      fail($sformatf("%s read CORE_IDLE 1 inside the hold-off", node_name(node)));
    end
  endtask

  task automatic wait_idle(input int node, input int limit, output longint waited);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_value(node, STATUS, status);
      if ((status & (CORE_RESET | CORE_IDLE)) == CORE_IDLE) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s not idle %0d cycles on, STATUS 0x%08h", node_name(node), limit, status));
        break;
      end
      wait_cycles(20);
    end
    waited = cycle - start;
  endtask

  // ------------------------------------------------------------------
  // accounting

  typedef struct packed {
    logic [31:0] blocks;
    logic [31:0] factors;
    logic [31:0] groups;
    logic [31:0] dropped;
  } counts_t;

  counts_t base [2];
  counts_t seen_base [2];
  int drained_points = 0;

  task automatic read_counts(input int node, output counts_t counts);
    read_value(node, BLOCKS_IN, counts.blocks);
    read_value(node, FACTORS_IN, counts.factors);
    read_value(node, GROUPS, counts.groups);
    read_value(node, DROPPED, counts.dropped);
  endtask

  function automatic counts_t increases(input counts_t now, input counts_t earlier);
    counts_t difference;
    difference.blocks = now.blocks - earlier.blocks;
    difference.factors = now.factors - earlier.factors;
    difference.groups = now.groups - earlier.groups;
    difference.dropped = now.dropped - earlier.dropped;
    return difference;
  endfunction

  function automatic counts_t seen_counts(input int node);
    counts_t counts;
    counts.blocks = blocks_seen[node];
    counts.factors = factors_seen[node];
    counts.groups = sent_seen[node];
    counts.dropped = '0;
    return counts;
  endfunction

  // What the identity leaves over: dB - dG - dD at the first node, dB + dF - 2 dG - dD at the last.
  function automatic logic [31:0] residue(input int node, input counts_t delta);
    if (node == NODE_A) begin
      return delta.blocks - delta.groups - delta.dropped;
    end
    return delta.blocks + delta.factors - delta.groups - delta.groups - delta.dropped;
  endfunction

  // The node has cleared ENABLE and read CORE_IDLE 1. The increases since its last drained point must obey
  // the identity and agree with the last beats that the bench saw at its ports.
  task automatic drained_point(input int node, input string when, input int dropped_expected,
                               output counts_t delta);
    counts_t now;
    counts_t seen_delta;
    logic [31:0] wanted;
    read_counts(node, now);
    delta = increases(now, base[node]);
    seen_delta = increases(seen_counts(node), seen_base[node]);
    $display("%s drained %s: BLOCKS_IN +%0d, FACTORS_IN +%0d, GROUPS +%0d, DROPPED +%0d", node_name(node), when,
             delta.blocks, delta.factors, delta.groups, delta.dropped);
    wanted = break_mode == "identity" ? 32'd1 : 32'd0;
    if (residue(node, delta) != wanted) begin
      fail($sformatf("%s drained %s: the identity leaves %0d over, not %0d", node_name(node), when,
                     $signed(residue(node, delta)), wanted));
    end
    if (node == NODE_A && delta.factors != 0) begin
      fail($sformatf("FACTORS_IN of the first node moved by %0d", delta.factors));
    end
    if (delta.blocks != seen_delta.blocks || delta.factors != seen_delta.factors
        || delta.groups != seen_delta.groups) begin
      fail($sformatf("%s drained %s: the bench saw %0d blocks, %0d factors and %0d messages", node_name(node),
                     when, seen_delta.blocks, seen_delta.factors, seen_delta.groups));
    end
    if (delta.dropped != dropped_expected) begin
      fail($sformatf("%s drained %s: DROPPED +%0d, the model drops %0d", node_name(node), when, delta.dropped,
                     dropped_expected));
    end
    base[node] = now;
    seen_base[node] = seen_counts(node);
    drained_points++;
  endtask

  // ------------------------------------------------------------------
  // clocks and start-up

  real hclk_b_period_ns;

  task automatic start_clocks();
    real offset_a;
    real offset_b;
    offset_a = 2.5 * (next_random() % 1000) / 1000.0;
    offset_b = 2.5 * (next_random() % 1000) / 1000.0;
    fork
      forever begin
        #0.5;
        clk = !clk;
      end
      begin
        #(offset_a);
        forever begin
          #1.25;
          hclk_a = !hclk_a;
        end
      end
      begin
        #(offset_b);
        forever begin
          #(hclk_b_period_ns / 2.0);
          hclk_b = !hclk_b;
        end
      end
    join_none
  endtask

  task automatic power_up();
    counts_t counts;
    wait_cycles(20);
    rst_n = 1'b1;
    fork
      begin
        @(negedge hclk_a);
        hresetn_a = 1'b1;
        bus_a.checks_on = 1'b1;
      end
      begin
        @(negedge hclk_b);
        hresetn_b = 1'b1;
        bus_b.checks_on = 1'b1;
      end
    join
    wait_cycles(10);
    checks_on = 1'b1;
    for (int node = NODE_A; node <= NODE_B; node++) begin
      longint waited;
      wait_idle(node, 2000, waited);
      read_expect(node, ID, ID_VALUE);

      // the core reset has cleared the counters, which are the first base
      read_counts(node, counts);
      if (counts != '0) begin
        fail($sformatf("%s counters after reset: 0x%032h", node_name(node), counts));
      end
      base[node] = counts;
      seen_base[node] = seen_counts(node);
    end
  endtask

  // ------------------------------------------------------------------
  // traffic, then a drain from the first node to the last

  longint drain_a_cycles;
  longint drain_b_cycles;

  task automatic run_traffic();
    counts_t delta;
    int delay;
    sink.set_mode(RANDOM, 60);
    channel_a.set_gaps(20);
    channel_b.set_gaps(20);
    for (int i = 0; i < traffic_groups; i++) begin
      send_block(NODE_A, i);
      send_block(NODE_B, i);
    end
    wait_channels_empty(20000);

    // ENABLE of A falls while its jobs still run
    delay = random_range(0, 3000);
    wait_cycles(delay);
    $display("traffic: every block in, A's ENABLE cleared %0d cycles later", delay);
    clear_enable(NODE_A);
    wait_idle(NODE_A, 20000, drain_a_cycles);
    drained_point(NODE_A, "after the traffic", 0, delta);
    if (delta.groups != traffic_groups) begin
      fail($sformatf("A sent %0d of %0d groups before its drained point", delta.groups, traffic_groups));
    end

    clear_enable(NODE_B);
    wait_idle(NODE_B, 60000, drain_b_cycles);
    drained_point(NODE_B, "after the traffic", 0, delta);
    if (delta.groups != traffic_groups || results_seen != traffic_groups) begin
      fail($sformatf("B sent %0d results and the sink saw %0d, of %0d groups", delta.groups, results_seen,
                     traffic_groups));
    end
    $display("drain in order: A idle %0d cycles after its ENABLE fell, then B %0d cycles after its own",
             drain_a_cycles, drain_b_cycles);
  endtask

  // ------------------------------------------------------------------
  // B disabled first while A has groups to send

  task automatic run_hold();
    counts_t delta;
    counts_t before_a;
    counts_t before_b;
    counts_t after_a;
    counts_t after_b;
    logic [31:0] status;
    longint hold_start;
    longint hold_end;
    longint waiting_since;
    longint released;
    longint drained;
    longint hold_length;
    int reads;
    int idle_reads;
    int ready_cycles;
    bit reached;
    bit expect_reached;
    int first_hold;

    first_hold = traffic_groups;
    enable_node(NODE_A);
    enable_node(NODE_B);
    for (int i = first_hold; i < first_hold + hold_groups; i++) begin
      send_block(NODE_A, i);
    end
    clear_enable(NODE_B);
    wait_idle(NODE_B, 5000, drained);
    drained_point(NODE_B, "before A's groups", 0, delta);
    if (delta != '0) begin
      fail("B took input after its ENABLE fell");
    end
    ready_cycles = link_ready_cycles;

    wait_channels_empty(5000);
    clear_enable(NODE_A);
    read_counts(NODE_A, before_a);
    read_counts(NODE_B, before_b);

    // the first factor reaches cout, and B holds it there
    hold_start = cycle;
    while (link_valid_since < hold_start) begin
      if (cycle > hold_start + 10000) begin
        fail("no factor came to A's cout");
        break;
      end
      @(posedge clk);
    end
    waiting_since = link_valid_since;
    hold_end = waiting_since + HOLD_CYCLES;
    reads = 0;
    idle_reads = 0;
    while (cycle < hold_end) begin
      read_value(NODE_A, STATUS, status);
      reads++;
      if (status[1]) begin
        idle_reads++;
      end
      wait_cycles(50);
    end
    hold_length = cycle - waiting_since;
    reached = idle_reads > 0;

    expect_reached = break_mode == "hold";
    if (reached != expect_reached) begin
      fail($sformatf("A %s its drained point in %0d cycles with B's ENABLE at 0 (%0d STATUS reads)",
                     reached ? "reached" : "did not reach", HOLD_CYCLES, reads));
    end
    if (!expect_reached) begin
      if (!(link_valid === 1'b1) || link_valid_since != waiting_since || link_tag != first_expected[FACTOR_BEATS
          * first_hold][268:261] || link_beats != FACTOR_BEATS * first_hold) begin
        fail($sformatf("A's first hold factor does not wait at cout: valid %b since %0d, tag 0x%02h, %0d beats sent",
                       link_valid, link_valid_since, link_tag, link_beats));
      end
      if (link_ready_cycles != ready_cycles) begin
        fail($sformatf("cin_ready of B rose in %0d cycles after its drained point", link_ready_cycles - ready_cycles));
      end
      read_counts(NODE_A, after_a);
      read_counts(NODE_B, after_b);
      if (after_a != before_a || after_b != before_b) begin
        fail("a counter moved during the hold");
      end
    end
    $display("hold: A's ENABLE at 0, tag 0x%02h waiting at cout from cycle %0d, CORE_IDLE 1 in %0d of %0d reads over %0d cycles",
             link_tag, waiting_since, idle_reads, reads, hold_length);

    // B enabled again takes the factors, and A drains
    released = cycle;
    enable_node(NODE_B);
    wait_idle(NODE_A, 20000, drained);
    $display("release: A idle %0d cycles after B's ENABLE rose", cycle - released);
    drained_point(NODE_A, "after the hold", 0, delta);
    if (delta.groups != hold_groups) begin
      fail($sformatf("A sent %0d of %0d hold groups", delta.groups, hold_groups));
    end

    // B's blocks for all but the last hold group; that factor has no partner and is dropped
    for (int i = first_hold; i < first_hold + hold_last_blocks; i++) begin
      send_block(NODE_B, i);
    end
    wait_channels_empty(5000);
    wait_results(traffic_groups + hold_last_blocks, 40000);
    clear_enable(NODE_B);
    wait_idle(NODE_B, 20000, drained);
    drained_point(NODE_B, "after the hold", hold_groups - hold_last_blocks, delta);
  endtask

  // ------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    string folder;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    break_mode = "";
    if ($test$plusargs("break_check")) begin
      break_mode = "hold";
      void'($value$plusargs("break_check=%s", break_mode));
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    random_state = seed * 32'h2c1b_3c6d + 32'h297a_2d39;
    if (random_state == 0) begin
      random_state = 1;
    end
    // B's bus clock runs slightly slow, so its phase to clk walks through the run
    hclk_b_period_ns = 2.5 * 1.0029;
    channel_a.seed(seed + 11);
    channel_b.seed(seed + 13);
    sink.seed(seed + 37);
    load_vectors(folder);
    $display("chain_drain_tb: seed %0d%s", seed, break_mode == "" ? "" : {", break_check=", break_mode});
    role[NODE_A] = FIRST;
    role[NODE_B] = LAST;

    start_clocks();
    power_up();
    enable_node(NODE_A);
    enable_node(NODE_B);
    run_traffic();
    run_hold();

    if (results_seen != model_results || link_beats != FACTOR_BEATS * (traffic_groups + hold_groups)) begin
      fail($sformatf("%0d results and %0d link beats, the model has %0d and %0d", results_seen, link_beats,
                     model_results, FACTOR_BEATS * (traffic_groups + hold_groups)));
    end
    if (base[NODE_B].dropped != model_dropped) begin
      fail($sformatf("DROPPED of B is %0d, the model drops %0d", base[NODE_B].dropped, model_dropped));
    end
    read_value(NODE_A, ERROR, value);
    if (value != 0) begin
      fail($sformatf("ERROR of A is 0x%0h", value));
    end
    read_value(NODE_B, ERROR, value);
    if (value != model_errors) begin
      fail($sformatf("ERROR of B is 0x%0h, the model sets 0x%0h", value, model_errors));
    end
    if (bus_a.failed || bus_b.failed || sink.failed) begin
      fail("a bus or output protocol check failed");
    end

    $display("chain_drain_tb: %0d drained points, %0d factors over the link, %0d results, %0d cycles", drained_points,
             link_beats / FACTOR_BEATS, results_seen, cycle);
    if (failures != 0) begin
      $fatal(1, "chain_drain_tb: FAIL (%0d)", failures);
    end
    $display("chain_drain_tb: PASS");
    $finish;
  end

endmodule
