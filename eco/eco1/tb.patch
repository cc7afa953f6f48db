diff -ru a/tb/dalby_svd_tb.sv b/tb/dalby_svd_tb.sv
--- a/tb/dalby_svd_tb.sv	2026-12-26 09:45:25.444178038 +0000
+++ b/tb/dalby_svd_tb.sv	2026-12-26 10:54:28.126441456 +0000
@@ -12,6 +12,9 @@
   localparam logic [11:0] GROUPS = 12'h014;
   localparam logic [11:0] DROPPED = 12'h018;
   localparam logic [11:0] LAST_SENT = 12'h01c;
+  localparam logic [11:0] BLOCKS_IN = 12'h020;
+  localparam logic [11:0] FACTORS_IN = 12'h024;
+  localparam logic [11:0] FIRST_UNMAPPED = 12'h028;
 
   localparam logic [31:0] ID_VALUE = 32'h4453_5644;
 
@@ -30,6 +33,11 @@
   localparam int ERROR_RESPONSE = 1;
   localparam int ABANDONED = 2;
 
+  // what first_access puts in the first hclk cycle after a reset
+  localparam int BUS_REGISTER_FIRST = 0;
+  localparam int CORE_REGISTER_FIRST = 1;
+  localparam int COUNTERS_FIRST = 2;
+
   localparam int BLOCK_BEATS = 16;
   localparam int FACTOR_BEATS = 8;
 
@@ -480,7 +488,43 @@
   bit chain_forbidden;
   bit inputs_closed;
 
+  // last beats taken at each input, malformed messages included
+  logic [31:0] blocks_received;
+  logic [31:0] factors_received;
+
+  // The accounting identity is taken on the increases since the base, which is the last drained point or
+  // the zero point of a core reset, and only while the role is the base's.
+  bit enable_set;
+  bit base_valid;
+  bit base_first;
+  bit base_last;
+  longint base_cycle;
+  logic [31:0] base_blocks;
+  logic [31:0] base_factors;
+  logic [31:0] base_groups;
+  logic [31:0] base_dropped;
+  int drained_checks;
+  int open_checks;
+  // groups sent in the first-node role since the last core reset
+  logic [31:0] groups_as_first;
+
+  task automatic set_base(input logic [31:0] blocks, input logic [31:0] factors, input logic [31:0] groups,
+                          input logic [31:0] dropped);
+    base_valid = 1'b1;
+    base_first = role_first;
+    base_last = role_last;
+    base_cycle = cycle;
+    base_blocks = blocks;
+    base_factors = factors;
+    base_groups = groups;
+    base_dropped = dropped;
+  endtask
+
   task automatic clear_node_state();
+    blocks_received = '0;
+    factors_received = '0;
+    groups_as_first = '0;
+    set_base('0, '0, '0, '0);
     channel_count = 0;
     channel_discarding = 1'b0;
     chain_count = 0;
@@ -620,6 +664,7 @@
       take_channel_beat({ch_tuser, ch_tlast, ch_tdata});
       if (ch_tlast) begin
         last_block_cycle = cycle;
+        blocks_received++;
       end
     end
     if (cin_valid && cin_ready && output_checks_on) begin
@@ -630,6 +675,9 @@
         fail("a chain beat was taken in a first node");
       end
       take_chain_beat({cin_tag, cin_exp, cin_last, cin_data});
+      if (cin_last) begin
+        factors_received++;
+      end
     end
   end
 
@@ -697,6 +745,9 @@
         result_cycles.push_back(message_first_cycle);
         results_seen[expect_scenario[0]]++;
         sent_count++;
+        if (role_first) begin
+          groups_as_first++;
+        end
         last_sent = {cout_exp, cout_tag};
         void'(expect_scenario.pop_front());
         void'(expect_tag.pop_front());
@@ -732,6 +783,9 @@
     last_block_cycle = 0;
     chain_forbidden = 1'b0;
     inputs_closed = 1'b0;
+    enable_set = 1'b0;
+    drained_checks = 0;
+    open_checks = 0;
     beat_index = 0;
     first_beat_seen = 1'b0;
     message_first_cycle = 0;
