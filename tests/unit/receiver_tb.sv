// Testbench shared by chain_rx (CHAIN = 1) and ingest_buffer (CHAIN = 0)
`timescale 1ps/1ps
module receiver_tb #(
  parameter bit CHAIN = 1
);
  import io_test_pkg::*;

  localparam int BEATS = CHAIN ? 8 : 16;
  localparam int SIDE_WIDTH = CHAIN ? 12 : 8;
  localparam int SLOTS = 8;
  localparam int PHASE_CYCLES = 4000;
  localparam string NAME = CHAIN ? "chain_rx_tb" : "ingest_buffer_tb";

  typedef enum int {
    GOOD,
    SHORT,
    LONG
  } kind_e;

  typedef struct {
    kind_e kind;
    int length;
    logic [SIDE_WIDTH-1:0] sides [$];
    logic [255:0] rows [$];
  } message_t;

  logic clk = 1'b0;
  logic rst;
  logic rst_early;
  logic in_valid;
  logic in_last;
  logic [SIDE_WIDTH-1:0] in_side;
  logic [255:0] in_data;
  logic in_ready;
  logic enable;
  logic hold;
  logic wr_req;
  logic [2:0] wr_ring_slot;
  logic [3:0] wr_beat;
  logic [255:0] wr_data;
  logic wr_grant;
  logic head_avail;
  logic [2:0] head_ring_slot;
  logic [SIDE_WIDTH-1:0] head_side;
  logic head_release;
  logic error;
  logic idle;

  always #500 clk = !clk;

  // devices under test, with their SRAM addresses mapped back to ring slots
  if (CHAIN) begin : g_chain
    logic [5:0] addr;
    logic [7:0] tag;
    logic [3:0] exp;

    chain_rx dut (
      .clk(clk),
      .rst(rst),
      .rst_early(rst_early),
      .test_enable(1'b0),
      .cin_data(in_data),
      .cin_valid(in_valid),
      .cin_last(in_last),
      .cin_tag(in_side[7:0]),
      .cin_exp(in_side[SIDE_WIDTH-1:8]),
      .cin_ready(in_ready),
      .cfg_enable(enable),
      .cfg_first(hold),
      .cq_wr_req(wr_req),
      .cq_wr_addr(addr),
      .cq_wr_data(wr_data),
      .cq_wr_grant(wr_grant),
      .fac_avail(head_avail),
      .fac_slot(head_ring_slot),
      .fac_tag(tag),
      .fac_exp(exp),
      .fac_release(head_release),
      .err_chain(error),
      .idle(idle)
    );

    assign wr_ring_slot = addr[5:3];
    assign wr_beat = {1'b0, addr[2:0]};
    assign head_side = SIDE_WIDTH'({exp, tag});
  end else begin : g_ingest
    logic ram;
    logic [5:0] addr;
    logic blk_ram;
    logic [1:0] blk_slot;

    ingest_buffer dut (
      .clk(clk),
      .rst(rst),
      .rst_early(rst_early),
      .test_enable(1'b0),
      .ch_tdata(in_data),
      .ch_tvalid(in_valid),
      .ch_tlast(in_last),
      .ch_tuser(in_side[7:0]),
      .ch_tready(in_ready),
      .cfg_enable(enable),
      .ing_wr_req(wr_req),
      .ing_wr_ram(ram),
      .ing_wr_addr(addr),
      .ing_wr_data(wr_data),
      .ing_wr_grant(wr_grant),
      .blk_avail(head_avail),
      .blk_ram(blk_ram),
      .blk_slot(blk_slot),
      .blk_tag(head_side[7:0]),
      .blk_release(head_release),
      .err_block(error),
      .idle(idle)
    );

    assign wr_ring_slot = {addr[5:4], ram};
    assign wr_beat = addr[3:0];
    assign head_ring_slot = {blk_slot, blk_ram};
  end

  // SRAM model, indexed by ring slot and beat
  logic [255:0] memory [SLOTS][BEATS];

  int failures = 0;
  int break_check = 0;
  int mode = 0;

  // sender
  message_t current;
  int sent_beats = 0;
  logic sending = 1'b0;
  logic only_good = 1'b0;
  int gap_percent = 0;

  // expectations
  message_t delivered [$];
  int next_ring_slot = 0;
  int expected_errors = 0;
  int uncertain_errors = 0;
  int seen_errors = 0;
  int finished_at [$];
  kind_e finished_kind [$];

  // statistics
  int messages_sent = 0;
  int messages_checked = 0;
  int malformed_sent = 0;
  int first_beats = 0;
  int grant_stalls = 0;
  int resets = 0;
  int full_queue_seen = 0;
  int cycle_count = 0;
  int busy_cycles = 0;
  int busy_transfers = 0;

  // previous cycle
  logic prev_rst = 1'b1;
  logic prev_early = 1'b1;

  // patterns
  int grant_run = 0;
  logic grant_value = 1'b1;
  int release_wait = 0;
  logic releasing = 1'b1;

  task automatic fail(input string message);
    failures++;
    $error("%s: %s at %0t", NAME, message, $time);
  endtask

  function automatic message_t new_message();
    message_t message;
    int pick;
    pick = int'(below(10));
    message.kind = only_good || pick < 8 ? GOOD : (pick == 8 ? SHORT : LONG);
    case (message.kind)
      GOOD: message.length = BEATS;
      SHORT: message.length = 1 + int'(below(BEATS - 1));
      default: message.length = BEATS + 1 + int'(below(5));
    endcase
    for (int i = 0; i < message.length; i++) begin
      message.rows.push_back(row());
      message.sides.push_back(SIDE_WIDTH'(next()));
    end
    return message;
  endfunction

  // the beats of a message still to come, as a receiver fresh from reset sees them
  function automatic message_t remainder(input message_t message, input int taken);
    message_t rest;
    rest.length = message.length - taken;
    rest.kind = rest.length == BEATS ? GOOD : (rest.length < BEATS ? SHORT : LONG);
    for (int i = taken; i < message.length; i++) begin
      rest.rows.push_back(message.rows[i]);
      rest.sides.push_back(message.sides[i]);
    end
    return rest;
  endfunction

  function automatic logic next_grant();
    case (mode)
      1: return below(2) == 0;
      2: begin
        if (grant_run == 0) begin
          grant_value = !grant_value;
          grant_run = grant_value ? 1 + int'(below(20)) : 20 + int'(below(60));
        end
        grant_run--;
        return grant_value;
      end
      3: begin
        grant_value = !grant_value;
        return grant_value;
      end
      default: return 1'b1;
    endcase
  endfunction

  // One clock cycle, driven and checked at the falling edge. rst_early takes the argument and rst follows
  // it a cycle later, as from the core's reset synchronizer.
  task automatic cycle(input logic early_now);
    logic transfer;
    logic reset_now;

    @(negedge clk);
    cycle_count++;
    reset_now = prev_early;

    // ready rules, against the inputs sampled at the last rising edge
    if ($isunknown({in_ready, wr_req, head_avail, error, idle}) || (head_avail && $isunknown({head_ring_slot, head_side}))) begin
      fail("control output unknown after reset");
    end
    if (reset_now && in_ready) begin
      fail("ready high in a cycle of rst");
    end
    if (prev_rst && in_ready) begin
      fail("ready high after a reset cycle");
    end
    if (hold && in_ready) begin
      fail("cin_ready high while FIRST is set");
    end
    if (error) begin
      seen_errors++;
    end

    // SRAM writes of this cycle
    wr_grant = wr_req && next_grant();
    if (wr_req && !wr_grant) begin
      grant_stalls++;
    end
    if (wr_grant) begin
      memory[wr_ring_slot][wr_beat[$clog2(BEATS)-1:0]] = wr_data;
    end

    // sequencer side: check the oldest message, then release it
    head_release = 1'b0;
    if (head_avail && !reset_now && releasing) begin
      if (release_wait > 0) begin
        release_wait--;
      end else if (delivered.size() == 0) begin
        fail("message offered that was never sent whole");
      end else begin
        message_t want;
        logic [SIDE_WIDTH-1:0] side;
        want = delivered[0];
        side = want.sides[0];
        if (break_check != 0 && messages_checked == 20) begin
          side[0] = !side[0];
        end
        if (head_side != side) begin
          fail($sformatf("message %0d side %0h, expected %0h", messages_checked, head_side, side));
        end
        if (int'(head_ring_slot) != next_ring_slot) begin
          fail($sformatf("message %0d in slot %0d, expected %0d", messages_checked, head_ring_slot, next_ring_slot));
        end
        for (int i = 0; i < BEATS; i++) begin
          if (memory[head_ring_slot][i] != want.rows[i]) begin
            fail($sformatf("message %0d row %0d differs in the SRAM", messages_checked, i));
          end
        end
        void'(delivered.pop_front());
        next_ring_slot = (next_ring_slot + 1) % SLOTS;
        messages_checked++;
        head_release = 1'b1;
        release_wait = mode == 0 ? 0 : int'(below(30));
      end
    end

    // sender, presenting back-to-back beats unless a gap is drawn
    if (!sending && below(100) >= gap_percent) begin
      current = new_message();
      sent_beats = 0;
      sending = 1'b1;
    end
    in_valid = sending;
    if (sending) begin
      in_data = current.rows[sent_beats];
      in_last = sent_beats == current.length - 1;
      in_side = current.sides[sent_beats];
    end else begin
      in_data = row();
      in_last = below(2) == 0;
      in_side = SIDE_WIDTH'(next());
    end
    transfer = in_valid && in_ready;
    if (mode == 0 && gap_percent == 0 && releasing && !reset_now) begin
      busy_cycles++;
      busy_transfers += int'(transfer);
    end

    if (transfer) begin
      if (sent_beats == 0) begin
        first_beats++;
        if (!enable) begin
          fail("message started while ENABLE was 0");
        end
      end
      sent_beats++;
      if (sent_beats == current.length) begin
        sending = 1'b0;
        messages_sent++;
        finished_at.push_back(cycle_count);
        finished_kind.push_back(current.kind);
        if (current.kind == GOOD) begin
          delivered.push_back(current);
        end else begin
          malformed_sent++;
          expected_errors++;
        end
      end
    end

    // A reset loses every message not yet released, and the rest of a
    // message cut by it arrives as a new message.
    rst = reset_now;
    rst_early = early_now;
    if (reset_now && !prev_rst) begin
      resets++;
      delivered.delete();
      next_ring_slot = 0;
      release_wait = 0;
      if (sending && sent_beats > 0) begin
        current = remainder(current, sent_beats);
        sent_beats = 0;
      end
      for (int i = 0; i < finished_at.size(); i++) begin
        if (cycle_count - finished_at[i] < 6 && finished_kind[i] != GOOD) begin
          expected_errors--;
          uncertain_errors++;
        end
      end
    end
    while (finished_at.size() > 0 && cycle_count - finished_at[0] >= 6) begin
      void'(finished_at.pop_front());
      void'(finished_kind.pop_front());
    end

    prev_rst = reset_now;
    prev_early = early_now;
  endtask

  initial begin
    int seed_value;
    int checked_before;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    if ($test$plusargs("break_check")) begin
      break_check = 1;
    end

    rst = 1'b1;
    rst_early = 1'b1;
    enable = 1'b1;
    hold = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_side = '0;
    in_data = '0;
    wr_grant = 1'b0;
    head_release = 1'b0;
    repeat (3) cycle(1'b1);

    // 0 to 3: grant patterns with back-to-back and gapped senders
    for (int phase = 0; phase < 4; phase++) begin
      mode = phase;
      gap_percent = phase == 3 ? 40 : 0;
      repeat (PHASE_CYCLES) cycle(1'b0);
    end

    // a full queue: nothing is released for a while
    mode = 0;
    gap_percent = 0;
    only_good = 1'b1;
    releasing = 1'b0;
    repeat (SLOTS * BEATS * 3 + 200) cycle(1'b0);
    if (delivered.size() != SLOTS) begin
      fail($sformatf("%0d messages held with no release, expected %0d", delivered.size(), SLOTS));
    end
    if (!sending || sent_beats != 0 || in_ready) begin
      fail("a ninth message was not held back");
    end
    full_queue_seen = delivered.size();
    releasing = 1'b1;
    only_good = 1'b0;
    repeat (PHASE_CYCLES / 4) cycle(1'b0);

    // ENABLE toggling, with grant stalls
    mode = 2;
    for (int i = 0; i < PHASE_CYCLES; i++) begin
      if (below(40) == 0) begin
        enable = !enable;
      end
      cycle(1'b0);
    end
    enable = 1'b1;

    // FIRST set on the chain input
    if (CHAIN) begin
      mode = 1;
      for (int i = 0; i < PHASE_CYCLES; i++) begin
        if (below(300) == 0) begin
          hold = !hold;
        end
        cycle(1'b0);
      end
      hold = 1'b0;
    end

    // resets in mid-traffic
    mode = 1;
    for (int i = 0; i < PHASE_CYCLES * 2; i++) begin
      if (below(400) == 0) begin
        repeat (1 + int'(below(8))) cycle(1'b1);
      end
      cycle(1'b0);
    end

    // finish the message in flight, then drain
    mode = 0;
    gap_percent = 100;
    for (int i = 0; i < 400 && (sending || delivered.size() != 0 || !idle); i++) begin
      cycle(1'b0);
    end
    repeat (10) cycle(1'b0);
    if (sending || delivered.size() != 0) begin
      fail($sformatf("%0d messages never offered", delivered.size()));
    end
    if (!idle) begin
      fail("not idle after draining");
    end

    // Beat 0 of a message offered in the first cycle of rst, one edge after rst_early rose. It must wait
    // for the reset to end and the message must be taken whole.
    only_good = 1'b1;
    checked_before = messages_checked;
    cycle(1'b1);
    current = new_message();
    sent_beats = 0;
    sending = 1'b1;
    repeat (3) cycle(1'b1);
    for (int i = 0; i < 400 && (sending || delivered.size() != 0 || !idle); i++) begin
      cycle(1'b0);
    end
    repeat (10) cycle(1'b0);
    if (messages_checked != checked_before + 1) begin
      fail("the message offered in the first cycle of rst was not taken whole");
    end
    only_good = 1'b0;
    if (seen_errors < expected_errors || seen_errors > expected_errors + uncertain_errors) begin
      fail($sformatf("%0d length errors flagged, expected %0d to %0d", seen_errors, expected_errors, expected_errors + uncertain_errors));
    end
    if (busy_transfers * 100 < busy_cycles * 95) begin
      fail($sformatf("%0d beats in %0d cycles with back-to-back beats and no stalls", busy_transfers, busy_cycles));
    end
    if (messages_checked < 300 || malformed_sent < 30 || grant_stalls < 1000 || resets < 5) begin
      fail("stimulus too weak");
    end

    $display("%s: seed %0d, %0d messages sent, %0d checked in the SRAM, %0d malformed, %0d errors flagged, %0d grant stalls, %0d resets, %0d held at once, %0d beats in %0d cycles unstalled",
             NAME, seed_value, messages_sent, messages_checked, malformed_sent, seen_errors, grant_stalls, resets, full_queue_seen, busy_transfers, busy_cycles);
    if (failures != 0) begin
      $fatal(1, "%s: FAIL (%0d)", NAME, failures);
    end
    $display("%s: PASS", NAME);
    $finish;
  end

endmodule
