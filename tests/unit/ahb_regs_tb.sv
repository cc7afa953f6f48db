// Unit testbench of ahb_regs with reg_bridge, both reset synchronizers and two asynchronous clocks
`timescale 1ps/1ps
module ahb_regs_tb;
  import io_test_pkg::*;

  localparam int CLK_PERIOD = 1000;
  localparam int RST_N_LOW = 8000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_LAST_SENT = 12'h01c;

  localparam logic [2:0] WORD = 3'b010;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [31:0] wdata;
    logic [31:0] wdata_late;
  } request_t;

  typedef struct {
    logic done;
    logic aborted;
    logic resp;
    logic [31:0] rdata;
    int waits;
    int plain_waits;
    longint sample_time;
    longint end_time;
  } result_t;

  // clocks: hclk gets a random phase and a small drift, so that every
  // alignment with clk comes up during a run
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int hclk_period = 2500;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    int seed_value;
    int offset;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    hclk_period = below(2) == 0 ? 2501 + int'(below(3)) : 2499 - int'(below(3));
    offset = int'(below(2500));
    #(offset);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2);
      hclk = 1'b0;
      #(hclk_period - hclk_period / 2);
    end
  end

  // resets
  logic rst_n;
  logic hresetn;
  logic core_rst;
  logic core_rst_bus;

  // bus
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;

  // crossing
  logic ctrl_enable;
  logic ctrl_first;
  logic ctrl_last;
  logic read_req;
  logic read_ack;
  logic [31:0] snap_groups;
  logic [31:0] snap_dropped;
  logic [11:0] snap_last_sent;
  logic [2:0] error_req;
  logic [2:0] error_ack;
  logic core_idle;

  // core side
  logic cfg_enable;
  logic cfg_first;
  logic cfg_last;
  logic [31:0] groups;
  logic [31:0] dropped;
  logic [11:0] last_sent;
  logic err_block;
  logic err_chain;
  logic err_tag;
  logic core_busy;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  reset_sync u_bus_view_reset (
    .clk(hclk),
    .rst_n(rst_n),
    .rst(core_rst_bus)
  );

  ahb_regs u_regs (
    .hclk(hclk),
    .rst(!hresetn),
    .core_rst(core_rst_bus),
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
    .ctrl_enable(ctrl_enable),
    .ctrl_first(ctrl_first),
    .ctrl_last(ctrl_last),
    .read_req(read_req),
    .read_ack(read_ack),
    .snap_groups(snap_groups),
    .snap_dropped(snap_dropped),
    .snap_last_sent(snap_last_sent),
    .error_req(error_req),
    .error_ack(error_ack),
    .core_idle(core_idle)
  );

  reg_bridge u_bridge (
    .clk(clk),
    .rst(core_rst),
    .ctrl_enable(ctrl_enable),
    .ctrl_first(ctrl_first),
    .ctrl_last(ctrl_last),
    .cfg_enable(cfg_enable),
    .cfg_first(cfg_first),
    .cfg_last(cfg_last),
    .read_req(read_req),
    .read_ack(read_ack),
    .groups(groups),
    .dropped(dropped),
    .last_sent(last_sent),
    .snap_groups(snap_groups),
    .snap_dropped(snap_dropped),
    .snap_last_sent(snap_last_sent),
    .err_block(err_block),
    .err_chain(err_chain),
    .err_tag(err_tag),
    .error_req(error_req),
    .error_ack(error_ack),
    .sequencer_idle(!core_busy),
    .ingest_idle(1'b1),
    .chain_rx_idle(1'b1),
    .chain_tx_idle(1'b1),
    .core_idle(core_idle)
  );

  // one slave on the bus
  assign hready = hreadyout;

  int failures = 0;
  int break_check = 0;

  task automatic fail(input string message);
    failures++;
    $error("ahb_regs_tb: %s at %0t", message, $time);
  endtask

  // ---------------------------------------------------------------------
  // core model: counters cleared by the core reset, error pulses, counting
  logic counting = 1'b0;

  always @(negedge clk) begin
    if (core_rst) begin
      groups <= '0;
      dropped <= '0;
      last_sent <= '0;
    end else if (counting) begin
      groups <= groups + 32'd1;
      dropped <= dropped + 32'd3;
    end
  end

  task automatic core_counters(input logic [31:0] groups_value, input logic [31:0] dropped_value, input logic [11:0] last_value);
    @(negedge clk);
    groups <= groups_value;
    dropped <= dropped_value;
    last_sent <= last_value;
  endtask

  task automatic error_pulse(input int kind);
    @(negedge clk);
    err_block <= kind == 0;
    err_chain <= kind == 1;
    err_tag <= kind == 2;
    @(negedge clk);
    err_block <= 1'b0;
    err_chain <= 1'b0;
    err_tag <= 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master: drives at the falling edge of hclk, looks at the
  // slave 1 ps later, and pipelines whatever is queued
  request_t requests [$];
  request_t issued [int];
  result_t results [int];
  int submitted = 0;
  int addr_id = -1;
  int data_id = -1;
  int queue_ids [$];
  logic hready_seen = 1'b1;
  logic hresetn_seen = 1'b0;
  logic prev_error_first = 1'b0;
  logic data_resp = 1'b0;
  logic [31:0] data_rdata;
  int data_waits = 0;
  int data_plain_waits = 0;
  longint rst_n_fall_time = 0;
  longint bus_release_time = 0;

  function automatic int submit(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size, input logic [1:0] trans, input logic select);
    return submit_late(addr, write, wdata, wdata, size, trans, select);
  endfunction

  // A wdata_late other than wdata breaks the rule that hwdata holds through
  // wait states: the master drives it from the second data-phase cycle on, to
  // show which cycle the slave takes hwdata from.
  function automatic int submit_late(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [31:0] wdata_late, input logic [2:0] size, input logic [1:0] trans, input logic select);
    request_t request;
    request = '{addr: addr, write: write, size: size, trans: trans, select: select, wdata: wdata, wdata_late: wdata_late};
    requests.push_back(request);
    queue_ids.push_back(submitted);
    results[submitted] = '{done: 1'b0, aborted: 1'b0, resp: 1'b0, rdata: '0, waits: 0, plain_waits: 0, sample_time: 0, end_time: 0};
    submitted++;
    return submitted - 1;
  endfunction

  always @(negedge hclk) begin
    // the rising edge that has just passed
    if (!hresetn_seen) begin
      if (addr_id >= 0) begin
        results[addr_id].done = 1'b1;
        results[addr_id].aborted = 1'b1;
      end
      if (data_id >= 0) begin
        results[data_id].done = 1'b1;
        results[data_id].aborted = 1'b1;
      end
      addr_id = -1;
      data_id = -1;
      data_waits = 0;
      data_plain_waits = 0;
      data_resp = 1'b0;
    end else if (hready_seen) begin
      if (data_id >= 0) begin
        results[data_id].done = 1'b1;
        results[data_id].resp = data_resp;
        results[data_id].rdata = data_rdata;
        results[data_id].waits = data_waits;
        results[data_id].plain_waits = data_plain_waits;
        results[data_id].end_time = $time;
      end
      data_id = -1;
      data_waits = 0;
      data_plain_waits = 0;
      data_resp = 1'b0;
      if (addr_id >= 0) begin
        if (issued[addr_id].select && issued[addr_id].trans[1]) begin
          data_id = addr_id;
        end else begin
          results[addr_id].done = 1'b1;
          results[addr_id].end_time = $time;
        end
      end
      addr_id = -1;
    end else if (data_id >= 0) begin
      data_waits++;
    end

    // a queued request goes into the address phase
    if (addr_id < 0 && requests.size() > 0 && hresetn) begin
      addr_id = queue_ids.pop_front();
      issued[addr_id] = requests.pop_front();
    end

    if (addr_id >= 0) begin
      hsel = issued[addr_id].select;
      haddr = issued[addr_id].addr;
      htrans = issued[addr_id].trans;
      hwrite = issued[addr_id].write;
      hsize = issued[addr_id].size;
    end else begin
      hsel = below(2) == 0;
      haddr = 12'(next());
      htrans = IDLE;
      hwrite = below(2) == 0;
      hsize = 3'(below(8));
    end
    if (data_id < 0) begin
      hwdata = next();
    end else if (data_waits == 0) begin
      hwdata = issued[data_id].wdata;
    end else begin
      hwdata = issued[data_id].wdata_late;
    end

    #1;
    hresetn_seen = hresetn;
    hready_seen = hreadyout;

    // response rules
    if (hresetn_seen && $isunknown({hreadyout, hresp, irq})) begin
      fail("bus output unknown after hresetn");
    end
    if (data_id < 0 && (!hreadyout || hresp)) begin
      fail("wait or ERROR outside a data phase");
    end
    if (prev_error_first && !(hresp && hreadyout)) begin
      fail("ERROR response not two cycles long");
    end
    if (hresp && hreadyout && !prev_error_first) begin
      fail("ERROR response without its first cycle");
    end
    prev_error_first = hresp && !hreadyout;
    if (data_id >= 0 && hresp) begin
      data_resp = 1'b1;
    end
    if (data_id >= 0 && !hreadyout && !hresp) begin
      data_plain_waits++;
    end
    data_rdata = hrdata;
    if (addr_id >= 0 && hreadyout && hresetn) begin
      results[addr_id].sample_time = $time;
    end
  end

  task automatic wait_done(input int id);
    while (!results[id].done) begin
      @(negedge hclk);
    end
  endtask

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size, output result_t result);
    int id;
    id = submit(addr, write, wdata, size, NONSEQ, 1'b1);
    wait_done(id);
    result = results[id];
  endtask

  // A CTRL write takes one wait state, then OKAY, or ERROR in its two cycles.
  // Every other write takes none.
  task automatic write_timing_expect(input logic [11:0] addr, input result_t result, input string what);
    int waits_wanted;
    int plain_wanted;
    string response;
    response = result.resp ? "ERROR" : "OKAY";
    if (addr == ADDR_CTRL) begin
      waits_wanted = result.resp ? 2 : 1;
      plain_wanted = 1;
    end else begin
      waits_wanted = result.resp ? 1 : 0;
      plain_wanted = 0;
    end
    if (result.waits != waits_wanted || result.plain_waits != plain_wanted) begin
      fail($sformatf("%s: %s write to %03h took %0d wait states, %0d of them without ERROR; expected %0d and %0d", what, response, addr, result.waits, result.plain_waits, waits_wanted, plain_wanted));
    end
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata, input logic error_wanted, input string what);
    result_t result;
    transfer(addr, 1'b1, wdata, WORD, result);
    if (result.resp != error_wanted) begin
      fail($sformatf("%s: write of %08h to %03h answered %s", what, wdata, addr, result.resp ? "ERROR" : "OKAY"));
    end
    write_timing_expect(addr, result, what);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    result_t result;
    transfer(addr, 1'b0, '0, WORD, result);
    if (result.resp) begin
      fail($sformatf("%s: read of %03h answered ERROR", what, addr));
    end else if (result.rdata != value) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, result.rdata, value));
    end
    if (addr < ADDR_GROUPS && result.waits != 0) begin
      fail($sformatf("%s: read of bus register %03h took %0d wait states", what, addr, result.waits));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    result_t result;
    transfer(addr, 1'b0, '0, WORD, result);
    if (result.resp) begin
      fail($sformatf("read of %03h answered ERROR", addr));
    end
    value = result.rdata;
  endtask

  task automatic error_expect(input logic [11:0] addr, input logic write, input logic [2:0] size, input string what);
    result_t result;
    transfer(addr, write, next(), size, result);
    if (!result.resp) begin
      fail($sformatf("%s: %s of %03h size %0d answered OKAY", what, write ? "write" : "read", addr, size));
    end
    if (result.waits != 1 || result.plain_waits != 0) begin
      fail($sformatf("%s: ERROR to a %s of %03h took %0d wait states, %0d of them without ERROR", what, write ? "write" : "read", addr, result.waits, result.plain_waits));
    end
  endtask

  task automatic wait_status(input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_value(ADDR_STATUS, status);
      if (status == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stayed %08h, expected %08h", what, status, value));
  endtask

  task automatic bus_registers_expect(input logic [2:0] ctrl, input logic [2:0] error, input logic [2:0] irq_enable, input string what);
    read_expect(ADDR_ID, 32'h4453_5644, what);
    read_expect(ADDR_CTRL, {29'd0, ctrl}, what);
    read_expect(ADDR_ERROR, {29'd0, error}, what);
    read_expect(ADDR_IRQ_ENABLE, {29'd0, irq_enable}, what);
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    rst_n_fall_time = $time;
    #(RST_N_LOW);
    rst_n = 1'b1;
  endtask

  // hresetn changes well clear of the rising edge, so that a request queued
  // right after the release is sampled at the first edge with hresetn high
  task automatic bus_reset_pulse();
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    bus_release_time = $time;
  endtask

  task automatic first_cycle_expect(input int id, input string what);
    if (results[id].sample_time <= bus_release_time || results[id].sample_time > bus_release_time + hclk_period) begin
      fail($sformatf("%s: address phase not in the first cycle after hresetn rose", what));
    end
  endtask

  task automatic cfg_expect(input logic enable, input logic first, input logic last, input string what);
    repeat (6) @(negedge clk);
    if (cfg_enable !== enable || cfg_first !== first || cfg_last !== last) begin
      fail($sformatf("%s: core configuration %0b%0b%0b, expected %0b%0b%0b", what, cfg_last, cfg_first, cfg_enable, last, first, enable));
    end
  endtask

  // ---------------------------------------------------------------------
  // probes for the W1C race: the cycle in which the synchronized error
  // request rises on the bus side, and the cycle in which a clearing write
  // commits
  longint event_time [3];
  longint clear_time [3];
  logic [2:0] request_seen = '0;

  always @(negedge hclk) begin
    #2;
    for (int k = 0; k < 3; k++) begin
      if (u_regs.error_req_sync[k] && !request_seen[k]) begin
        event_time[k] = $time;
      end
      request_seen[k] = u_regs.error_req_sync[k];
      if (u_regs.commit && u_regs.write_index == 3'd3 && hwdata[k]) begin
        clear_time[k] = $time;
      end
    end
  end

  // ---------------------------------------------------------------------
  // tests
  task automatic test_power_up();
    result_t result;

    // both resets from power-up at their minimum lengths
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    #100;
    repeat (2) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    bus_release_time = $time;

    // first cycle after hresetn rises, with the core still in reset
    begin
      int id;
      id = submit(ADDR_ID, 1'b0, '0, WORD, NONSEQ, 1'b1);
      wait_done(id);
      first_cycle_expect(id, "power-up");
      if (results[id].resp || results[id].rdata != (break_check != 0 ? 32'h4453_5645 : 32'h4453_5644)) begin
        fail($sformatf("first access after hresetn: ID read %08h", results[id].rdata));
      end
    end
    read_expect(ADDR_STATUS, 32'h1, "STATUS during core reset");
    transfer(ADDR_GROUPS, 1'b0, '0, WORD, result);
    if (!result.resp) begin
      fail("read of GROUPS during core reset answered OKAY");
    end
    wait (rst_n === 1'b1);
    wait_status(32'h2, "core out of reset");
  endtask

  task automatic test_register_map();
    bus_registers_expect(3'd0, 3'd0, 3'd0, "reset values");
    read_expect(ADDR_STATUS, 32'h2, "STATUS idle");
    read_expect(ADDR_GROUPS, 32'h0, "GROUPS reset");
    read_expect(ADDR_DROPPED, 32'h0, "DROPPED reset");
    read_expect(ADDR_LAST_SENT, 32'h0, "LAST_SENT reset");

    // unused bits read 0 and ignore writes
    write_expect(ADDR_IRQ_ENABLE, 32'hffff_fffa, 1'b0, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    write_expect(ADDR_IRQ_ENABLE, 32'h0000_0000, 1'b0, "IRQ_ENABLE");
    write_expect(ADDR_CTRL, 32'hffff_fff6, 1'b0, "CTRL FIRST and LAST");
    read_expect(ADDR_CTRL, 32'h6, "CTRL");
    write_expect(ADDR_CTRL, 32'h0000_0007, 1'b0, "CTRL set ENABLE");
    cfg_expect(1'b1, 1'b1, 1'b1, "core takes FIRST and LAST");
    write_expect(ADDR_CTRL, 32'h0000_0006, 1'b0, "CTRL clear ENABLE");
    cfg_expect(1'b0, 1'b1, 1'b1, "core keeps its mode");
    wait_status(32'h2, "idle after clearing ENABLE");
    write_expect(ADDR_CTRL, 32'h0000_0000, 1'b0, "CTRL clear all");
    cfg_expect(1'b0, 1'b1, 1'b1, "core keeps its mode while disabled");

    // counters
    core_counters(32'h1234_5678, 32'h9abc_def0, 12'ha5c);
    read_expect(ADDR_GROUPS, 32'h1234_5678, "GROUPS");
    read_expect(ADDR_DROPPED, 32'h9abc_def0, "DROPPED");
    read_expect(ADDR_LAST_SENT, 32'h0000_0a5c, "LAST_SENT");

    // a write followed at once by a read of the same register
    begin
      int write_id;
      int read_id;
      write_id = submit(ADDR_IRQ_ENABLE, 1'b1, 32'h5, WORD, NONSEQ, 1'b1);
      read_id = submit(ADDR_IRQ_ENABLE, 1'b0, '0, WORD, NONSEQ, 1'b1);
      wait_done(read_id);
      if (results[write_id].resp || results[read_id].resp || results[read_id].rdata != 32'h5) begin
        fail("read right behind a write does not see it");
      end
      write_timing_expect(ADDR_IRQ_ENABLE, results[write_id], "write with a read behind it");
      write_id = submit(ADDR_CTRL, 1'b1, 32'h4, WORD, NONSEQ, 1'b1);
      read_id = submit(ADDR_CTRL, 1'b0, '0, WORD, NONSEQ, 1'b1);
      wait_done(read_id);
      if (results[write_id].resp || results[read_id].resp || results[read_id].rdata != 32'h4) begin
        fail("CTRL read right behind a write does not see it");
      end
      write_timing_expect(ADDR_CTRL, results[write_id], "CTRL write with a read behind it");
      if (results[read_id].waits != 0) begin
        fail($sformatf("CTRL read right behind a write took %0d wait states", results[read_id].waits));
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL clear");
      write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE clear");
    end
  endtask

  task automatic test_error_responses();
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_GROUPS, ADDR_DROPPED, ADDR_LAST_SENT};
    logic [11:0] unmapped [4] = '{12'h020, 12'h024, 12'h100, 12'hffc};

    write_expect(ADDR_CTRL, 32'h6, 1'b0, "setup");
    write_expect(ADDR_IRQ_ENABLE, 32'h3, 1'b0, "setup");

    foreach (read_only[i]) begin
      error_expect(read_only[i], 1'b1, WORD, "read-only register");
    end
    foreach (unmapped[i]) begin
      error_expect(unmapped[i], 1'b0, WORD, "unmapped address");
      error_expect(unmapped[i], 1'b1, WORD, "unmapped address");
    end
    for (int offset = 1; offset < 4; offset++) begin
      error_expect(ADDR_CTRL + 12'(offset), 1'b1, WORD, "unaligned address");
      error_expect(ADDR_IRQ_ENABLE + 12'(offset), 1'b0, WORD, "unaligned address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        error_expect(ADDR_CTRL, 1'b1, 3'(size), "not a word");
        error_expect(ADDR_ID, 1'b0, 3'(size), "not a word");
        error_expect(ADDR_GROUPS, 1'b0, 3'(size), "not a word");
      end
    end
    bus_registers_expect(3'd6, 3'd0, 3'd3, "after ERROR responses");

    // IDLE and BUSY with hsel, and NONSEQ without hsel, change nothing
    begin
      int id;
      id = submit(ADDR_CTRL, 1'b1, 32'h0, WORD, IDLE, 1'b1);
      id = submit(ADDR_CTRL, 1'b1, 32'h0, WORD, BUSY, 1'b1);
      id = submit(ADDR_IRQ_ENABLE, 1'b1, 32'h0, WORD, NONSEQ, 1'b0);
      id = submit(ADDR_ERROR, 1'b0, 32'h0, WORD, BUSY, 1'b1);
      wait_done(id);
    end
    bus_registers_expect(3'd6, 3'd0, 3'd3, "after IDLE and BUSY");

    write_expect(ADDR_CTRL, 32'h0, 1'b0, "cleanup");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "cleanup");
  endtask

  task automatic test_ctrl_lock();
    core_busy = 1'b0;
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "enable as first node");
    cfg_expect(1'b1, 1'b1, 1'b0, "first node");

    // while enabled, FIRST and LAST are static
    write_expect(ADDR_CTRL, 32'h1, 1'b1, "clear FIRST while enabled");
    write_expect(ADDR_CTRL, 32'h7, 1'b1, "set LAST while enabled");
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "same value while enabled");
    read_expect(ADDR_CTRL, 32'h3, "CTRL unchanged");

    // the core gets busy; clearing ENABLE is still accepted
    core_busy = 1'b1;
    wait_status(32'h0, "core busy");
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "same value while busy");
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "clear ENABLE while busy");
    cfg_expect(1'b0, 1'b1, 1'b0, "disabled while busy");
    write_expect(ADDR_CTRL, 32'h3, 1'b1, "set ENABLE while busy");
    write_expect(ADDR_CTRL, 32'h0, 1'b1, "clear FIRST while busy");
    write_expect(ADDR_CTRL, 32'h6, 1'b1, "set LAST while busy");
    read_expect(ADDR_CTRL, 32'h2, "CTRL unchanged while busy");

    // idle again: the mode may change, then ENABLE may be set
    core_busy = 1'b0;
    wait_status(32'h2, "core idle");
    write_expect(ADDR_CTRL, 32'h4, 1'b0, "last node while idle");
    cfg_expect(1'b0, 1'b1, 1'b0, "mode taken only when enabled");
    write_expect(ADDR_CTRL, 32'h5, 1'b0, "enable as last node");
    cfg_expect(1'b1, 1'b0, 1'b1, "last node");

    // right after ENABLE is cleared, CORE_IDLE reads 0 until the core answers
    begin
      result_t result;
      write_expect(ADDR_CTRL, 32'h4, 1'b0, "clear ENABLE while idle");
      transfer(ADDR_CTRL, 1'b1, 32'h5, WORD, result);
      if (!result.resp) begin
        fail("ENABLE set again before the core has seen it fall");
      end
      wait_status(32'h2, "idle after clearing ENABLE");
      write_expect(ADDR_CTRL, 32'h5, 1'b0, "enable again");
    end

    // the same with the second write in the data phase of the first
    begin
      int clear_id;
      int set_id;
      clear_id = submit(ADDR_CTRL, 1'b1, 32'h4, WORD, NONSEQ, 1'b1);
      set_id = submit(ADDR_CTRL, 1'b1, 32'h5, WORD, NONSEQ, 1'b1);
      wait_done(set_id);
      if (results[clear_id].resp || !results[set_id].resp) begin
        fail("pipelined clear and set of ENABLE not answered OKAY then ERROR");
      end
      write_timing_expect(ADDR_CTRL, results[clear_id], "pipelined clear of ENABLE");
      write_timing_expect(ADDR_CTRL, results[set_id], "pipelined set of ENABLE");
      wait_status(32'h2, "idle after clearing ENABLE");
      write_expect(ADDR_CTRL, 32'h5, 1'b0, "enable again");
    end
    write_expect(ADDR_CTRL, 32'h4, 1'b0, "cleanup");
    wait_status(32'h2, "cleanup");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "cleanup");
  endtask

  // The CTRL lock judges hwdata as it stands in the first data-phase cycle,
  // and that value is the one written. The master drives another value in
  // the wait state, whose verdict is the opposite or whose value differs.
  task automatic test_ctrl_sampling();
    int id;
    int read_id;
    core_busy = 1'b0;
    wait_status(32'h2, "idle");
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "enable as first node");

    // allowed value, then a refused one (FIRST cleared while enabled)
    id = submit_late(ADDR_CTRL, 1'b1, 32'h3, 32'h1, WORD, NONSEQ, 1'b1);
    wait_done(id);
    if (results[id].resp) begin
      fail("CTRL write of an allowed value answered ERROR after a refused value in its wait state");
    end
    write_timing_expect(ADDR_CTRL, results[id], "allowed value, then a refused one");
    read_expect(ADDR_CTRL, 32'h3, "allowed value, then a refused one");

    // refused value, then an allowed one (ENABLE cleared)
    id = submit_late(ADDR_CTRL, 1'b1, 32'h1, 32'h2, WORD, NONSEQ, 1'b1);
    wait_done(id);
    if (!results[id].resp) begin
      fail("CTRL write of a refused value answered OKAY after an allowed value in its wait state");
    end
    write_timing_expect(ADDR_CTRL, results[id], "refused value, then an allowed one");
    read_expect(ADDR_CTRL, 32'h3, "refused value, then an allowed one");
    cfg_expect(1'b1, 1'b1, 1'b0, "core after a refused CTRL write");

    // two allowed values: the first is written
    id = submit_late(ADDR_CTRL, 1'b1, 32'h2, 32'h3, WORD, NONSEQ, 1'b1);
    wait_done(id);
    if (results[id].resp) begin
      fail("CTRL write clearing ENABLE answered ERROR");
    end
    write_timing_expect(ADDR_CTRL, results[id], "two allowed values");
    read_expect(ADDR_CTRL, 32'h2, "two allowed values");
    cfg_expect(1'b0, 1'b1, 1'b0, "core after clearing ENABLE");

    // a read right behind a refused CTRL write sees the old value
    core_busy = 1'b1;
    wait_status(32'h0, "core busy");
    id = submit(ADDR_CTRL, 1'b1, 32'h3, WORD, NONSEQ, 1'b1);
    read_id = submit(ADDR_CTRL, 1'b0, '0, WORD, NONSEQ, 1'b1);
    wait_done(read_id);
    if (!results[id].resp || results[read_id].resp || results[read_id].rdata != 32'h2) begin
      fail($sformatf("CTRL read right behind a refused write gave %08h", results[read_id].rdata));
    end
    write_timing_expect(ADDR_CTRL, results[id], "refused write with a read behind it");
    if (results[read_id].waits != 0) begin
      fail($sformatf("CTRL read right behind a refused write took %0d wait states", results[read_id].waits));
    end

    core_busy = 1'b0;
    wait_status(32'h2, "cleanup");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "cleanup");
  endtask

  // ---------------------------------------------------------------------
  // CTRL lock as a whole: every written value against every CTRL value,
  // with the core idle and busy
  function automatic logic ctrl_accepted(input logic [2:0] ctrl, input logic [2:0] value, input logic idle);
    if (value == ctrl) begin
      return 1'b1;
    end
    if (ctrl[0]) begin
      return value[2:1] == ctrl[2:1];
    end
    return idle;
  endfunction

  task automatic ctrl_setup(input logic [2:0] ctrl, input logic idle);
    logic [31:0] current;
    core_busy = 1'b0;
    wait_status(32'h2, "setup idle");
    read_value(ADDR_CTRL, current);
    if (current[0]) begin
      write_expect(ADDR_CTRL, current & 32'h6, 1'b0, "setup clear ENABLE");
      wait_status(32'h2, "setup after clearing ENABLE");
    end
    write_expect(ADDR_CTRL, {29'd0, ctrl & 3'b110}, 1'b0, "setup mode");
    if (ctrl[0]) begin
      write_expect(ADDR_CTRL, {29'd0, ctrl}, 1'b0, "setup ENABLE");
    end
    if (!idle) begin
      core_busy = 1'b1;
      wait_status(32'h0, "setup busy");
    end
  endtask

  task automatic test_ctrl_table();
    int accepted = 0;
    int refused = 0;
    for (int idle = 0; idle < 2; idle++) begin
      for (int ctrl = 0; ctrl < 8; ctrl++) begin
        for (int value = 0; value < 8; value++) begin
          logic want;
          string what;
          want = ctrl_accepted(3'(ctrl), 3'(value), 1'(idle));
          what = $sformatf("CTRL %0d, CORE_IDLE %0d, write %0d", ctrl, idle, value);
          ctrl_setup(3'(ctrl), 1'(idle));
          write_expect(ADDR_CTRL, 32'(value), !want, what);
          read_expect(ADDR_CTRL, want ? 32'(value) : 32'(ctrl), what);
          if (want) begin
            accepted++;
          end else begin
            refused++;
          end
        end
      end
    end
    core_busy = 1'b0;
    $display("ahb_regs_tb: CTRL table: %0d writes accepted, %0d refused", accepted, refused);
    ctrl_setup(3'd0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // CORE_IDLE hold-off: k idle transfers between the answer cycle of a
  // write and the next address phase
  task automatic idle_transfers(input int count);
    int id;
    for (int i = 0; i < count; i++) begin
      id = submit(ADDR_ID, 1'b0, '0, WORD, IDLE, 1'b1);
    end
  endtask

  task automatic test_idle_holdoff();
    int first_id;
    int second_id;
    longint distance;
    core_busy = 1'b0;
    for (int k = 0; k < 10; k++) begin
      // STATUS read whose address phase is k cycles after the answer cycle of the clear
      ctrl_setup(3'd1, 1'b1);
      wait_status(32'h2, "before the clear");
      first_id = submit(ADDR_CTRL, 1'b1, 32'h0, WORD, NONSEQ, 1'b1);
      idle_transfers(k);
      second_id = submit(ADDR_STATUS, 1'b0, '0, WORD, NONSEQ, 1'b1);
      wait_done(second_id);
      distance = (results[second_id].sample_time - results[first_id].sample_time) / hclk_period;
      if (distance != k + 2) begin
        fail($sformatf("hold-off: STATUS address phase %0d cycles after the clear's, not %0d", distance, k + 2));
      end
      if (results[first_id].resp || results[second_id].resp || results[second_id].rdata != (k < 7 ? 32'h0 : 32'h2)) begin
        fail($sformatf("hold-off: STATUS read %0d cycles after the answer cycle of a clear gave %08h", k, results[second_id].rdata));
      end

      // write that sets ENABLE again, its address phase k cycles after the answer cycle
      ctrl_setup(3'd1, 1'b1);
      wait_status(32'h2, "before the clear");
      first_id = submit(ADDR_CTRL, 1'b1, 32'h0, WORD, NONSEQ, 1'b1);
      idle_transfers(k);
      second_id = submit(ADDR_CTRL, 1'b1, 32'h1, WORD, NONSEQ, 1'b1);
      wait_done(second_id);
      if (results[first_id].resp || results[second_id].resp != (k < 6)) begin
        fail($sformatf("hold-off: ENABLE set %0d cycles after the answer cycle of a clear answered %s", k, results[second_id].resp ? "ERROR" : "OKAY"));
      end
      write_timing_expect(ADDR_CTRL, results[second_id], "set behind a clear");
    end

    // neither a write that leaves ENABLE at 0 nor a refused one starts the hold-off
    ctrl_setup(3'd0, 1'b1);
    wait_status(32'h2, "before a write of 0");
    first_id = submit(ADDR_CTRL, 1'b1, 32'h0, WORD, NONSEQ, 1'b1);
    second_id = submit(ADDR_STATUS, 1'b0, '0, WORD, NONSEQ, 1'b1);
    wait_done(second_id);
    if (results[first_id].resp || results[second_id].rdata != 32'h2) begin
      fail($sformatf("hold-off: STATUS right behind a write of 0 with ENABLE at 0 gave %08h", results[second_id].rdata));
    end
    ctrl_setup(3'd1, 1'b1);
    wait_status(32'h2, "before a refused write");
    first_id = submit(ADDR_CTRL, 1'b1, 32'h2, WORD, NONSEQ, 1'b1);
    second_id = submit(ADDR_STATUS, 1'b0, '0, WORD, NONSEQ, 1'b1);
    wait_done(second_id);
    if (!results[first_id].resp || results[second_id].rdata != 32'h2) begin
      fail($sformatf("hold-off: STATUS right behind a refused write gave %08h", results[second_id].rdata));
    end
    ctrl_setup(3'd0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // hresetn low at the end of the wait state or of the answer cycle of a
  // CTRL write: the write is lost and the slave answers (1, 0) meanwhile
  task automatic test_ctrl_bus_reset();
    for (int late = 0; late < 2; late++) begin
      int id;
      ctrl_setup(3'd0, 1'b1);
      wait_status(32'h2, "before the write");
      id = submit(ADDR_CTRL, 1'b1, 32'h3, WORD, NONSEQ, 1'b1);
      if (late == 0) begin
        wait (u_regs.ctrl_wait === 1'b1);
        #100;
      end else begin
        wait (u_regs.ctrl_decide === 1'b1);
        #100;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail("CTRL write not answered OKAY in the cycle before hresetn");
        end
      end
      hresetn = 1'b0;
      repeat (2) begin
        @(posedge hclk);
        #100;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b, hresp %b while hresetn is low", hreadyout, hresp));
        end
      end
      hresetn = 1'b1;
      bus_release_time = $time;
      wait_done(id);
      if (!results[id].aborted) begin
        fail("CTRL write was not abandoned by hresetn");
      end
      read_expect(ADDR_CTRL, 32'h0, late == 0 ? "hresetn at the end of the wait state" : "hresetn at the end of the answer cycle");
      cfg_expect(1'b0, 1'b0, 1'b0, "core after a CTRL write cut by hresetn");
    end
  endtask

  task automatic test_errors_and_irq();
    logic [31:0] value;
    int coincident = 0;

    for (int k = 0; k < 3; k++) begin
      error_pulse(k);
      for (int i = 0; i < 20; i++) begin
        read_value(ADDR_ERROR, value);
        if (value != 0) begin
          break;
        end
      end
      if (value != 32'(1 << k)) begin
        fail($sformatf("error kind %0d gave ERROR %08h", k, value));
      end
      if (irq) begin
        fail("irq without its enable");
      end
      write_expect(ADDR_IRQ_ENABLE, 32'(7 & ~(1 << k)), 1'b0, "other enables");
      @(negedge hclk);
      @(negedge hclk);
      if (irq) begin
        fail("irq from another bit's enable");
      end
      write_expect(ADDR_IRQ_ENABLE, 32'(1 << k), 1'b0, "enable");
      @(negedge hclk);
      @(negedge hclk);
      if (!irq) begin
        fail($sformatf("no irq for ERROR bit %0d", k));
      end
      write_expect(ADDR_ERROR, 32'(7 & ~(1 << k)), 1'b0, "W1C other bits");
      read_expect(ADDR_ERROR, 32'(1 << k), "sticky");
      write_expect(ADDR_ERROR, 32'(1 << k), 1'b0, "W1C");
      read_expect(ADDR_ERROR, 32'h0, "cleared");
      @(negedge hclk);
      @(negedge hclk);
      if (irq) begin
        fail("irq after clearing");
      end
      write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "cleanup");
    end

    // two errors of one kind close together set the bit
    error_pulse(1);
    error_pulse(1);
    repeat (40) @(negedge clk);
    read_expect(ADDR_ERROR, 32'h2, "two errors");
    write_expect(ADDR_ERROR, 32'h7, 1'b0, "cleanup");

    // a clearing write in the same cycle as a new error leaves the bit set
    for (int i = 0; i < 200; i++) begin
      int kind;
      int id;
      logic [31:0] got;
      logic want;
      kind = int'(below(3));
      event_time[kind] = 0;
      clear_time[kind] = 0;
      fork
        begin
          repeat (below(40)) @(negedge clk);
          error_pulse(kind);
        end
        begin
          repeat (8) @(negedge hclk);
          id = submit(ADDR_ERROR, 1'b1, 32'(1 << kind), WORD, NONSEQ, 1'b1);
          wait_done(id);
        end
      join
      repeat (20) @(negedge hclk);
      read_value(ADDR_ERROR, got);
      want = event_time[kind] >= clear_time[kind];
      if (event_time[kind] == clear_time[kind]) begin
        coincident++;
      end
      if (got[kind] != want || (got & ~32'(1 << kind)) != 0) begin
        fail($sformatf("ERROR %08h after an event at %0t and a clear at %0t", got, event_time[kind], clear_time[kind]));
      end
      write_expect(ADDR_ERROR, 32'h7, 1'b0, "cleanup");
    end
    if (coincident == 0) begin
      fail("no clearing write met a new error in one cycle");
    end
    $display("ahb_regs_tb: %0d clearing writes met a new error in the same cycle", coincident);
  endtask

  task automatic test_counting_reads();
    logic [31:0] lower;
    logic [31:0] upper;
    int worst = 0;
    core_counters(32'h0, 32'h0, 12'h0);
    @(posedge clk);
    counting = 1'b1;
    for (int i = 0; i < 30; i++) begin
      result_t result;
      lower = groups;
      transfer(i % 2 == 0 ? ADDR_GROUPS : ADDR_DROPPED, 1'b0, '0, WORD, result);
      upper = groups;
      if (result.resp) begin
        fail("counter read answered ERROR");
      end else if (i % 2 == 0 && (result.rdata < lower || result.rdata > upper)) begin
        fail($sformatf("GROUPS read %0d outside %0d to %0d", result.rdata, lower, upper));
      end else if (i % 2 == 1 && (result.rdata < 3 * lower || result.rdata > 3 * upper || result.rdata % 3 != 0)) begin
        fail($sformatf("DROPPED read %0d outside %0d to %0d", result.rdata, 3 * lower, 3 * upper));
      end
      if (result.waits > worst) begin
        worst = result.waits;
      end
    end
    @(posedge clk);
    counting = 1'b0;
    $display("ahb_regs_tb: a core-owned read took up to %0d wait states", worst);
  endtask

  task automatic test_core_reset_during_read();
    int errors = 0;
    int okays = 0;
    for (int step = 0; step < 64; step++) begin
      int id;
      logic [31:0] value;
      value = 32'hc0de_0000 + 32'(step) + 32'd1;
      wait_status(32'h2, "before the read");
      core_counters(32'h0, value, 12'h0);
      id = submit(ADDR_DROPPED, 1'b0, '0, WORD, NONSEQ, 1'b1);
      while (data_id != id) begin
        @(negedge hclk);
      end
      #(step * 317);
      fork
        core_reset_pulse();
        wait_done(id);
      join
      if (results[id].resp) begin
        errors++;
      end else begin
        okays++;
        if (results[id].rdata != value) begin
          fail($sformatf("read cut by a core reset gave %08h, expected %08h", results[id].rdata, value));
        end
        // The bus sees the core reset within three edges, and a response
        // cannot end earlier than three edges after the capture.
        if (rst_n_fall_time + longint'(7 * hclk_period / 2) + 10 < results[id].end_time) begin
          fail($sformatf("read answered OKAY %0d ps after rst_n fell", results[id].end_time - rst_n_fall_time));
        end
      end
      wait (rst_n === 1'b1);
    end
    if (errors == 0 || okays == 0) begin
      fail($sformatf("core reset sweep gave %0d ERROR and %0d OKAY", errors, okays));
    end
    $display("ahb_regs_tb: core reset during a read: %0d ERROR, %0d OKAY with the right value", errors, okays);

    // bus registers survive a core reset, and the core sees ENABLE again
    wait_status(32'h2, "after the sweep");
    write_expect(ADDR_CTRL, 32'h5, 1'b0, "enable before core reset");
    write_expect(ADDR_IRQ_ENABLE, 32'h6, 1'b0, "irq enable before core reset");
    core_reset_pulse();
    bus_registers_expect(3'd5, 3'd0, 3'd6, "after core reset");
    wait_status(32'h2, "after core reset");
    cfg_expect(1'b1, 1'b0, 1'b1, "core after its reset");

    // an access in the first cycle after rst_n rises, and a core reset alone
    // that ends while a read is queued behind it
    begin
      result_t result;
      @(negedge hclk);
      rst_n = 1'b0;
      #(RST_N_LOW);
      @(negedge hclk);
      rst_n = 1'b1;
      transfer(ADDR_GROUPS, 1'b0, '0, WORD, result);
      if (!result.resp && result.rdata != 0) begin
        fail("first read after rst_n rises returned a stale counter");
      end
      read_expect(ADDR_CTRL, 32'h5, "first cycles after rst_n rises");
    end
    wait_status(32'h2, "cleanup");
    write_expect(ADDR_CTRL, 32'h4, 1'b0, "cleanup");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "cleanup");
  endtask

  task automatic test_bus_reset();
    for (int step = 0; step < 10; step++) begin
      int id;
      logic [31:0] value;
      value = 32'h5eed_0000 + 32'(step);
      wait_status(32'h2, "before enabling");
      core_counters(value, 32'h0, 12'h0);
      write_expect(ADDR_CTRL, 32'h3, 1'b0, "enable");
      write_expect(ADDR_IRQ_ENABLE, 32'h7, 1'b0, "irq enable");
      wait_status(32'h2, "before the bus reset");
      cfg_expect(1'b1, 1'b1, 1'b0, "before the bus reset");

      // hresetn for its minimum length while a core-owned read waits
      id = submit(ADDR_GROUPS, 1'b0, '0, WORD, NONSEQ, 1'b1);
      while (data_id != id) begin
        @(negedge hclk);
      end
      repeat (step % 5) @(negedge hclk);

      // a snapshot taken for the abandoned read must not come back
      groups <= value + 32'h100;
      value = value + 32'h100;
      bus_reset_pulse();
      if (!results[id].aborted) begin
        fail("read not abandoned by hresetn");
      end

      // first cycle after hresetn rises
      if (step % 2 == 0) begin
        id = submit(ADDR_GROUPS, 1'b0, '0, WORD, NONSEQ, 1'b1);
        wait_done(id);
        first_cycle_expect(id, "core-owned read");
        if (results[id].resp || results[id].rdata != value) begin
          fail($sformatf("core-owned read in the first cycle after hresetn gave %08h", results[id].rdata));
        end
      end else begin
        // the bus reset starts the CORE_IDLE hold-off, so a mode change in
        // its first cycle is refused, and accepted once the hold-off is over
        id = submit(ADDR_CTRL, 1'b1, 32'h6, WORD, NONSEQ, 1'b1);
        wait_done(id);
        first_cycle_expect(id, "CTRL write");
        if (!results[id].resp) begin
          fail("mode change in the first cycle after hresetn answered OKAY during the CORE_IDLE hold-off");
        end
        write_timing_expect(ADDR_CTRL, results[id], "CTRL write in the first cycle after hresetn");
        read_expect(ADDR_CTRL, 32'h0, "CTRL after a refused write behind hresetn");
        wait_status(32'h2, "after the hold-off behind hresetn");
        write_expect(ADDR_CTRL, 32'h6, 1'b0, "mode change after the hold-off");
        read_expect(ADDR_CTRL, 32'h6, "CTRL after hresetn");
        write_expect(ADDR_CTRL, 32'h0, 1'b0, "cleanup");
      end
      bus_registers_expect(3'd0, 3'd0, 3'd0, "after hresetn");
      cfg_expect(1'b0, 1'b1, 1'b0, "core after hresetn");
      read_expect(ADDR_GROUPS, value, "GROUPS after hresetn");
    end
  endtask

  // both resets together at minimum length, released in either order
  task automatic test_both_resets();
    for (int step = 0; step < 6; step++) begin
      wait_status(32'h2, "before enabling");
      write_expect(ADDR_CTRL, 32'h5, 1'b0, "enable");
      fork
        core_reset_pulse();
        begin
          repeat (step) @(negedge clk);
          bus_reset_pulse();
        end
      join
      read_expect(ADDR_CTRL, 32'h0, "CTRL after both resets");
      wait_status(32'h2, "after both resets");
      read_expect(ADDR_GROUPS, 32'h0, "GROUPS after both resets");
      cfg_expect(1'b0, 1'b0, 1'b0, "core after both resets");
    end
  endtask

  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    if ($test$plusargs("break_check")) begin
      break_check = 1;
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_busy = 1'b0;
    err_block = 1'b0;
    err_chain = 1'b0;
    err_tag = 1'b0;
    groups = '0;
    dropped = '0;
    last_sent = '0;
    // the core stays in reset through the first accesses
    fork
      begin
        #(RST_N_LOW * 6);
        @(negedge clk);
        rst_n = 1'b1;
      end
      test_power_up();
    join
    $display("ahb_regs_tb: register map");
    test_register_map();
    $display("ahb_regs_tb: error responses");
    test_error_responses();
    $display("ahb_regs_tb: CTRL lock");
    test_ctrl_lock();
    $display("ahb_regs_tb: CTRL write sampling");
    test_ctrl_sampling();
    $display("ahb_regs_tb: CTRL table");
    test_ctrl_table();
    $display("ahb_regs_tb: CORE_IDLE hold-off");
    test_idle_holdoff();
    $display("ahb_regs_tb: CTRL write and hresetn");
    test_ctrl_bus_reset();
    $display("ahb_regs_tb: errors and irq");
    test_errors_and_irq();
    $display("ahb_regs_tb: counter reads");
    test_counting_reads();
    $display("ahb_regs_tb: core reset during a read");
    test_core_reset_during_read();
    $display("ahb_regs_tb: bus reset");
    test_bus_reset();
    $display("ahb_regs_tb: both resets");
    test_both_resets();

    $display("ahb_regs_tb: seed %0d, hclk period %0d ps, %0d transfers", seed_value, hclk_period, submitted);
    if (failures != 0) begin
      $fatal(1, "ahb_regs_tb: FAIL (%0d)", failures);
    end
    $display("ahb_regs_tb: PASS");
    $finish;
  end

  initial begin
    #(500_000_000);
    $fatal(1, "ahb_regs_tb: watchdog");
  end

endmodule