@@ -792,6 +846,7 @@
     hresetn = 1'b1;
     error_bits = '0;
     error_unknown = 3'b111;
+    enable_set = 1'b0;
   endtask
 
   // ------------------------------------------------------------------
@@ -803,6 +858,9 @@
     if (seen != response) begin
       fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d, not %0d", data, address, seen, response));
     end
+    if (address == CTRL && seen == OKAY) begin
+      enable_set = data[0];
+    end
   endtask
 
   // A CTRL write takes one wait state before its answer; a refused one then
@@ -817,6 +875,9 @@
       fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d after %0d wait states, not %0d after %0d",
                      data, address, seen, seen_waits, response, waits));
     end
+    if (address == CTRL && seen == OKAY) begin
+      enable_set = data[0];
+    end
   endtask
 
   task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask = 32'hffff_ffff);
@@ -855,8 +916,12 @@
     end
   endtask
 
+  // CORE_IDLE read as 1 with ENABLE cleared before it is a drained point.
   task automatic wait_core_idle(input int limit = 20000);
     wait_status(CORE_RESET | CORE_IDLE, CORE_IDLE, limit, "the core did not become idle");
+    if (!enable_set) begin
+      drained_point();
+    end
   endtask
 
   task automatic configure(input bit first, input bit last);
@@ -872,6 +937,7 @@
       fail($sformatf("setting ENABLE was refused with STATUS 0x%0h; the bench counts %0d local and %0d chain factors held",
                      status, local_queue.size(), chain_queue.size()));
     end
+    enable_set = 1'b1;
     read_expect(CTRL, ENABLE | (first ? FIRST : 0) | (last ? LAST : 0));
   endtask
 
