// Self-checking top-level testbench of dalby_svd
`timescale 1ns/1ps

module dalby_svd_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] GROUPS = 12'h014;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam logic [11:0] LAST_SENT = 12'h01c;
  localparam logic [11:0] BLOCKS_IN = 12'h020;
  localparam logic [11:0] FACTORS_IN = 12'h024;
  localparam logic [11:0] FIRST_UNMAPPED = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4453_5644;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FIRST = 32'h2;
  localparam logic [31:0] LAST = 32'h4;

  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] CORE_IDLE = 32'h2;

  localparam logic [2:0] BLOCK_LENGTH = 3'b001;
  localparam logic [2:0] CHAIN_LENGTH = 3'b010;
  localparam logic [2:0] TAG_MISMATCH = 3'b100;

  localparam int OKAY = 0;
  localparam int ERROR_RESPONSE = 1;
  localparam int ABANDONED = 2;

  // what first_access puts in the first hclk cycle after a reset
  localparam int BUS_REGISTER_FIRST = 0;
  localparam int CORE_REGISTER_FIRST = 1;
  localparam int COUNTERS_FIRST = 2;

  localparam int BLOCK_BEATS = 16;
  localparam int FACTOR_BEATS = 8;

  // beat words: channel {tag, last, row}, chain and output {tag, exp, last, row}
  localparam int CHANNEL_WIDTH = 265;
  localparam int CHAIN_WIDTH = 269;

  // cout_ready patterns of chain_sink
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int MIXED = 4;

  // ports
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic [255:0] ch_tdata;
  logic         ch_tvalid;
  logic         ch_tlast;
  logic [7:0]   ch_tuser;
  logic         ch_tready;
  logic [255:0] cin_data;
  logic         cin_valid;
  logic         cin_last;
  logic [7:0]   cin_tag;
  logic [3:0]   cin_exp;
  logic         cin_ready;
  logic [255:0] cout_data;
  logic         cout_valid;
  logic         cout_last;
  logic [7:0]   cout_tag;
  logic [3:0]   cout_exp;
  logic         cout_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic [CHANNEL_WIDTH-1:0] channel_word;
  logic [CHAIN_WIDTH-1:0] chain_word;
  logic output_checks_on;

  assign ch_tdata = channel_word[255:0];
  assign ch_tlast = channel_word[256];
  assign ch_tuser = channel_word[264:257];
  assign cin_data = chain_word[255:0];
  assign cin_last = chain_word[256];
  assign cin_exp = chain_word[260:257];
  assign cin_tag = chain_word[268:261];

  dalby_svd dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch_tdata(ch_tdata),
    .ch_tvalid(ch_tvalid),
    .ch_tlast(ch_tlast),
    .ch_tuser(ch_tuser),
    .ch_tready(ch_tready),
    .cin_data(cin_data),
    .cin_valid(cin_valid),
    .cin_last(cin_last),
    .cin_tag(cin_tag),
    .cin_exp(cin_exp),
    .cin_ready(cin_ready),
    .cout_data(cout_data),
    .cout_valid(cout_valid),
    .cout_last(cout_last),
    .cout_tag(cout_tag),
    .cout_exp(cout_exp),
    .cout_ready(cout_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ahb_master bus (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  stream_source #(.WIDTH(CHANNEL_WIDTH)) channel (
    .clk(clk),
    .valid(ch_tvalid),
    .word(channel_word),
    .ready(ch_tready)
  );

  stream_source #(.WIDTH(CHAIN_WIDTH)) chain (
    .clk(clk),
    .valid(cin_valid),
    .word(chain_word),
    .ready(cin_ready)
  );

  // a reset may withdraw a waiting beat
  chain_sink sink (
    .clk(clk),
    .checks_on(output_checks_on && rst_n),
    .cout_valid(cout_valid),
    .cout_data(cout_data),
    .cout_last(cout_last),
    .cout_tag(cout_tag),
    .cout_exp(cout_exp),
    .cout_ready(cout_ready)
  );

  // ------------------------------------------------------------------
  // run settings and common tasks

  string test_name;
  int unsigned seed;
  real clk_period_ns;
  real hclk_period_ns;
  real hclk_offset_ns;
  longint cycle;
  longint watchdog_cycles;
  logic [31:0] random_state;

  bit failed;

  // The run ends at the end of this time step; no verdict of a pass may follow.
  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
    failed = 1'b1;
    $finish;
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
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // scenario vectors

  localparam int MAX_WORDS = 4096;
  localparam int SCENARIOS = 3;
  localparam int MAX_SEGMENTS = 8;

  logic [CHANNEL_WIDTH-1:0] channel_file [0:MAX_WORDS-1];
  logic [CHAIN_WIDTH-1:0] chain_file [0:MAX_WORDS-1];
  logic [CHAIN_WIDTH-1:0] expected_file [0:MAX_WORDS-1];
  logic [31:0] counts_file [0:7 * MAX_SEGMENTS];
  logic [31:0] config_file [0:0];

  // Every scenario's beats, one after the other. Messages are found by their last bits.
  logic [CHANNEL_WIDTH-1:0] channel_beats [$];
  logic [CHAIN_WIDTH-1:0] chain_beats [$];
  logic [CHAIN_WIDTH-1:0] expected_beats [$];
  int block_start [SCENARIOS][$];
  int block_length [SCENARIOS][$];
  int block_segment [SCENARIOS][$];
  int chain_start [SCENARIOS][$];
  int chain_length [SCENARIOS][$];
  int chain_segment [SCENARIOS][$];
  int result_start [SCENARIOS][$];
  int result_length [SCENARIOS][$];
  string scenario_name [SCENARIOS];
  bit scenario_first [SCENARIOS];
  bit scenario_last [SCENARIOS];
  int segments [SCENARIOS];
  // what the model has at the end of each segment
  logic [2:0] model_errors [SCENARIOS][MAX_SEGMENTS];
  int model_dropped [SCENARIOS][MAX_SEGMENTS];
  int model_groups [SCENARIOS][MAX_SEGMENTS];
  logic [11:0] model_last_sent [SCENARIOS][MAX_SEGMENTS];

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_scenario(input int id, input string name);
    int channel_count [MAX_SEGMENTS];
    int chain_count [MAX_SEGMENTS];
    int expected_count [MAX_SEGMENTS];
    int total;
    int offset;
    int start;
    int segment;
    int segment_end;
    logic [31:0] control;

    scenario_name[id] = name;
    for (int i = 0; i <= 7 * MAX_SEGMENTS; i++) begin
      counts_file[i] = '1;
    end
    config_file[0] = '1;
    $readmemh(case_file(name, "counts.hex"), counts_file);
    $readmemh(case_file(name, "config.hex"), config_file);
    control = config_file[0];
    if (control === '1 || counts_file[0] < 1 || counts_file[0] > MAX_SEGMENTS || $isunknown({control, counts_file[0]})) begin
      fail($sformatf("cannot read the counts and configuration of %s", name));
    end
    if (control[0] !== 1'b1 || control[31:3] != 0) begin
      fail($sformatf("%s configures CTRL with 0x%08h", name, control));
    end
    scenario_first[id] = control[1];
    scenario_last[id] = control[2];
    segments[id] = counts_file[0];
    for (int s = 0; s < segments[id]; s++) begin
      for (int w = 1; w <= 7; w++) begin
        if (counts_file[7 * s + w] === '1 || $isunknown(counts_file[7 * s + w])) begin
          fail($sformatf("%s lacks the counts of segment %0d", name, s));
        end
      end
      channel_count[s] = counts_file[7 * s + 1];
      chain_count[s] = counts_file[7 * s + 2];
      expected_count[s] = counts_file[7 * s + 3];
      model_errors[id][s] = counts_file[7 * s + 4][2:0];
      model_dropped[id][s] = counts_file[7 * s + 5];
      model_groups[id][s] = counts_file[7 * s + 6];
      model_last_sent[id][s] = counts_file[7 * s + 7][11:0];
    end

    // channel
    total = 0;
    for (int s = 0; s < segments[id]; s++) begin
      total += channel_count[s];
    end
    if (total > MAX_WORDS) begin
      fail($sformatf("%s has more channel beats than the bench holds", name));
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      channel_file[i] = '1;
    end
    $readmemh(case_file(name, "channel.hex"), channel_file);
    offset = channel_beats.size();
    start = offset;
    segment = 0;
    segment_end = channel_count[0];
    for (int i = 0; i < total; i++) begin
      if (channel_file[i] === '1 || $isunknown(channel_file[i])) begin
        fail($sformatf("%s channel beat %0d is missing", name, i));
      end
      while (i >= segment_end) begin
        segment++;
        segment_end += channel_count[segment];
      end
      channel_beats.push_back(channel_file[i]);
      if (offset + i == start) begin
        block_segment[id].push_back(segment);
      end
      if (channel_file[i][256]) begin
        block_start[id].push_back(start);
        block_length[id].push_back(offset + i + 1 - start);
        start = offset + i + 1;
      end
    end
    if (channel_file[total] !== '1 || start != channel_beats.size()) begin
      fail($sformatf("%s channel beats do not match their count", name));
    end

    // chain
    total = 0;
    for (int s = 0; s < segments[id]; s++) begin
      total += chain_count[s];
    end
    if (total > MAX_WORDS) begin
      fail($sformatf("%s has more chain beats than the bench holds", name));
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      chain_file[i] = '1;
    end
    $readmemh(case_file(name, "chain.hex"), chain_file);
    offset = chain_beats.size();
    start = offset;
    segment = 0;
    segment_end = chain_count[0];
    for (int i = 0; i < total; i++) begin
      if (chain_file[i] === '1 || $isunknown(chain_file[i])) begin
        fail($sformatf("%s chain beat %0d is missing", name, i));
      end
      while (i >= segment_end) begin
        segment++;
        segment_end += chain_count[segment];
      end
      chain_beats.push_back(chain_file[i]);
      if (offset + i == start) begin
        chain_segment[id].push_back(segment);
      end
      if (chain_file[i][256]) begin
        chain_start[id].push_back(start);
        chain_length[id].push_back(offset + i + 1 - start);
        start = offset + i + 1;
      end
    end
    if (chain_file[total] !== '1 || start != chain_beats.size()) begin
      fail($sformatf("%s chain beats do not match their count", name));
    end

    // expected output
    total = 0;
    for (int s = 0; s < segments[id]; s++) begin
      total += expected_count[s];
    end
    if (total > MAX_WORDS) begin
      fail($sformatf("%s has more expected beats than the bench holds", name));
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected_file[i] = '1;
    end
    $readmemh(case_file(name, "expected.hex"), expected_file);
    offset = expected_beats.size();
    start = offset;
    for (int i = 0; i < total; i++) begin
      if (expected_file[i] === '1 || $isunknown(expected_file[i])) begin
        fail($sformatf("%s expected beat %0d is missing", name, i));
      end
      expected_beats.push_back(expected_file[i]);
      if (expected_file[i][256]) begin
        result_start[id].push_back(start);
        result_length[id].push_back(offset + i + 1 - start);
        start = offset + i + 1;
      end
    end
    if (expected_file[total] !== '1 || start != expected_beats.size()) begin
      fail($sformatf("%s expected beats do not match their count", name));
    end

    // results are found by tag, so a tag may stand only once
    for (int i = 0; i < result_start[id].size(); i++) begin
      for (int j = 0; j < i; j++) begin
        if (expected_beats[result_start[id][i]][268:261] == expected_beats[result_start[id][j]][268:261]) begin
          fail($sformatf("%s has two results with tag %0d", name, expected_beats[result_start[id][i]][268:261]));
        end
      end
    end
    $display("scenario %s: %0d segments, %0d blocks, %0d chain messages, %0d results", name, segments[id],
             block_start[id].size(), chain_start[id].size(), result_start[id].size());
  endtask

  function automatic int find_result(input int id, input logic [7:0] tag);
    for (int i = 0; i < result_start[id].size(); i++) begin
      if (expected_beats[result_start[id][i]][268:261] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic send_block(input int id, input int index);
    for (int i = 0; i < block_length[id][index]; i++) begin
      channel.push(channel_beats[block_start[id][index] + i]);
    end
  endtask

  task automatic send_chain(input int id, input int index);
    for (int i = 0; i < chain_length[id][index]; i++) begin
      chain.push(chain_beats[chain_start[id][index] + i]);
    end
  endtask

  // ------------------------------------------------------------------
  // What the node must do with the beats that it took, after the dalby-svd interface (Channel input, Chain
  // input, Tags, Configuration): length rule, pairing by tag, drops and errors. Results are looked up by tag
  // in the active scenario.

  bit role_first;
  bit role_last;
  int active_scenario;

  int channel_count;
  bit channel_discarding;
  logic [7:0] channel_tag;
  int chain_count;
  bit chain_discarding;
  logic [7:0] chain_tag;

  logic [7:0] local_queue [$];
  logic [7:0] chain_queue [$];
  longint chain_arrival [$];
  bit chain_measured [$];

  // expected results: scenario, tag, and the start of a measured merge
  int expect_scenario [$];
  logic [7:0] expect_tag [$];
  longint expect_merge_start [$];

  int dropped_count;
  int sent_count;
  logic [11:0] last_sent;
  logic [2:0] error_bits;
  // After a reset the ERROR bits may or may not hold the events that the node had not yet raised.
  logic [2:0] error_unknown;
  bit measure_next_chain;
  longint last_block_cycle;
  bit chain_forbidden;
  bit inputs_closed;

  // last beats taken at each input, malformed messages included
  logic [31:0] blocks_received;
  logic [31:0] factors_received;

  // The accounting identity is taken on the increases since the base, which is the last drained point or
  // the zero point of a core reset, and only while the role is the base's.
  bit enable_set;
  bit base_valid;
  bit base_first;
  bit base_last;
  longint base_cycle;
  logic [31:0] base_blocks;
  logic [31:0] base_factors;
  logic [31:0] base_groups;
  logic [31:0] base_dropped;
  int drained_checks;
  int open_checks;
  // groups sent in the first-node role since the last core reset
  logic [31:0] groups_as_first;

  task automatic set_base(input logic [31:0] blocks, input logic [31:0] factors, input logic [31:0] groups,
                          input logic [31:0] dropped);
    base_valid = 1'b1;
    base_first = role_first;
    base_last = role_last;
    base_cycle = cycle;
    base_blocks = blocks;
    base_factors = factors;
    base_groups = groups;
    base_dropped = dropped;
  endtask

  task automatic clear_node_state();
    blocks_received = '0;
    factors_received = '0;
    groups_as_first = '0;
    set_base('0, '0, '0, '0);
    channel_count = 0;
    channel_discarding = 1'b0;
    chain_count = 0;
    chain_discarding = 1'b0;
    local_queue.delete();
    chain_queue.delete();
    chain_arrival.delete();
    chain_measured.delete();
    expect_scenario.delete();
    expect_tag.delete();
    expect_merge_start.delete();
    dropped_count = 0;
    sent_count = 0;
    last_sent = '0;
  endtask

  function automatic void expect_result(input logic [7:0] tag, input longint merge_start);
    if (find_result(active_scenario, tag) < 0) begin
      fail($sformatf("scenario %s has no result with tag %0d", scenario_name[active_scenario], tag));
    end
    expect_scenario.push_back(active_scenario);
    expect_tag.push_back(tag);
    expect_merge_start.push_back(merge_start);
  endfunction

  // A merge is measured only when its local factor is complete and nothing waits ahead of it.
  function automatic void pair_factors();
    longint start;
    while (local_queue.size() > 0 && chain_queue.size() > 0) begin
      if (local_queue[0] == chain_queue[0]) begin
        start = chain_measured[0] && expect_tag.size() == 0 ? chain_arrival[0] : -1;
        expect_result(local_queue[0], start);
        void'(local_queue.pop_front());
        void'(chain_queue.pop_front());
        void'(chain_arrival.pop_front());
        void'(chain_measured.pop_front());
      end else if (8'(local_queue[0] - chain_queue[0]) inside {[1:128]}) begin
        void'(chain_queue.pop_front());
        void'(chain_arrival.pop_front());
        void'(chain_measured.pop_front());
        dropped_count++;
        error_bits |= TAG_MISMATCH;
      end else begin
        void'(local_queue.pop_front());
        dropped_count++;
        error_bits |= TAG_MISMATCH;
      end
    end
  endfunction

  function automatic void take_channel_beat(input logic [CHANNEL_WIDTH-1:0] beat);
    if (channel_discarding) begin
      channel_discarding = !beat[256];
      return;
    end
    if (channel_count == 0) begin
      channel_tag = beat[264:257];
    end
    channel_count++;
    if (beat[256] || channel_count == BLOCK_BEATS) begin
      if (beat[256] && channel_count == BLOCK_BEATS) begin
        if (role_first) begin
          expect_result(channel_tag, -1);
        end else begin
          local_queue.push_back(channel_tag);
          pair_factors();
        end
      end else begin
        dropped_count++;
        error_bits |= BLOCK_LENGTH;
        channel_discarding = !beat[256];
      end
      channel_count = 0;
    end
  endfunction

  function automatic void take_chain_beat(input logic [CHAIN_WIDTH-1:0] beat);
    if (chain_discarding) begin
      chain_discarding = !beat[256];
      return;
    end
    if (chain_count == 0) begin
      chain_tag = beat[268:261];
    end
    chain_count++;
    if (beat[256] || chain_count == FACTOR_BEATS) begin
      if (beat[256] && chain_count == FACTOR_BEATS) begin
        chain_queue.push_back(chain_tag);
        chain_arrival.push_back(cycle);
        chain_measured.push_back(measure_next_chain && local_queue.size() > 0 && local_queue[0] == chain_tag
                                 && chain_queue.size() == 1);
        measure_next_chain = 1'b0;
        pair_factors();
      end else begin
        dropped_count++;
        error_bits |= CHAIN_LENGTH;
        chain_discarding = !beat[256];
      end
      chain_count = 0;
    end
  endfunction

  // Factors left without a partner once the node has flushed.
  task automatic flushed();
    dropped_count += local_queue.size() + chain_queue.size();
    local_queue.delete();
    chain_queue.delete();
    chain_arrival.delete();
    chain_measured.delete();
    channel_count = 0;
    channel_discarding = 1'b0;
    chain_count = 0;
    chain_discarding = 1'b0;
  endtask

  // input monitors
  int rst_low_edges;
  // an output beat waited in the cycle before, and whether an input was ready then
  bit output_waited;
  bit input_ready_before;
  int withdrawals;

  always @(posedge clk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    output_waited <= output_checks_on && cout_valid && !cout_ready;
    input_ready_before <= ch_tready || cin_ready;
    if (output_checks_on) begin
      if ($isunknown({ch_tready, cin_ready})) begin
        fail("ch_tready or cin_ready is unknown");
      end
      // The core's reset starts in the cycle after the 3rd edge with rst_n low. Both ready outputs are 0
      // from that cycle on, and cout_valid from the cycle after it.
      if (rst_low_edges >= 3 && (ch_tready || cin_ready)) begin
        fail("a ready is high while the core is in reset");
      end
      if (rst_low_edges >= 4 && cout_valid) begin
        fail("cout_valid is high after the first cycle of the core reset");
      end

      // Only the core reset withdraws a waiting output beat, so the cycle before the withdrawal is the first
      // cycle of the reset.
      if (output_waited && !cout_valid) begin
        withdrawals++;
        if (rst_low_edges != 4) begin
          fail($sformatf("a waiting output beat was withdrawn at edge %0d with rst_n low, not at edge 4",
                         rst_low_edges));
        end
        if (input_ready_before) begin
          fail("a ready was high in the first cycle of the core reset");
        end
      end
      if (chain_forbidden && cin_ready) begin
        fail("cin_ready is high while CTRL.FIRST is 1");
      end
    end
    if (ch_tvalid && ch_tready && output_checks_on) begin
      if (inputs_closed) begin
        fail("a channel beat was taken while ENABLE is 0 and the core is idle");
      end
      take_channel_beat({ch_tuser, ch_tlast, ch_tdata});
      if (ch_tlast) begin
        last_block_cycle = cycle;
        blocks_received++;
      end
    end
    if (cin_valid && cin_ready && output_checks_on) begin
      if (inputs_closed) begin
        fail("a chain beat was taken while ENABLE is 0 and the core is idle");
      end
      if (role_first) begin
        fail("a chain beat was taken in a first node");
      end
      take_chain_beat({cin_tag, cin_exp, cin_last, cin_data});
      if (cin_last) begin
        factors_received++;
      end
    end
  end

  always @(posedge hclk) begin
    if (bus.checks_on && hresetn && $isunknown(irq)) begin
      fail("irq is unknown");
    end
  end

  // ------------------------------------------------------------------
  // scoreboard: every output beat against the model

  int beat_index;
  bit first_beat_seen;
  longint message_first_cycle;
  longint result_cycles [$];
  int merges_measured;
  longint largest_merge;
  longint smallest_merge;
  int output_beats;
  int results_seen [SCENARIOS];

  function automatic string beat_text(input logic [CHAIN_WIDTH-1:0] beat);
    return $sformatf("tag %0d exp %0d last %0d row %064h", beat[268:261], beat[260:257], beat[256], beat[255:0]);
  endfunction

  always @(posedge clk) begin
    logic [CHAIN_WIDTH-1:0] seen;
    logic [CHAIN_WIDTH-1:0] wanted;
    int result;

    if (cout_valid && !first_beat_seen && beat_index == 0 && output_checks_on) begin
      first_beat_seen = 1'b1;
      message_first_cycle = cycle;
    end

    if (cout_valid && cout_ready && output_checks_on) begin
      seen = {cout_tag, cout_exp, cout_last, cout_data};
      if (expect_tag.size() == 0) begin
        fail($sformatf("unexpected output beat: %s", beat_text(seen)));
      end
      result = find_result(expect_scenario[0], expect_tag[0]);
      if (beat_index >= result_length[expect_scenario[0]][result]) begin
        fail($sformatf("output message with tag %0d is too long", expect_tag[0]));
      end
      wanted = expected_beats[result_start[expect_scenario[0]][result] + beat_index];
      if (seen !== wanted) begin
        $display("output beat %0d of the result with tag %0d differs", beat_index, expect_tag[0]);
        $display("  seen     %s", beat_text(seen));
        $display("  expected %s", beat_text(wanted));
        fail("output mismatch");
      end
      output_beats++;
      beat_index++;
      if (cout_last) begin
        if (expect_merge_start[0] >= 0) begin
          merges_measured++;
          if (message_first_cycle - expect_merge_start[0] > largest_merge) begin
            largest_merge = message_first_cycle - expect_merge_start[0];
          end
          if (smallest_merge < 0 || message_first_cycle - expect_merge_start[0] < smallest_merge) begin
            smallest_merge = message_first_cycle - expect_merge_start[0];
          end
        end
        result_cycles.push_back(message_first_cycle);
        results_seen[expect_scenario[0]]++;
        sent_count++;
        if (role_first) begin
          groups_as_first++;
        end
        last_sent = {cout_exp, cout_tag};
        void'(expect_scenario.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_merge_start.pop_front());
        beat_index = 0;
        first_beat_seen = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // clocks and resets

  task automatic initialize();
    failed = 1'b0;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    watchdog_cycles = 100000;
    output_checks_on = 1'b0;
    rst_low_edges = 0;
    output_waited = 1'b0;
    input_ready_before = 1'b0;
    withdrawals = 0;
    role_first = 1'b0;
    role_last = 1'b0;
    active_scenario = 0;
    error_bits = '0;
    error_unknown = '0;
    measure_next_chain = 1'b0;
    last_block_cycle = 0;
    chain_forbidden = 1'b0;
    inputs_closed = 1'b0;
    enable_set = 1'b0;
    drained_checks = 0;
    open_checks = 0;
    beat_index = 0;
    first_beat_seen = 1'b0;
    message_first_cycle = 0;
    merges_measured = 0;
    largest_merge = 0;
    smallest_merge = -1;
    output_beats = 0;
    foreach (results_seen[i]) begin
      results_seen[i] = 0;
    end
    clear_node_state();
  endtask

  // Both clocks start once the run's settings are read.
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = !hclk;
        end
      end
    join_none
  endtask

  // Checks and the node tracking start over when the core leaves reset.
  task automatic core_reset_done();
    clear_node_state();
    error_unknown = 3'b111;
    beat_index = 0;
    first_beat_seen = 1'b0;
  endtask

  // rst_n low at a random point of the clk period for 8 clk and 3 hclk rising edges, the shortest reset
  task automatic core_reset();
    #(0.05 + 0.9 * clk_period_ns * (next_random() % 1000) / 1000.0);
    rst_n = 1'b0;
    fork
      repeat (8) @(posedge clk);
      repeat (3) @(posedge hclk);
    join
    #(0.05 + 0.8 * clk_period_ns * (next_random() % 1000) / 1000.0);
    rst_n = 1'b1;
    core_reset_done();
  endtask

  // hresetn low for two hclk cycles; returns at the falling edge that opens the first cycle after it
  task automatic bus_reset(input int cycles = 2);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    error_bits = '0;
    error_unknown = 3'b111;
    enable_set = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // register access

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int response);
    int seen;
    bus.write(address, data, seen);
    if (seen != response) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d, not %0d", data, address, seen, response));
    end
    if (address == CTRL && seen == OKAY) begin
      enable_set = data[0];
    end
  endtask

  // A CTRL write takes one wait state before its answer; a refused one then
  // adds the first ERROR cycle.
  task automatic write_waits_expect(input logic [11:0] address, input logic [31:0] data, input int response,
                                    input int waits);
    logic [31:0] unused;
    int seen;
    int seen_waits;
    bus.transfer(1'b1, address, 3'd2, data, unused, seen, seen_waits);
    if (seen != response || seen_waits != waits) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d after %0d wait states, not %0d after %0d",
                     data, address, seen, seen_waits, response, waits));
    end
    if (address == CTRL && seen == OKAY) begin
      enable_set = data[0];
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    int response;
    bus.read(address, value, response);
    if (response != OKAY) begin
      fail($sformatf("read of 0x%03h ended with response %0d", address, response));
    end
    if ((value & mask) !== (data & mask)) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, not 0x%08h", address, value, data));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    int response;
    bus.read(address, value, response);
    if (response != OKAY) begin
      fail($sformatf("read of 0x%03h ended with response %0d", address, response));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_value(STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS is 0x%08h after %0d cycles", what, status, limit));
      end
      wait_cycles(20);
    end
  endtask

  // CORE_IDLE read as 1 with ENABLE cleared before it is a drained point.
  task automatic wait_core_idle(input int limit = 20000);
    wait_status(CORE_RESET | CORE_IDLE, CORE_IDLE, limit, "the core did not become idle");
    if (!enable_set) begin
      drained_point();
    end
  endtask

  task automatic configure(input bit first, input bit last);
    logic [31:0] status;
    int response;
    role_first = first;
    role_last = last;
    write_expect(CTRL, (first ? FIRST : 0) | (last ? LAST : 0), OKAY);
    wait_core_idle();
    bus.write(CTRL, ENABLE | (first ? FIRST : 0) | (last ? LAST : 0), response);
    if (response != OKAY) begin
      read_value(STATUS, status);
      fail($sformatf("setting ENABLE was refused with STATUS 0x%0h; the bench counts %0d local and %0d chain factors held",
                     status, local_queue.size(), chain_queue.size()));
    end
    enable_set = 1'b1;
    read_expect(CTRL, ENABLE | (first ? FIRST : 0) | (last ? LAST : 0));
  endtask

  // the node's counters and flags against the tracking
  task automatic check_counters(input string when);
    logic [31:0] value;
    read_value(GROUPS, value);
    if (value != sent_count) begin
      fail($sformatf("%s: GROUPS is %0d, %0d messages were sent", when, value, sent_count));
    end
    read_value(DROPPED, value);
    if (value != dropped_count) begin
      fail($sformatf("%s: DROPPED is %0d, expected %0d", when, value, dropped_count));
    end
    read_value(LAST_SENT, value);
    if (value != {20'h0, last_sent}) begin
      fail($sformatf("%s: LAST_SENT is 0x%03h, expected 0x%03h", when, value, last_sent));
    end
    read_value(BLOCKS_IN, value);
    if (value != blocks_received) begin
      fail($sformatf("%s: BLOCKS_IN is %0d, %0d blocks came in", when, value, blocks_received));
    end
    read_value(FACTORS_IN, value);
    if (value != factors_received) begin
      fail($sformatf("%s: FACTORS_IN is %0d, %0d chain messages came in", when, value, factors_received));
    end
    read_value(ERROR, value);
    if ((value[2:0] & ~error_unknown) != (error_bits & ~error_unknown) || value[31:3] != 0) begin
      fail($sformatf("%s: ERROR is 0x%0h, expected 0x%0h", when, value, error_bits));
    end
  endtask

  // What the identity leaves over on the increases since the base, modulo 2^32: dB + dF - 2 dG - dD for a
  // middle or last node, dB - dG - dD for a first node, whose FACTORS_IN must stand still.
  function automatic logic [31:0] accounting_residue(input logic [31:0] blocks, input logic [31:0] factors,
                                                     input logic [31:0] groups, input logic [31:0] dropped);
    logic [31:0] residue;
    residue = (blocks - base_blocks) - (groups - base_groups) - (dropped - base_dropped);
    if (base_first) begin
      return residue;
    end
    return residue + (factors - base_factors) - (groups - base_groups);
  endfunction

  function automatic string increases_text(input logic [31:0] blocks, input logic [31:0] factors,
                                           input logic [31:0] groups, input logic [31:0] dropped);
    return $sformatf("BLOCKS_IN +%0d, FACTORS_IN +%0d, GROUPS +%0d, DROPPED +%0d since cycle %0d (FIRST %0d LAST %0d)",
                     blocks - base_blocks, factors - base_factors, groups - base_groups, dropped - base_dropped,
                     base_cycle, base_first, base_last);
  endfunction

  task automatic read_accounting(output logic [31:0] blocks, output logic [31:0] factors,
                                 output logic [31:0] groups, output logic [31:0] dropped);
    read_value(BLOCKS_IN, blocks);
    read_value(FACTORS_IN, factors);
    read_value(GROUPS, groups);
    read_value(DROPPED, dropped);
  endtask

  task automatic compare_accounting(input string when, input logic [31:0] blocks, input logic [31:0] factors,
                                    input logic [31:0] groups, input logic [31:0] dropped);
    if (blocks != blocks_received || factors != factors_received || groups != 32'(sent_count)
        || dropped != 32'(dropped_count)) begin
      fail($sformatf("%s: BLOCKS_IN %0d, FACTORS_IN %0d, GROUPS %0d, DROPPED %0d, the bench has %0d, %0d, %0d, %0d",
                     when, blocks, factors, groups, dropped, blocks_received, factors_received, sent_count,
                     dropped_count));
    end
  endtask

  // ENABLE is 0 and CORE_IDLE has been read as 1, so every factor left without a partner has been dropped
  // and the inputs stand still. A role other than the base's voids the identity, and the point becomes
  // the new base.
  task automatic drained_point();
    logic [31:0] blocks;
    logic [31:0] factors;
    logic [31:0] groups;
    logic [31:0] dropped;
    logic [31:0] residue;
    flushed();
    read_accounting(blocks, factors, groups, dropped);
    if (base_valid && base_first == role_first && base_last == role_last) begin
      residue = accounting_residue(blocks, factors, groups, dropped);
      if (residue != 0 || (base_first && factors != base_factors)) begin
        fail($sformatf("drained point: %s break the identity by %0d", increases_text(blocks, factors, groups,
                       dropped), $signed(residue)));
      end
      drained_checks++;
    end else begin
      $display("drained point at cycle %0d after a change to FIRST %0d LAST %0d: the identity starts over", cycle,
               role_first, role_last);
    end

    // Across role changes the identity no longer holds: each group sent as a first node took one block and
    // no chain factor, so since the core reset dB + dF - 2 dG - dD is minus those groups.
    if (blocks + factors - groups - groups - dropped != -groups_as_first) begin
      fail($sformatf("drained point: since the core reset BLOCKS_IN %0d, FACTORS_IN %0d, GROUPS %0d, DROPPED %0d, with %0d groups sent as a first node",
                     blocks, factors, groups, dropped, groups_as_first));
    end
    compare_accounting("drained point", blocks, factors, groups, dropped);
    set_base(blocks, factors, groups, dropped);
  endtask

  // ENABLE still set, the inputs quiet and every result out. The identity is short by exactly the factors
  // that wait for a partner, and CORE_IDLE reads 0 while any does.
  task automatic open_point(input string when, input int least_held);
    logic [31:0] blocks;
    logic [31:0] factors;
    logic [31:0] groups;
    logic [31:0] dropped;
    logic [31:0] residue;
    logic [31:0] status;
    int held;
    held = local_queue.size() + chain_queue.size();
    if (held < least_held) begin
      fail($sformatf("%s: the bench holds %0d factors, fewer than %0d", when, held, least_held));
    end
    if (!base_valid || base_first != role_first || base_last != role_last) begin
      fail($sformatf("%s: no drained point in this role", when));
    end
    read_accounting(blocks, factors, groups, dropped);
    residue = accounting_residue(blocks, factors, groups, dropped);
    if (residue != 32'(held) || (base_first && factors != base_factors)) begin
      fail($sformatf("%s with ENABLE set: %s leave %0d over, and %0d factors are held", when,
                     increases_text(blocks, factors, groups, dropped), $signed(residue), held));
    end
    read_value(STATUS, status);
    if (held > 0 && status[1]) begin
      fail($sformatf("%s: CORE_IDLE is 1 with %0d factors held", when, held));
    end
    compare_accounting(when, blocks, factors, groups, dropped);
    open_checks++;
    $display("%s with ENABLE set: %0d factors held, and the identity is short by as many", when, held);
  endtask

  // Every run ends with a drain, checked against the drained point before it in the same role.
  task automatic final_drain();
    int checked;
    if (enable_set) begin
      wait_sources_empty(50000, role_first);
      wait_results(50000);
      wait_cycles(200);
      open_point("at the end", 0);
      write_expect(CTRL, (role_first ? FIRST : 0) | (role_last ? LAST : 0), OKAY);
    end
    checked = drained_checks;
    wait_core_idle();
    if (drained_checks == checked) begin
      fail("the final drain had no drained point of its role before it");
    end
    check_counters("after the final drain");
    $display("accounting: %0d drained points and %0d open points checked, %0d blocks and %0d chain messages in",
             drained_checks, open_checks, blocks_received, factors_received);
    $display("accounting since the core reset: %0d groups sent as a first node, and dB + dF - 2 dG - dD is %0d",
             groups_as_first, $signed(blocks_received + factors_received - 32'(2 * sent_count) - 32'(dropped_count)));
  endtask

  // at a quiet point, start the ERROR bits over
  task automatic clear_errors();
    write_expect(ERROR, 32'h7, OKAY);
    read_expect(ERROR, 32'h0);
    error_bits = '0;
    error_unknown = '0;
  endtask

  // ------------------------------------------------------------------
  // waiting for traffic

  task automatic wait_sources_empty(input int limit, input bit channel_only = 1'b0);
    longint deadline;
    deadline = cycle + limit;
    while (channel.queued() > 0 || (chain.queued() > 0 && !channel_only)) begin
      if (cycle > deadline) begin
        fail($sformatf("inputs not taken after %0d cycles: %0d channel and %0d chain beats wait", limit,
                       channel.queued(), chain.queued()));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_results(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (expect_tag.size() > 0 || beat_index != 0) begin
      if (cycle > deadline) begin
        fail($sformatf("%0d results still missing after %0d cycles", expect_tag.size(), limit));
      end
      @(posedge clk);
    end
  endtask

  // All traffic in and out. Factors left without a partner are flushed by clearing ENABLE, which stays 0.
  task automatic finish_traffic(input int limit);
    wait_sources_empty(limit);
    wait_results(limit);
    wait_cycles(100);
    if (local_queue.size() > 0 || chain_queue.size() > 0) begin
      write_expect(CTRL, (role_first ? FIRST : 0) | (role_last ? LAST : 0), OKAY);
      wait_core_idle();
      wait_results(2000);
      flushed();
    end
  endtask

  int mark_results;
  int mark_dropped;

  task automatic mark_segment(input int id);
    mark_results = results_seen[id];
    mark_dropped = dropped_count;
  endtask

  // The results, drops, errors and last message since the mark agree with the model's segment.
  task automatic check_against_model(input int id, input int segment, input int rounds = 1);
    if (results_seen[id] - mark_results != rounds * model_groups[id][segment]) begin
      fail($sformatf("%0d results of %s came out, the model sends %0d", results_seen[id] - mark_results,
                     scenario_name[id], rounds * model_groups[id][segment]));
    end
    if (dropped_count - mark_dropped != rounds * model_dropped[id][segment] || error_bits != model_errors[id][segment]
        || last_sent != model_last_sent[id][segment]) begin
      fail($sformatf("%s segment %0d: the bench has DROPPED %0d, ERROR 0x%0h, LAST_SENT 0x%03h, the model %0d, 0x%0h, 0x%03h",
                     scenario_name[id], segment, dropped_count - mark_dropped, error_bits, last_sent,
                     rounds * model_dropped[id][segment], model_errors[id][segment], model_last_sent[id][segment]));
    end
  endtask

  // ------------------------------------------------------------------
  // start-up

  // both resets from time 0 for 20 cycles
  task automatic power_up();
    wait_cycles(20);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    bus.checks_on = 1'b1;
    wait_cycles(10);
    output_checks_on = 1'b1;
    wait_status(CORE_RESET | CORE_IDLE, CORE_IDLE, 2000, "the core did not leave reset");
    read_expect(ID, ID_VALUE);
    core_reset_done();
    error_unknown = '0;
  endtask

  task automatic merge_probe(input int id, input int index);
    longint settled;
    active_scenario = id;
    send_block(id, index);
    wait_sources_empty(5000);
    // long enough for any QR to end
    settled = last_block_cycle + 3000;
    wait_until_cycle(settled);
    measure_next_chain = 1'b1;
    send_chain(id, index);
    wait_sources_empty(5000);
    wait_results(5000);
  endtask

  task automatic report_merges();
    if (merges_measured == 0) begin
      fail("no merge was measured");
    end
    $display("%0d merges measured, %0d to %0d cycles", merges_measured, smallest_merge, largest_merge);
    $display("FIGURE merge_cycles %0d", largest_merge);
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic send_segment(input int id, input int segment);
    for (int i = 0; i < block_start[id].size(); i++) begin
      if (block_segment[id][i] == segment) begin
        send_block(id, i);
      end
    end
    for (int i = 0; i < chain_start[id].size(); i++) begin
      if (chain_segment[id][i] == segment) begin
        send_chain(id, i);
      end
    end
  endtask

  // One whole scenario of one segment, checked against the model.
  task automatic run_scenario(input int id, input int limit);
    active_scenario = id;
    mark_segment(id);
    send_segment(id, 0);
    finish_traffic(limit);
    check_against_model(id, 0);
  endtask

  // Last node under sustained input: cycles per group in steady state, an idle window, then one merge
  // measured in a middle node.
  task automatic test_last_workload();
    int count;
    longint span;
    watchdog_cycles = 120000;
    load_scenario(0, "last_workload");
    load_scenario(1, "middle");
    load_scenario(2, "last_exponent");
    power_up();
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(ALWAYS);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    run_scenario(0, 80000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    count = result_cycles.size();
    if (count < 10) begin
      fail("fewer than ten groups, so no steady state to measure");
    end
    // The node reduces up to three blocks ahead of their merges. Once the
    // input has run out it only merges, runs SVDs and sends, and its results
    // come faster, so the window ends five results before the last: every
    // interval in it holds one QR, merge, SVD and send, and each is checked
    // to be within 1% of their mean.
    span = result_cycles[count - 5] - result_cycles[1];
    $display("results 1 to %0d took %0d cycles", count - 5, span);
    for (int i = 2; i <= count - 5; i++) begin
      if (100 * (result_cycles[i] - result_cycles[i - 1]) * (count - 6) > 101 * span
          || 100 * (result_cycles[i] - result_cycles[i - 1]) * (count - 6) < 99 * span) begin
        fail($sformatf("result %0d came %0d cycles after the one before, against a mean of %0d: no steady state",
                       i, result_cycles[i] - result_cycles[i - 1], span / (count - 6)));
      end
    end
    $display("FIGURE group_cycles %0d", span / (count - 6));

    // idle: no channel data, the chain quiet and the bus still
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_counters("after the workload");

    write_expect(CTRL, LAST, OKAY);
    wait_core_idle();
    configure(1'b0, 1'b0);
    merge_probe(1, 0);
    report_merges();
    check_counters("after the merge probe");

    // Exponents that saturate, and a stall once the first result is in the transmitter. The next SVD ends
    // during the stall, and its result must wait there without the one after it starting.
    write_expect(CTRL, 32'h0, OKAY);
    wait_core_idle();
    configure(1'b0, 1'b1);
    sink.pause(4, 7000);
    run_scenario(2, 40000);
    check_counters("after the saturated exponents");
  endtask

  // Middle node. Block k and the chain factor of group k-1 arrive in each period, the factor at a delay that
  // sweeps the whole QR of block k, so merges wait for every phase of a QR.
  task automatic test_middle();
    int groups;
    int total;
    int rounds;
    longint period_start;
    longint delay;
    watchdog_cycles = 150000;
    load_scenario(0, "middle");
    power_up();
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(ALWAYS);
    active_scenario = 0;
    mark_segment(0);
    groups = block_start[0].size();
    if (groups < 2 || groups != chain_start[0].size()) begin
      fail("middle needs one chain factor for each block");
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 3;
    end
    total = groups * rounds;
    for (int k = 0; k <= total; k++) begin
      period_start = cycle;
      if (k < total) begin
        send_block(0, k % groups);
        wait_sources_empty(3000);
      end
      if (k > 0) begin
        delay = (k - 1) * 900 / (total - 1);
        wait_until_cycle(last_block_cycle + delay);
        measure_next_chain = 1'b1;
        send_chain(0, (k - 1) % groups);
        wait_sources_empty(3000);
      end
      wait_until_cycle(period_start + 2500);
    end
    finish_traffic(10000);
    check_against_model(0, 0, rounds);
    report_merges();
    check_counters("at the end");
  endtask

  // First node: local factors go out, and cin_ready stays low under a waiting chain beat.
  task automatic test_first(input string name);
    logic [CHAIN_WIDTH-1:0] junk;
    watchdog_cycles = 150000;
    load_scenario(0, name);
    if (!scenario_first[0]) begin
      fail($sformatf("%s is not a first-node scenario", name));
    end
    if (!scenario_last[0]) begin
      load_scenario(1, "first_rounding");
    end
    power_up();
    chain_forbidden = 1'b1;
    junk = {8'h5a, 4'h3, 1'b0, {8{32'h1234_5678}}};
    chain.push(junk);
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(name == "first" ? RANDOM : ALWAYS, 60);
    channel.set_gaps(name == "first" ? 20 : 0);
    // A first and last node finishes the next SVD while its first result is stalled in the transmitter.
    if (scenario_last[0]) begin
      sink.pause(4, 7000);
    end
    active_scenario = 0;
    mark_segment(0);
    for (int i = 0; i < block_start[0].size(); i++) begin
      send_block(0, i);
    end
    wait_sources_empty(120000, 1'b1);
    wait_results(120000);
    wait_cycles(200);
    check_against_model(0, 0);
    check_counters("at the end");
    blocks_from_idle();

    // factors that hang on a single rounding
    if (!scenario_last[0]) begin
      active_scenario = 1;
      mark_segment(1);
      for (int i = 0; i < block_start[1].size(); i++) begin
        send_block(1, i);
      end
      wait_sources_empty(20000, 1'b1);
      wait_results(20000);
      check_against_model(1, 0);
      check_counters("after the rounding blocks");
    end
    if (chain.queued() != 1) begin
      fail("the chain beat was taken");
    end
  endtask

  // A first node idle long enough for its clock gates to close takes a block of one beat, a short block and
  // a good one, each after a long idle stretch, and BLOCKS_IN counts each. The one-beat block has its last
  // beat arrive with every gate closed.
  task automatic blocks_from_idle();
    logic [31:0] start_count;
    start_count = blocks_received;
    wait_cycles(1000);
    channel.push({8'h32, 1'b1, {8{next_random()}}});
    wait_sources_empty(2000, 1'b1);
    wait_cycles(40);
    read_expect(BLOCKS_IN, start_count + 1);

    wait_cycles(1000);
    for (int i = 0; i < 3; i++) begin
      channel.push({8'h33, i == 2, {8{next_random()}}});
    end
    wait_sources_empty(2000, 1'b1);
    wait_cycles(40);
    read_expect(BLOCKS_IN, start_count + 2);
    read_expect(DROPPED, 32'(dropped_count));
    clear_errors();

    wait_cycles(1000);
    send_block(0, 0);
    wait_sources_empty(2000, 1'b1);
    wait_results(20000);
    read_expect(BLOCKS_IN, start_count + 3);
    check_counters("after blocks from idle");
  endtask

  // Back-pressure and gaps on every interface.
  task automatic test_stalls();
    watchdog_cycles = 200000;
    load_scenario(0, "stalls");
    load_scenario(1, "middle");
    power_up();
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(ALWAYS);
    merge_probe(1, 0);

    sink.set_mode(MIXED, 40);
    channel.set_gaps(30, 10, 600);
    chain.set_gaps(30, 10, 900);
    run_scenario(0, 150000);
    report_merges();
    check_counters("at the end");
  endtask

  // Malformed blocks and chain messages and tag mismatches, with ERROR, DROPPED and irq.
  task automatic test_errors();
    logic [31:0] value;
    watchdog_cycles = 150000;
    load_scenario(0, "errors");
    load_scenario(1, "middle");
    power_up();
    configure(scenario_first[0], scenario_last[0]);
    write_expect(IRQ_ENABLE, 32'h7, OKAY);
    sink.set_mode(ALWAYS);
    merge_probe(1, 0);
    if (irq !== 1'b0) begin
      fail("irq is high with no error");
    end

    channel.set_gaps(10);
    chain.set_gaps(10);
    sink.set_mode(RANDOM, 70);
    run_scenario(0, 100000);
    report_merges();
    check_counters("at the end");

    // irq follows ERROR and IRQ_ENABLE, and ERROR clears by writing ones
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_expect(IRQ_ENABLE, 32'h1 << bit_index, OKAY);
      wait_cycles(4);
      if (irq !== error_bits[bit_index]) begin
        fail($sformatf("irq is %b with ERROR 0x%0h and IRQ_ENABLE bit %0d", irq, error_bits, bit_index));
      end
    end
    write_expect(IRQ_ENABLE, 32'h7, OKAY);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_expect(ERROR, 32'h0, OKAY);
      read_expect(ERROR, {29'h0, error_bits});
      write_expect(ERROR, 32'h1 << bit_index, OKAY);
      error_bits[bit_index] = 1'b0;
      read_expect(ERROR, {29'h0, error_bits});
      wait_cycles(4);
      if (irq !== |error_bits) begin
        fail($sformatf("irq is %b with ERROR 0x%0h", irq, error_bits));
      end
    end
    read_value(ERROR, value);
    if (value != 0 || irq !== 1'b0) begin
      fail("ERROR or irq did not clear");
    end

    error_across_bus_reset();
    check_counters("after the bus resets");
  endtask

  // hresetn leaves the core, so an error event that the bus side has not yet taken when hresetn falls must
  // reach ERROR after it. With its IRQ_ENABLE bit set, irq shows whether the event was taken. The delay from
  // the short block to hresetn steps over that point.
  task automatic error_across_bus_reset();
    logic [31:0] value;
    logic taken;
    longint block_end;
    longint deadline;
    int pending_count;
    int taken_count;
    pending_count = 0;
    taken_count = 0;
    for (int delay = 0; delay < 8; delay++) begin
      configure(1'b0, 1'b0);
      write_expect(IRQ_ENABLE, BLOCK_LENGTH, OKAY);
      block_end = last_block_cycle;
      for (int i = 0; i < 3; i++) begin
        channel.push({8'h90, i == 2, {8{next_random()}}});
      end
      while (last_block_cycle == block_end) begin
        @(posedge clk);
      end
      repeat (delay) @(negedge hclk);

      // hresetn for two hclk cycles, as bus_reset
      @(negedge hclk);
      taken = irq;
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      error_bits = '0;
      enable_set = 1'b0;
      counter_after_reset(BLOCKS_IN, 1'b0, 1'b1);
      counter_after_reset(FACTORS_IN, 1'b0, 1'b0);

      if (taken) begin
        taken_count++;
        error_unknown = 3'b111;
      end else begin
        pending_count++;
        deadline = cycle + 200;
        do begin
          read_value(ERROR, value);
          if (cycle > deadline) begin
            fail($sformatf("a block length error not yet taken at hresetn was lost (hresetn %0d hclk cycles after the block)",
                           delay));
          end
        end while (!value[0]);
        if (irq !== 1'b0) begin
          fail("irq is high with IRQ_ENABLE cleared by hresetn");
        end
      end
      wait_core_idle();
      clear_errors();
    end
    $display("block length errors across hresetn: %0d pending, %0d taken before it", pending_count, taken_count);
    if (pending_count == 0 || taken_count == 0) begin
      fail("the delays did not step over the point where the bus side takes an error");
    end
  endtask

  // Registers, error responses and the CTRL rules.
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_first;
    logic [31:0] read_second;
    int response_first;
    int response_second;
    int response;
    int waits;
    logic [7:0] junk_tag;
    watchdog_cycles = 100000;
    load_scenario(0, "first");
    power_up();
    sink.set_mode(ALWAYS);

    // reset values
    read_expect(ID, ID_VALUE);
    read_expect(CTRL, 32'h0);
    read_expect(STATUS, CORE_IDLE);
    read_expect(ERROR, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(GROUPS, 32'h0);
    read_expect(DROPPED, 32'h0);
    read_expect(LAST_SENT, 32'h0);
    read_expect(BLOCKS_IN, 32'h0);
    read_expect(FACTORS_IN, 32'h0);
    if (irq !== 1'b0) begin
      fail("irq is high after reset");
    end

    // read-only registers
    write_expect(ID, 32'h0, ERROR_RESPONSE);
    write_expect(STATUS, 32'hffff_ffff, ERROR_RESPONSE);
    write_expect(GROUPS, 32'h1234, ERROR_RESPONSE);
    write_expect(DROPPED, 32'h1234, ERROR_RESPONSE);
    write_expect(LAST_SENT, 32'h1234, ERROR_RESPONSE);
    write_expect(BLOCKS_IN, 32'h1234, ERROR_RESPONSE);
    write_expect(FACTORS_IN, 32'hffff_ffff, ERROR_RESPONSE);
    read_expect(ID, ID_VALUE);
    read_expect(GROUPS, 32'h0);
    read_expect(DROPPED, 32'h0);
    read_expect(LAST_SENT, 32'h0);
    read_expect(BLOCKS_IN, 32'h0);
    read_expect(FACTORS_IN, 32'h0);

    // unused bits read as zero
    write_expect(IRQ_ENABLE, 32'hffff_ffff, OKAY);
    read_expect(IRQ_ENABLE, 32'h7);
    write_expect(IRQ_ENABLE, 32'h0, OKAY);
    write_expect(CTRL, 32'hffff_fff8 | FIRST, OKAY);
    read_expect(CTRL, FIRST);
    write_expect(CTRL, 32'h0, OKAY);
    write_expect(ERROR, 32'hffff_ffff, OKAY);
    read_expect(ERROR, 32'h0);

    // wait states of writes
    write_waits_expect(IRQ_ENABLE, 32'h5, OKAY, 0);
    write_waits_expect(ERROR, 32'h7, OKAY, 0);
    write_waits_expect(CTRL, LAST, OKAY, 1);
    read_expect(CTRL, LAST);
    write_waits_expect(CTRL, FIRST, OKAY, 1);
    read_expect(CTRL, FIRST);
    bus.pipelined_pair(1'b1, CTRL, 32'h0, 1'b0, CTRL, 32'h0, read_first, response_first, read_second,
                       response_second);
    if (response_second != OKAY || read_second != 32'h0) begin
      fail($sformatf("a CTRL read right behind a CTRL write gave 0x%08h (response %0d)", read_second, response_second));
    end
    write_waits_expect(IRQ_ENABLE, 32'h0, OKAY, 0);

    // sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus.transfer(1'b1, IRQ_ENABLE, 3'(size), 32'h7, value, response, waits);
        if (response != ERROR_RESPONSE) begin
          fail($sformatf("a write of size %0d did not end with ERROR", size));
        end
        bus.transfer(1'b0, ID, 3'(size), 32'h0, value, response, waits);
        if (response != ERROR_RESPONSE) begin
          fail($sformatf("a read of size %0d did not end with ERROR", size));
        end
        bus.transfer(1'b1, CTRL, 3'(size), ENABLE, value, response, waits);
        if (response != ERROR_RESPONSE || waits != 1) begin
          fail($sformatf("a CTRL write of size %0d ended with response %0d after %0d wait states", size, response,
                         waits));
        end
      end
    end
    read_expect(IRQ_ENABLE, 32'h0);
    for (int offset = 1; offset < 4; offset++) begin
      bus.transfer(1'b1, IRQ_ENABLE + 12'(offset), 3'd2, 32'h7, value, response, waits);
      if (response != ERROR_RESPONSE) begin
        fail($sformatf("an unaligned write to 0x%03h did not end with ERROR", IRQ_ENABLE + offset));
      end
      bus.transfer(1'b0, 12'(offset), 3'd2, 32'h0, value, response, waits);
      if (response != ERROR_RESPONSE) begin
        fail($sformatf("an unaligned read of 0x%03h did not end with ERROR", offset));
      end
    end
    read_expect(IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 14; i++) begin
      logic [11:0] address;
      address = (i < 6) ? FIRST_UNMAPPED + 12'(4 * i)
                        : 12'(32'(FIRST_UNMAPPED) + (next_random() % (32'h1000 - 32'(FIRST_UNMAPPED)))) & 12'hffc;
      bus.read(address, value, response);
      if (response != ERROR_RESPONSE) begin
        fail($sformatf("a read of unmapped 0x%03h did not end with ERROR", address));
      end
      bus.write(address, 32'hffff_ffff, response);
      if (response != ERROR_RESPONSE) begin
        fail($sformatf("a write to unmapped 0x%03h did not end with ERROR", address));
      end
    end
    read_expect(CTRL, 32'h0);
    read_expect(ERROR, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);

    // IDLE and BUSY, hsel low, hready low, and pipelined transfers
    bus.no_transfer(1'b1, 2'b00, IRQ_ENABLE);
    bus.no_transfer(1'b1, 2'b01, IRQ_ENABLE);
    bus.no_transfer(1'b0, 2'b10, IRQ_ENABLE);
    read_expect(IRQ_ENABLE, 32'h0);
    bus.write_while_not_ready(IRQ_ENABLE, 32'h7);
    read_expect(IRQ_ENABLE, 32'h0);
    bus.pipelined_pair(1'b1, IRQ_ENABLE, 32'h5, 1'b0, IRQ_ENABLE, 32'h0, read_first, response_first, read_second,
                       response_second);
    if (response_second != OKAY || read_second != 32'h5) begin
      fail($sformatf("a read right behind a write gave 0x%08h (response %0d)", read_second, response_second));
    end
    bus.pipelined_pair(1'b0, ID, 32'h0, 1'b0, GROUPS, 32'h0, read_first, response_first, read_second, response_second);
    if (read_first != ID_VALUE || response_second != OKAY || read_second != 32'h0) begin
      fail("two pipelined reads gave wrong values");
    end
    write_expect(IRQ_ENABLE, 32'h0, OKAY);

    // core-owned registers while the core is held in reset
    fork
      begin
        rst_n = 1'b0;
        wait_cycles(60);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(12);
        read_expect(STATUS, CORE_RESET, CORE_RESET);
        bus.read(GROUPS, value, response);
        if (response != ERROR_RESPONSE) begin
          fail("a read of GROUPS during a core reset did not end with ERROR");
        end
        bus.read(BLOCKS_IN, value, response);
        if (response != ERROR_RESPONSE) begin
          fail("a read of BLOCKS_IN during a core reset did not end with ERROR");
        end
        bus.read(FACTORS_IN, value, response);
        if (response != ERROR_RESPONSE) begin
          fail("a read of FACTORS_IN during a core reset did not end with ERROR");
        end
        write_expect(IRQ_ENABLE, 32'h2, OKAY);
        read_expect(IRQ_ENABLE, 32'h2);
      end
    join
    core_reset_done();
    wait_core_idle(2000);
    write_expect(IRQ_ENABLE, 32'h0, OKAY);

    // ERROR bits and irq from a short block, a short chain message and a tag mismatch
    configure(1'b0, 1'b0);
    write_expect(IRQ_ENABLE, BLOCK_LENGTH, OKAY);
    junk_tag = 8'h40;
    for (int i = 0; i < 5; i++) begin
      channel.push({junk_tag, i == 4, {8{next_random()}}});
    end
    wait_sources_empty(2000);
    wait_cycles(40);
    read_expect(ERROR, BLOCK_LENGTH);
    if (irq !== 1'b1) begin
      fail("irq did not rise with ERROR.BLOCK_LENGTH enabled");
    end
    write_expect(IRQ_ENABLE, CHAIN_LENGTH, OKAY);
    wait_cycles(4);
    if (irq !== 1'b0) begin
      fail("irq did not fall with its enable");
    end
    for (int i = 0; i < 3; i++) begin
      chain.push({junk_tag, 4'h1, i == 2, {8{next_random()}}});
    end
    wait_sources_empty(2000);
    wait_cycles(40);
    read_expect(ERROR, BLOCK_LENGTH | CHAIN_LENGTH);
    if (irq !== 1'b1) begin
      fail("irq did not rise with ERROR.CHAIN_LENGTH enabled");
    end
    // a well-formed block against an older chain factor: the chain factor is dropped
    for (int i = 0; i < BLOCK_BEATS; i++) begin
      channel.push({junk_tag, i == BLOCK_BEATS - 1, {8{next_random() & 32'h0fff_0fff}}});
    end
    for (int i = 0; i < FACTOR_BEATS; i++) begin
      chain.push({junk_tag - 8'd1, 4'h1, i == FACTOR_BEATS - 1, {8{next_random() & 32'h0fff_0fff}}});
    end
    wait_sources_empty(5000);
    write_expect(IRQ_ENABLE, TAG_MISMATCH, OKAY);
    wait_status(CORE_IDLE, 32'h0, 100, "the core is idle while it holds a local factor");
    for (int i = 0; i < 200; i++) begin
      read_value(ERROR, value);
      if (value[2]) begin
        break;
      end
      wait_cycles(20);
    end
    read_expect(ERROR, 32'h7);
    if (irq !== 1'b1) begin
      fail("irq did not rise with ERROR.TAG_MISMATCH enabled");
    end
    open_point("with a local factor held", 1);
    write_expect(ERROR, 32'h0, OKAY);
    read_expect(ERROR, 32'h7);
    write_expect(ERROR, TAG_MISMATCH | BLOCK_LENGTH, OKAY);
    read_expect(ERROR, CHAIN_LENGTH);
    wait_cycles(4);
    if (irq !== 1'b0) begin
      fail("irq did not fall when ERROR.TAG_MISMATCH was cleared");
    end
    write_expect(ERROR, CHAIN_LENGTH, OKAY);
    error_bits = '0;

    // CTRL rules while the core holds a local factor and ENABLE is 1
    write_waits_expect(CTRL, ENABLE | FIRST, ERROR_RESPONSE, 2);
    write_waits_expect(CTRL, ENABLE | LAST, ERROR_RESPONSE, 2);
    read_expect(CTRL, ENABLE);
    // clearing ENABLE drops the local factor; then FIRST may change
    write_waits_expect(CTRL, 32'h0, OKAY, 1);
    wait_core_idle();
    flushed();
    check_counters("after the flush");

    // a first node busy with a QR: no change of FIRST or LAST, no setting of ENABLE
    configure(1'b1, 1'b0);
    chain_forbidden = 1'b1;
    active_scenario = 0;
    send_block(0, 0);
    wait_sources_empty(2000);
    write_expect(CTRL, ENABLE, ERROR_RESPONSE);
    write_expect(CTRL, ENABLE | FIRST | LAST, ERROR_RESPONSE);
    read_expect(CTRL, ENABLE | FIRST);
    write_expect(CTRL, FIRST, OKAY);
    bus.read(STATUS, value, response);
    if (value[1]) begin
      fail("the core is idle during its QR");
    end
    write_expect(CTRL, FIRST | ENABLE, ERROR_RESPONSE);
    write_expect(CTRL, 32'h0, ERROR_RESPONSE);
    read_expect(CTRL, FIRST);
    wait_results(5000);
    if (results_seen[0] != 1) begin
      fail("the first-node group did not come out");
    end
    wait_core_idle();
    configure(1'b1, 1'b0);
    check_counters("after the first-node group");
  endtask

  // ENABLE cleared in mid-group: the node finishes what it can, drops the rest, and reports idle.
  task automatic test_enable();
    int index;
    watchdog_cycles = 150000;
    load_scenario(0, "enable");
    load_scenario(1, "middle");
    load_scenario(2, "first");
    power_up();
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(RANDOM, 70);
    chain.set_gaps(20);

    // the model's case: ENABLE falls just after the last channel beat, while groups are still in work
    active_scenario = 0;
    mark_segment(0);
    send_segment(0, 0);
    wait_sources_empty(20000);
    wait_cycles(random_range(0, 200));
    write_expect(CTRL, 32'h0, OKAY);
    wait_core_idle();
    wait_sources_empty(5000);
    wait_results(5000);
    flushed();
    check_against_model(0, 0);
    check_counters("after the flush");

    // nothing is taken while ENABLE is 0
    active_scenario = 1;
    chain.set_gaps(0);
    sink.set_mode(ALWAYS);
    send_chain(1, 0);
    send_chain(1, 1);
    send_block(1, 0);
    inputs_closed = 1'b1;
    wait_cycles(500);
    inputs_closed = 1'b0;

    // The block comes in slowly and ENABLE falls in its middle. It is taken to its end, its group merges
    // during the flush, and the chain factor of the next group is dropped.
    channel.set_gaps(90);
    mark_segment(1);
    configure(1'b0, 1'b0);
    wait_cycles(random_range(40, 80));
    write_expect(CTRL, 32'h0, OKAY);
    wait_core_idle();
    wait_results(5000);
    flushed();
    if (channel.accepted % BLOCK_BEATS != 0 || chain.accepted % FACTOR_BEATS != 0) begin
      fail("a message was cut when ENABLE fell");
    end
    if (results_seen[1] - mark_results != 1 || dropped_count - mark_dropped != 1) begin
      fail("the flush during a block did not merge its group and drop the spare chain factor");
    end
    check_counters("after ENABLE fell during a block");

    // enabled again, one merge measured
    channel.set_gaps(0);
    configure(1'b0, 1'b0);
    merge_probe(1, 2);

    // once idle the node may change its role
    write_expect(CTRL, 32'h0, OKAY);
    wait_core_idle();
    chain_forbidden = 1'b1;
    configure(1'b1, 1'b0);
    active_scenario = 2;
    send_block(2, 0);
    wait_sources_empty(5000, 1'b1);
    wait_results(5000);
    if (results_seen[2] != 1) begin
      fail("the first-node group did not come out");
    end
    report_merges();
    check_counters("as a first node");
  endtask

  // ------------------------------------------------------------------
  // resets

  int read_wait_cycles;

  // A read of GROUPS with rst_n falling in the given wait cycle must end with ERROR.
  task automatic reset_during_read(input int offset);
    logic [31:0] value;
    int response;
    int waits;
    fork
      begin
        bus.transfer(1'b0, GROUPS, 3'd2, 32'h0, value, response, waits);
      end
      begin
        do begin
          @(posedge hclk);
        end while (!(hsel && htrans == 2'b10 && hready));
        // the address phase is taken; rst_n falls at a random point of wait cycle offset
        repeat (offset) @(posedge hclk);
        #(0.6 * hclk_period_ns * (next_random() % 1000) / 1000.0);
        core_reset();
      end
    join
    counter_after_reset(BLOCKS_IN, 1'b1, 1'b0);
    counter_after_reset(FACTORS_IN, 1'b1, 1'b0);
    // In the last three cycles the bus side holds its captured value, and a reset that has not reached it by
    // then may let the read end with OKAY.
    if (response != ERROR_RESPONSE && !(offset + 3 >= read_wait_cycles && response == OKAY && value == 0)) begin
      fail($sformatf("a read of GROUPS with rst_n falling in wait cycle %0d of %0d ended with response %0d",
                     offset, read_wait_cycles, response));
    end
  endtask

  // A counter read right after a reset. A core reset clears the counter and the read gets ERROR until the
  // core is out of reset; a bus reset alone keeps it. Beats may still come in during the read, so the value
  // must lie between the bench's counts at its start and at its end.
  task automatic counter_after_reset(input logic [11:0] address, input bit core_was_reset, input bit now);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int response;
    int waits;
    int errors;
    string reset_kind;
    reset_kind = "bus";
    if (core_was_reset) begin
      reset_kind = "core";
    end
    errors = 0;
    forever begin
      low = address == BLOCKS_IN ? blocks_received : factors_received;
      bus.transfer(1'b0, address, 3'd2, 32'h0, value, response, waits, now && errors == 0);
      if (response == OKAY) begin
        break;
      end
      if (response != ERROR_RESPONSE || !core_was_reset || errors == 20) begin
        fail($sformatf("a read of 0x%03h after a %s reset ended with response %0d", address, reset_kind, response));
      end
      errors++;
    end
    high = address == BLOCKS_IN ? blocks_received : factors_received;
    if (value - low > high - low) begin
      fail($sformatf("0x%03h read 0x%08h after a %s reset, the bench counts %0d to %0d", address, value, reset_kind,
                     low, high));
    end
  endtask

  // The access in the first hclk cycle after a reset: a bus register, a core register that may still be in
  // reset, or the two counters back to back. The caller stands at the falling edge before that cycle. Both
  // counters are read again behind it.
  task automatic first_access(input int kind, input logic [31:0] irq_enable, input bit core_was_reset = 1'b1);
    logic [31:0] value;
    int response;
    int waits;
    if (kind == CORE_REGISTER_FIRST) begin
      bus.transfer(1'b0, GROUPS, 3'd2, 32'h0, value, response, waits, 1'b1);
      if (!(response == ERROR_RESPONSE || (response == OKAY && value == 0))) begin
        fail($sformatf("GROUPS read right after a reset gave 0x%08h with response %0d", value, response));
      end
    end else if (kind == COUNTERS_FIRST) begin
      counter_after_reset(BLOCKS_IN, core_was_reset, 1'b1);
      counter_after_reset(FACTORS_IN, core_was_reset, 1'b0);
    end else begin
      bus.transfer(1'b1, IRQ_ENABLE, 3'd2, irq_enable, value, response, waits, 1'b1);
      if (response != OKAY) begin
        fail("a write in the first hclk cycle after a reset was refused");
      end
      read_expect(IRQ_ENABLE, irq_enable);
    end
    counter_after_reset(BLOCKS_IN, core_was_reset, 1'b0);
    counter_after_reset(FACTORS_IN, core_was_reset, 1'b0);
  endtask

  // rst_n at a random point while the blocks of some groups are in and their chain factors still arrive.
  // The factors that come after the reset belong to lost groups and must be dropped against newer blocks.
  task automatic core_reset_in_traffic(input int id, input int first_group, input int groups);
    for (int i = first_group; i < first_group + groups; i++) begin
      send_block(id, i);
    end
    wait_sources_empty(10000, 1'b1);
    wait_cycles(random_range(0, 1500));
    chain.set_gaps(60, 30, 300);
    for (int i = first_group; i < first_group + groups; i++) begin
      send_chain(id, i);
    end
    wait_cycles(random_range(50, 400));
    core_reset();
    @(negedge hclk);
    first_access(next_random() % 2, 32'h4);
    read_expect(CTRL, ENABLE);
    $display("rst_n in traffic: %0d chain beats of lost groups still to come", chain.queued());
    chain.set_gaps(10);
  endtask

  // The result of group index from middle comes out and waits. The pause holds cout_ready low for longer
  // than any run, and pause(0, 0) ends it.
  task automatic hold_result(input int index);
    sink.pause(0, 1000000);
    send_block(1, index);
    send_chain(1, index);
    wait_output_held();
  endtask

  // first beat of the held result checked at the port
  task automatic wait_output_held();
    longint deadline;
    logic [CHAIN_WIDTH-1:0] wanted;
    deadline = cycle + 5000;
    while (cout_valid !== 1'b1) begin
      if (cycle > deadline) begin
        fail("the result to hold did not come out");
      end
      @(posedge clk);
    end
    if (cout_ready !== 1'b0 || expect_tag.size() != 1) begin
      fail($sformatf("cout_ready is %b with %0d results expected", cout_ready, expect_tag.size()));
    end
    wanted = expected_beats[result_start[1][find_result(1, expect_tag[0])]];
    if ({cout_tag, cout_exp, cout_last, cout_data} !== wanted) begin
      $display("  seen     %s", beat_text({cout_tag, cout_exp, cout_last, cout_data}));
      $display("  expected %s", beat_text(wanted));
      fail("the held output beat differs");
    end
  endtask

  // An output beat waits, and rst_n falls just after a falling clk edge. The block and chain factor of group
  // next are offered in the cycle after rising edge 3 + offset with rst_n low, so offset 0 offers them in the
  // first cycle of the core reset. Offset -1 has them taken before the reset, which cuts both messages, and
  // otherwise they are taken whole after it. With keep set, their result is held for the next reset.
  task automatic reset_at_held_output(input int offset, input int next, input bit keep);
    int results;
    int withdrawn;
    bit cut;
    cut = offset < 0;
    results = results_seen[1];
    withdrawn = withdrawals;

    // shortest rst_n, the next group pushed just after the chosen edge
    @(negedge clk);
    #(0.1 * clk_period_ns);
    rst_n = 1'b0;
    fork
      repeat (8) @(posedge clk);
      repeat (3) @(posedge hclk);
      begin
        repeat (3 + offset) @(posedge clk);
        send_block(1, next);
        send_chain(1, next);
        @(posedge clk);
        if (ch_tvalid !== 1'b1 || cin_valid !== 1'b1) begin
          fail("the next group was not offered at the chosen edge");
        end
      end
    join
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    core_reset_done();
    // ERROR was cleared with the node quiet, so no event from before the reset can reach it
    error_unknown = '0;
    if (withdrawals != withdrawn + 1) begin
      fail("the waiting output beat was not withdrawn by rst_n");
    end

    if (keep) begin
      wait_output_held();
    end else begin
      sink.pause(0, 0);
      wait_sources_empty(2000);
      wait_results(5000);
    end
    wait_cycles(40);
    if (results_seen[1] != results + (cut || keep ? 0 : 1) || blocks_received != 1 || factors_received != 1
        || dropped_count != (cut ? 2 : 0) || error_bits != (cut ? BLOCK_LENGTH | CHAIN_LENGTH : 3'b000)) begin
      fail($sformatf("rst_n with the next group offered at offset %0d: %0d results, %0d blocks, %0d chain messages, %0d dropped, ERROR 0x%0h",
                     offset, results_seen[1] - results, blocks_received, factors_received, dropped_count,
                     error_bits));
    end
    check_counters($sformatf("after rst_n with the next group offered at offset %0d", offset));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int response;
    int waits;
    watchdog_cycles = 250000;
    // a slightly slow hclk moves the phase between the clocks from cycle to cycle
    hclk_period_ns = 2.5 * 1.0029;
    load_scenario(0, "resets");
    load_scenario(1, "middle");
    load_scenario(2, "stalls");
    if (segments[0] != 3) begin
      fail("resets must have three segments");
    end

    // from a random start at the shortest reset lengths, with a write in the first cycle after hresetn
    fork
      begin
        repeat (8) @(posedge clk);
        repeat (3) @(posedge hclk);
        #(0.1 + 0.5 * clk_period_ns * (next_random() % 1000) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        bus.checks_on = 1'b1;
        first_access(1'b0, 32'h3);
      end
    join
    wait_cycles(10);
    output_checks_on = 1'b1;
    wait_core_idle(2000);
    read_expect(ID, ID_VALUE);
    check_counters("after the first reset");

    // the usual wait of a core register read, then rst_n falling in each cycle of it
    bus.transfer(1'b0, GROUPS, 3'd2, 32'h0, value, response, read_wait_cycles);
    if (response != OKAY || read_wait_cycles < 1) begin
      fail($sformatf("a read of GROUPS had %0d wait cycles and response %0d", read_wait_cycles, response));
    end
    $display("a core register read waits %0d hclk cycles", read_wait_cycles);
    for (int offset = 0; offset < read_wait_cycles; offset++) begin
      reset_during_read(offset);
      wait_core_idle(2000);
    end

    // hresetn in each wait cycle: the read is abandoned and the next one is served
    for (int offset = 0; offset < read_wait_cycles; offset++) begin
      fork
        bus.transfer(1'b0, GROUPS, 3'd2, 32'h0, value, response, waits);
        begin
          do begin
            @(posedge hclk);
          end while (!(hsel && htrans == 2'b10 && hready));
          repeat (offset) @(posedge hclk);
          bus_reset();
        end
      join
      if (response != ABANDONED) begin
        fail($sformatf("hresetn in wait cycle %0d did not end the waiting read", offset));
      end
      read_expect(GROUPS, 32'h0);
      read_expect(IRQ_ENABLE, 32'h0);
      counter_after_reset(BLOCKS_IN, 1'b0, 1'b0);
      counter_after_reset(FACTORS_IN, 1'b0, 1'b0);
    end
    clear_errors();

    // the model's segment 0, then rst_n from idle with the clock gates closed
    configure(scenario_first[0], scenario_last[0]);
    sink.set_mode(RANDOM, 80);
    channel.set_gaps(10);
    chain.set_gaps(10);
    active_scenario = 0;
    mark_segment(0);
    send_segment(0, 0);
    finish_traffic(20000);
    check_against_model(0, 0);
    check_counters("after segment 0");
    wait_cycles(500);
    core_reset();
    @(negedge hclk);
    first_access(1'b1, 32'h0);
    wait_core_idle(2000);
    check_counters("after a reset from idle");
    read_expect(CTRL, ENABLE);
    clear_errors();

    // segment 1 starts with the chain factors of the groups that the reset lost
    mark_segment(0);
    send_segment(0, 1);
    finish_traffic(20000);
    check_against_model(0, 1);
    check_counters("after segment 1");
    clear_errors();

    // the counters in the first cycle after hresetn alone keep their counts, and ENABLE falls
    bus_reset();
    first_access(COUNTERS_FIRST, 32'h0, 1'b0);
    read_expect(CTRL, 32'h0);
    wait_core_idle(2000);
    configure(scenario_first[0], scenario_last[0]);

    // rst_n alone in traffic, then the next groups past the stale chain factors
    active_scenario = 1;
    core_reset_in_traffic(1, 0, 4);
    for (int i = 4; i < 6; i++) begin
      send_block(1, i);
      send_chain(1, i);
    end
    finish_traffic(30000);
    check_counters("after rst_n in traffic");
    clear_errors();

    // hresetn alone in traffic: ENABLE falls, the node flushes, and software enables it again
    active_scenario = 2;
    configure(1'b0, 1'b0);
    for (int i = 0; i < 3; i++) begin
      send_block(2, i);
      send_chain(2, i);
    end
    wait_cycles(random_range(300, 2500));
    bus_reset();
    first_access(BUS_REGISTER_FIRST, 32'h1, 1'b0);
    read_expect(CTRL, 32'h0);
    wait_core_idle(20000);
    wait_results(5000);
    flushed();
    check_counters("after hresetn");
    clear_errors();
    configure(1'b0, 1'b0);
    finish_traffic(30000);
    check_counters("after the traffic left from hresetn");
    clear_errors();

    // both resets overlapping at their shortest, in traffic
    configure(1'b0, 1'b0);
    for (int i = 3; i < 6; i++) begin
      send_block(2, i);
      send_chain(2, i);
    end
    wait_cycles(random_range(300, 2500));
    fork
      core_reset();
      begin
        #(clk_period_ns * (next_random() % 6));
        bus_reset();
      end
    join
    @(negedge hclk);
    first_access(1'b0, 32'h2);
    read_expect(CTRL, 32'h0);
    wait_core_idle(2000);
    check_counters("after both resets");
    configure(1'b0, 1'b0);
    finish_traffic(30000);
    check_counters("after the traffic left from both resets");
    write_expect(CTRL, 32'h0, OKAY);
    wait_core_idle();
    flushed();
    clear_errors();

    // the counters in the first cycle after rst_n from idle
    check_counters("before rst_n from idle");
    core_reset();
    @(negedge hclk);
    first_access(COUNTERS_FIRST, 32'h0);
    wait_core_idle(2000);

    // both resets from idle, then the model's segment 2
    wait_cycles(500);
    fork
      core_reset();
      bus_reset();
    join
    @(negedge hclk);
    first_access(1'b0, 32'h0);
    wait_core_idle(2000);
    check_counters("after both resets from idle");
    clear_errors();
    active_scenario = 0;
    configure(1'b0, 1'b0);
    mark_segment(0);
    send_segment(0, 2);
    finish_traffic(30000);
    check_against_model(0, 2);
    check_counters("after segment 2");

    // rst_n with an output beat waiting, and the next group offered around the first cycle of the core reset
    configure(1'b0, 1'b0);
    sink.set_mode(ALWAYS);
    channel.set_gaps(0);
    chain.set_gaps(0);
    clear_errors();
    active_scenario = 1;
    hold_result(0);
    reset_at_held_output(0, 1, 1'b0);
    hold_result(2);
    reset_at_held_output(1, 3, 1'b1);
    reset_at_held_output(-1, 4, 1'b0);
  endtask

  // ------------------------------------------------------------------

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "last_workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    random_state = seed * 32'h2c1b_3c6d + 32'h297a_2d39;
    if (random_state == 0) begin
      random_state = 1;
    end
    hclk_period_ns = 2.5;
    hclk_offset_ns = 2.5 * (next_random() % 1000) / 1000.0;
    channel.seed(seed + 11);
    chain.seed(seed + 23);
    sink.seed(seed + 37);
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);
    start_clocks();

    case (test_name)
      "last_workload": test_last_workload();
      "middle": test_middle();
      "first": test_first("first");
      "first_last": test_first("first_last");
      "stalls": test_stalls();
      "errors": test_errors();
      "registers": test_registers();
      "enable": test_enable();
      "resets": test_resets();
      default: fail("no such test");
    endcase
    final_drain();

    $display("%0d output beats checked, %0d bus transfers, %0d cycles", output_beats, bus.transfers, cycle);
    if (!failed && !bus.failed && !sink.failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