@@ -890,12 +956,144 @@
     if (value != {20'h0, last_sent}) begin
       fail($sformatf("%s: LAST_SENT is 0x%03h, expected 0x%03h", when, value, last_sent));
     end
+    read_value(BLOCKS_IN, value);
+    if (value != blocks_received) begin
+      fail($sformatf("%s: BLOCKS_IN is %0d, %0d blocks came in", when, value, blocks_received));
+    end
+    read_value(FACTORS_IN, value);
+    if (value != factors_received) begin
+      fail($sformatf("%s: FACTORS_IN is %0d, %0d chain messages came in", when, value, factors_received));
+    end
     read_value(ERROR, value);
     if ((value[2:0] & ~error_unknown) != (error_bits & ~error_unknown) || value[31:3] != 0) begin
       fail($sformatf("%s: ERROR is 0x%0h, expected 0x%0h", when, value, error_bits));
     end
   endtask
 
+  // What the identity leaves over on the increases since the base, modulo 2^32: dB + dF - 2 dG - dD for a
+  // middle or last node, dB - dG - dD for a first node, whose FACTORS_IN must stand still.
+  function automatic logic [31:0] accounting_residue(input logic [31:0] blocks, input logic [31:0] factors,
+                                                     input logic [31:0] groups, input logic [31:0] dropped);
+    logic [31:0] residue;
+    residue = (blocks - base_blocks) - (groups - base_groups) - (dropped - base_dropped);
+    if (base_first) begin
+      return residue;
+    end
+    return residue + (factors - base_factors) - (groups - base_groups);
+  endfunction
+
+  function automatic string increases_text(input logic [31:0] blocks, input logic [31:0] factors,
+                                           input logic [31:0] groups, input logic [31:0] dropped);
+    return $sformatf("BLOCKS_IN +%0d, FACTORS_IN +%0d, GROUPS +%0d, DROPPED +%0d since cycle %0d (FIRST %0d LAST %0d)",
+                     blocks - base_blocks, factors - base_factors, groups - base_groups, dropped - base_dropped,
+                     base_cycle, base_first, base_last);
+  endfunction
+
+  task automatic read_accounting(output logic [31:0] blocks, output logic [31:0] factors,
+                                 output logic [31:0] groups, output logic [31:0] dropped);
+    read_value(BLOCKS_IN, blocks);
+    read_value(FACTORS_IN, factors);
+    read_value(GROUPS, groups);
+    read_value(DROPPED, dropped);
+  endtask
+
+  task automatic compare_accounting(input string when, input logic [31:0] blocks, input logic [31:0] factors,
+                                    input logic [31:0] groups, input logic [31:0] dropped);
+    if (blocks != blocks_received || factors != factors_received || groups != 32'(sent_count)
+        || dropped != 32'(dropped_count)) begin
+      fail($sformatf("%s: BLOCKS_IN %0d, FACTORS_IN %0d, GROUPS %0d, DROPPED %0d, the bench has %0d, %0d, %0d, %0d",
+                     when, blocks, factors, groups, dropped, blocks_received, factors_received, sent_count,
+                     dropped_count));
+    end
+  endtask
+
+  // ENABLE is 0 and CORE_IDLE has been read as 1, so every factor left without a partner has been dropped
+  // and the inputs stand still. A role other than the base's voids the identity, and the point becomes
+  // the new base.
+  task automatic drained_point();
+    logic [31:0] blocks;
+    logic [31:0] factors;
+    logic [31:0] groups;
+    logic [31:0] dropped;
+    logic [31:0] residue;
+    flushed();
+    read_accounting(blocks, factors, groups, dropped);
+    if (base_valid && base_first == role_first && base_last == role_last) begin
+      residue = accounting_residue(blocks, factors, groups, dropped);
+      if (residue != 0 || (base_first && factors != base_factors)) begin
+        fail($sformatf("drained point: %s break the identity by %0d", increases_text(blocks, factors, groups,
+                       dropped), $signed(residue)));
+      end
+      drained_checks++;
+    end else begin
+      $display("drained point at cycle %0d after a change to FIRST %0d LAST %0d: the identity starts over", cycle,
+               role_first, role_last);
+    end
+
+    // Across role changes the identity no longer holds: each group sent as a first node took one block and
+    // no chain factor, so since the core reset dB + dF - 2 dG - dD is minus those groups.
+    if (blocks + factors - groups - groups - dropped != -groups_as_first) begin
+      fail($sformatf("drained point: since the core reset BLOCKS_IN %0d, FACTORS_IN %0d, GROUPS %0d, DROPPED %0d, with %0d groups sent as a first node",
+                     blocks, factors, groups, dropped, groups_as_first));
+    end
+    compare_accounting("drained point", blocks, factors, groups, dropped);
+    set_base(blocks, factors, groups, dropped);
+  endtask
+
+  // ENABLE still set, the inputs quiet and every result out. The identity is short by exactly the factors
+  // that wait for a partner, and CORE_IDLE reads 0 while any does.
+  task automatic open_point(input string when, input int least_held);
+    logic [31:0] blocks;
+    logic [31:0] factors;
+    logic [31:0] groups;
+    logic [31:0] dropped;
+    logic [31:0] residue;
+    logic [31:0] status;
+    int held;
+    held = local_queue.size() + chain_queue.size();
+    if (held < least_held) begin
+      fail($sformatf("%s: the bench holds %0d factors, fewer than %0d", when, held, least_held));
+    end
+    if (!base_valid || base_first != role_first || base_last != role_last) begin
+      fail($sformatf("%s: no drained point in this role", when));
+    end
+    read_accounting(blocks, factors, groups, dropped);
+    residue = accounting_residue(blocks, factors, groups, dropped);
+    if (residue != 32'(held) || (base_first && factors != base_factors)) begin
+      fail($sformatf("%s with ENABLE set: %s leave %0d over, and %0d factors are held", when,
+                     increases_text(blocks, factors, groups, dropped), $signed(residue), held));
+    end
+    read_value(STATUS, status);
+    if (held > 0 && status[1]) begin
+      fail($sformatf("%s: CORE_IDLE is 1 with %0d factors held", when, held));
+    end
+    compare_accounting(when, blocks, factors, groups, dropped);
+    open_checks++;
+    $display("%s with ENABLE set: %0d factors held, and the identity is short by as many", when, held);
+  endtask
+
+  // Every run ends with a drain, checked against the drained point before it in the same role.
+  task automatic final_drain();
+    int checked;
+    if (enable_set) begin
+      wait_sources_empty(50000, role_first);
+      wait_results(50000);
+      wait_cycles(200);
+      open_point("at the end", 0);
+      write_expect(CTRL, (role_first ? FIRST : 0) | (role_last ? LAST : 0), OKAY);
+    end
+    checked = drained_checks;
+    wait_core_idle();
+    if (drained_checks == checked) begin
+      fail("the final drain had no drained point of its role before it");
+    end
+    check_counters("after the final drain");
+    $display("accounting: %0d drained points and %0d open points checked, %0d blocks and %0d chain messages in",
+             drained_checks, open_checks, blocks_received, factors_received);
+    $display("accounting since the core reset: %0d groups sent as a first node, and dB + dF - 2 dG - dD is %0d",
+             groups_as_first, $signed(blocks_received + factors_received - 32'(2 * sent_count) - 32'(dropped_count)));
+  endtask
+
   // at a quiet point, start the ERROR bits over
   task automatic clear_errors();
     write_expect(ERROR, 32'h7, OKAY);
@@ -1164,6 +1362,7 @@
     wait_cycles(200);
     check_against_model(0, 0);
     check_counters("at the end");
+    blocks_from_idle();
 
     // factors that hang on a single rounding
     if (!scenario_last[0]) begin
@@ -1182,6 +1381,36 @@
     end
   endtask
 
+  // A first node idle long enough for its clock gates to close takes a block of one beat, a short block and
+  // a good one, each after a long idle stretch, and BLOCKS_IN counts each. The one-beat block has its last
+  // beat arrive with every gate closed.
+  task automatic blocks_from_idle();
+    logic [31:0] start_count;
+    start_count = blocks_received;
+    wait_cycles(1000);
+    channel.push({8'h32, 1'b1, {8{next_random()}}});
+    wait_sources_empty(2000, 1'b1);
+    wait_cycles(40);
+    read_expect(BLOCKS_IN, start_count + 1);
+
+    wait_cycles(1000);
+    for (int i = 0; i < 3; i++) begin
+      channel.push({8'h33, i == 2, {8{next_random()}}});
+    end
+    wait_sources_empty(2000, 1'b1);
+    wait_cycles(40);
+    read_expect(BLOCKS_IN, start_count + 2);
+    read_expect(DROPPED, 32'(dropped_count));
+    clear_errors();
+
+    wait_cycles(1000);
+    send_block(0, 0);
+    wait_sources_empty(2000, 1'b1);
+    wait_results(20000);
+    read_expect(BLOCKS_IN, start_count + 3);
+    check_counters("after blocks from idle");
+  endtask
+
   // Back-pressure and gaps on every interface.
   task automatic test_stalls();
     watchdog_cycles = 200000;
@@ -1283,6 +1512,9 @@
       @(negedge hclk);
       hresetn = 1'b1;
       error_bits = '0;
+      enable_set = 1'b0;
+      counter_after_reset(BLOCKS_IN, 1'b0, 1'b1);
+      counter_after_reset(FACTORS_IN, 1'b0, 1'b0);
 
       if (taken) begin
         taken_count++;
@@ -1334,6 +1566,8 @@
     read_expect(GROUPS, 32'h0);
     read_expect(DROPPED, 32'h0);
     read_expect(LAST_SENT, 32'h0);
+    read_expect(BLOCKS_IN, 32'h0);
+    read_expect(FACTORS_IN, 32'h0);
     if (irq !== 1'b0) begin
       fail("irq is high after reset");
     end
@@ -1344,10 +1578,14 @@
     write_expect(GROUPS, 32'h1234, ERROR_RESPONSE);
     write_expect(DROPPED, 32'h1234, ERROR_RESPONSE);
     write_expect(LAST_SENT, 32'h1234, ERROR_RESPONSE);
+    write_expect(BLOCKS_IN, 32'h1234, ERROR_RESPONSE);
+    write_expect(FACTORS_IN, 32'hffff_ffff, ERROR_RESPONSE);
     read_expect(ID, ID_VALUE);
     read_expect(GROUPS, 32'h0);
     read_expect(DROPPED, 32'h0);
     read_expect(LAST_SENT, 32'h0);
+    read_expect(BLOCKS_IN, 32'h0);
+    read_expect(FACTORS_IN, 32'h0);
 
     // unused bits read as zero
     write_expect(IRQ_ENABLE, 32'hffff_ffff, OKAY);
@@ -1403,9 +1641,10 @@
       end
     end
     read_expect(IRQ_ENABLE, 32'h0);
-    for (int i = 0; i < 12; i++) begin
+    for (int i = 0; i < 14; i++) begin
       logic [11:0] address;
-      address = (i < 4) ? 12'h020 + 12'(4 * i) : 12'(32'h020 + (next_random() % 32'hfe0)) & 12'hffc;
+      address = (i < 6) ? FIRST_UNMAPPED + 12'(4 * i)
+                        : 12'(32'(FIRST_UNMAPPED) + (next_random() % (32'h1000 - 32'(FIRST_UNMAPPED)))) & 12'hffc;
       bus.read(address, value, response);
       if (response != ERROR_RESPONSE) begin
         fail($sformatf("a read of unmapped 0x%03h did not end with ERROR", address));
@@ -1451,6 +1690,14 @@
         if (response != ERROR_RESPONSE) begin
           fail("a read of GROUPS during a core reset did not end with ERROR");
         end
+        bus.read(BLOCKS_IN, value, response);
+        if (response != ERROR_RESPONSE) begin
+          fail("a read of BLOCKS_IN during a core reset did not end with ERROR");
+        end
+        bus.read(FACTORS_IN, value, response);
+        if (response != ERROR_RESPONSE) begin
+          fail("a read of FACTORS_IN during a core reset did not end with ERROR");
+        end
         write_expect(IRQ_ENABLE, 32'h2, OKAY);
         read_expect(IRQ_ENABLE, 32'h2);
       end
@@ -1507,6 +1754,7 @@
     if (irq !== 1'b1) begin
       fail("irq did not rise with ERROR.TAG_MISMATCH enabled");
     end
+    open_point("with a local factor held", 1);
     write_expect(ERROR, 32'h0, OKAY);
     read_expect(ERROR, 32'h7);
     write_expect(ERROR, TAG_MISMATCH | BLOCK_LENGTH, OKAY);
@@ -1654,6 +1902,8 @@
         core_reset();
       end
     join
+    counter_after_reset(BLOCKS_IN, 1'b1, 1'b0);
+    counter_after_reset(FACTORS_IN, 1'b1, 1'b0);
     // In the last three cycles the bus side holds its captured value, and a reset that has not reached it by
     // then may let the read end with OKAY.
     if (response != ERROR_RESPONSE && !(offset + 3 >= read_wait_cycles && response == OKAY && value == 0)) begin
@@ -1662,17 +1912,55 @@
     end
   endtask
 
-  // The access in the first hclk cycle after a reset: a bus register, or a core register that may still be in
-  // reset. The caller stands at the falling edge before that cycle.
-  task automatic first_access(input bit core_register, input logic [31:0] irq_enable);
+  // A counter read right after a reset. A core reset clears the counter and the read gets ERROR until the
+  // core is out of reset; a bus reset alone keeps it. Beats may still come in during the read, so the value
+  // must lie between the bench's counts at its start and at its end.
+  task automatic counter_after_reset(input logic [11:0] address, input bit core_was_reset, input bit now);
+    logic [31:0] value;
+    logic [31:0] low;
+    logic [31:0] high;
+    int response;
+    int waits;
+    int errors;
+    string reset_kind;
+    reset_kind = "bus";
+    if (core_was_reset) begin
+      reset_kind = "core";
+    end
+    errors = 0;
+    forever begin
+      low = address == BLOCKS_IN ? blocks_received : factors_received;
+      bus.transfer(1'b0, address, 3'd2, 32'h0, value, response, waits, now && errors == 0);
+      if (response == OKAY) begin
+        break;
+      end
+      if (response != ERROR_RESPONSE || !core_was_reset || errors == 20) begin
+        fail($sformatf("a read of 0x%03h after a %s reset ended with response %0d", address, reset_kind, response));
+      end
+      errors++;
+    end
+    high = address == BLOCKS_IN ? blocks_received : factors_received;
+    if (value - low > high - low) begin
+      fail($sformatf("0x%03h read 0x%08h after a %s reset, the bench counts %0d to %0d", address, value, reset_kind,
+                     low, high));
+    end
+  endtask
+
+  // The access in the first hclk cycle after a reset: a bus register, a core register that may still be in
+  // reset, or the two counters back to back. The caller stands at the falling edge before that cycle. Both
+  // counters are read again behind it.
+  task automatic first_access(input int kind, input logic [31:0] irq_enable, input bit core_was_reset = 1'b1);
     logic [31:0] value;
     int response;
     int waits;
-    if (core_register) begin
+    if (kind == CORE_REGISTER_FIRST) begin
       bus.transfer(1'b0, GROUPS, 3'd2, 32'h0, value, response, waits, 1'b1);
       if (!(response == ERROR_RESPONSE || (response == OKAY && value == 0))) begin
         fail($sformatf("GROUPS read right after a reset gave 0x%08h with response %0d", value, response));
       end
+    end else if (kind == COUNTERS_FIRST) begin
+      counter_after_reset(BLOCKS_IN, core_was_reset, 1'b1);
+      counter_after_reset(FACTORS_IN, core_was_reset, 1'b0);
     end else begin
       bus.transfer(1'b1, IRQ_ENABLE, 3'd2, irq_enable, value, response, waits, 1'b1);
       if (response != OKAY) begin
@@ -1680,6 +1968,8 @@
       end
       read_expect(IRQ_ENABLE, irq_enable);
     end
+    counter_after_reset(BLOCKS_IN, core_was_reset, 1'b0);
+    counter_after_reset(FACTORS_IN, core_was_reset, 1'b0);
   endtask
 
   // rst_n at a random point while the blocks of some groups are in and their chain factors still arrive.
@@ -1767,6 +2057,8 @@
       end
       read_expect(GROUPS, 32'h0);
       read_expect(IRQ_ENABLE, 32'h0);
+      counter_after_reset(BLOCKS_IN, 1'b0, 1'b0);
+      counter_after_reset(FACTORS_IN, 1'b0, 1'b0);
     end
     clear_errors();
 
@@ -1798,6 +2090,13 @@
     check_counters("after segment 1");
     clear_errors();
 
+    // the counters in the first cycle after hresetn alone keep their counts, and ENABLE falls
+    bus_reset();
+    first_access(COUNTERS_FIRST, 32'h0, 1'b0);
+    read_expect(CTRL, 32'h0);
+    wait_core_idle(2000);
+    configure(scenario_first[0], scenario_last[0]);
+
     // rst_n alone in traffic, then the next groups past the stale chain factors
     active_scenario = 1;
     core_reset_in_traffic(1, 0, 4);
@@ -1818,7 +2117,7 @@
     end
     wait_cycles(random_range(300, 2500));
     bus_reset();
-    first_access(1'b0, 32'h1);
+    first_access(BUS_REGISTER_FIRST, 32'h1, 1'b0);
     read_expect(CTRL, 32'h0);
     wait_core_idle(20000);
     wait_results(5000);
@@ -1857,6 +2156,13 @@
     flushed();
     clear_errors();
 
+    // the counters in the first cycle after rst_n from idle
+    check_counters("before rst_n from idle");
+    core_reset();
+    @(negedge hclk);
+    first_access(COUNTERS_FIRST, 32'h0);
+    wait_core_idle(2000);
+
     // both resets from idle, then the model's segment 2
     wait_cycles(500);
     fork
@@ -1914,6 +2220,7 @@
       "resets": test_resets();
       default: fail("no such test");
     endcase
+    final_drain();
 
     $display("%0d output beats checked, %0d bus transfers, %0d cycles", output_beats, bus.transfers, cycle);
     if (!failed && !bus.failed && !sink.failed) begin
