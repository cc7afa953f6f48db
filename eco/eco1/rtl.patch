diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-26 09:38:31.200153043 +0000
+++ b/rtl/ahb_regs.sv	2026-12-26 09:38:37.798261949 +0000
@@ -33,6 +33,8 @@
   input  logic [31:0] snap_groups,
   input  logic [31:0] snap_dropped,
   input  logic [11:0] snap_last_sent,
+  input  logic [31:0] snap_blocks_in,
+  input  logic [31:0] snap_factors_in,
 
   // error events and idle from the core
   input  logic [2:0] error_req,
@@ -40,14 +42,16 @@
   input  logic core_idle
 );
 
-  localparam logic [2:0] REG_ID = 3'd0;
-  localparam logic [2:0] REG_CTRL = 3'd1;
-  localparam logic [2:0] REG_STATUS = 3'd2;
-  localparam logic [2:0] REG_ERROR = 3'd3;
-  localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
-  localparam logic [2:0] REG_GROUPS = 3'd5;
-  localparam logic [2:0] REG_DROPPED = 3'd6;
-  localparam logic [2:0] REG_LAST_SENT = 3'd7;
+  localparam logic [3:0] REG_ID = 4'd0;
+  localparam logic [3:0] REG_CTRL = 4'd1;
+  localparam logic [3:0] REG_STATUS = 4'd2;
+  localparam logic [3:0] REG_ERROR = 4'd3;
+  localparam logic [3:0] REG_IRQ_ENABLE = 4'd4;
+  localparam logic [3:0] REG_GROUPS = 4'd5;
+  localparam logic [3:0] REG_DROPPED = 4'd6;
+  localparam logic [3:0] REG_LAST_SENT = 4'd7;
+  localparam logic [3:0] REG_BLOCKS_IN = 4'd8;
+  localparam logic [3:0] REG_FACTORS_IN = 4'd9;
 
   localparam logic [31:0] ID_VALUE = 32'h4453_5644;
 
@@ -72,7 +76,7 @@
 
   // data phase state
   logic write_phase;
-  logic [2:0] write_index;
+  logic [3:0] write_index;
   logic ctrl_wait;
   logic ctrl_decide;
   logic [2:0] ctrl_data;
@@ -80,12 +84,12 @@
   logic error_first;
   logic error_second;
   logic core_read;
-  logic [2:0] core_index;
+  logic [3:0] core_index;
   logic captured;
   logic [1:0] hold_count;
 
   logic start;
-  logic [2:0] index;
+  logic [3:0] index;
   logic mapped;
   logic read_only;
   logic core_owned;
@@ -133,8 +137,8 @@
 
   // address phase decode
   assign start = hsel & hready & htrans[1];
-  assign index = haddr[4:2];
-  assign mapped = haddr[11:5] == '0;
+  assign index = haddr[5:2];
+  assign mapped = haddr[11:6] == '0 & index <= REG_FACTORS_IN;
   assign read_only = index == REG_ID | index == REG_STATUS | index >= REG_GROUPS;
   assign core_owned = index >= REG_GROUPS;
   assign refused = hsize != 3'b010 | haddr[1:0] != 2'b00 | !mapped | (hwrite & read_only) | (!hwrite & core_owned & core_rst);
@@ -238,6 +242,8 @@
       REG_GROUPS: snap_value = snap_groups;
       REG_DROPPED: snap_value = snap_dropped;
       REG_LAST_SENT: snap_value = {20'd0, snap_last_sent};
+      REG_BLOCKS_IN: snap_value = snap_blocks_in;
+      REG_FACTORS_IN: snap_value = snap_factors_in;
       default: snap_value = '0;
     endcase
   end
diff -ru a/rtl/chain_rx.sv b/rtl/chain_rx.sv
--- a/rtl/chain_rx.sv	2026-12-26 09:38:31.200436343 +0000
+++ b/rtl/chain_rx.sv	2026-12-26 09:38:46.849485773 +0000
@@ -29,7 +29,8 @@
   input  logic fac_release,
 
   output logic err_chain,
-  output logic idle
+  output logic idle,
+  output logic [31:0] factors_in
 );
 
   logic [2:0] write_slot;
@@ -60,7 +61,8 @@
     .head_side({fac_exp, fac_tag}),
     .head_release(fac_release),
     .error(err_chain),
-    .idle(idle)
+    .idle(idle),
+    .received(factors_in)
   );
 
   assign cq_wr_addr = {write_slot, write_beat};
diff -ru a/rtl/dalby_svd.sv b/rtl/dalby_svd.sv
--- a/rtl/dalby_svd.sv	2026-12-26 09:38:31.200831348 +0000
+++ b/rtl/dalby_svd.sv	2026-12-26 09:38:46.859956972 +0000
@@ -89,12 +89,16 @@
   logic [31:0]  snap_groups;
   logic [31:0]  snap_dropped;
   logic [11:0]  snap_last_sent;
+  logic [31:0]  snap_blocks_in;
+  logic [31:0]  snap_factors_in;
   logic [2:0]   error_req;
   logic [2:0]   error_ack;
   logic         core_idle;
   logic [31:0]  groups;
   logic [31:0]  dropped;
   logic [11:0]  last_sent;
+  logic [31:0]  blocks_in;
+  logic [31:0]  factors_in;
   logic         err_block;
   logic         err_chain;
   logic         err_tag;
@@ -126,6 +130,8 @@
     .snap_groups    (snap_groups),
     .snap_dropped   (snap_dropped),
     .snap_last_sent (snap_last_sent),
+    .snap_blocks_in (snap_blocks_in),
+    .snap_factors_in (snap_factors_in),
     .error_req      (error_req),
     .error_ack      (error_ack),
     .core_idle      (core_idle)
@@ -145,9 +151,13 @@
     .groups         (groups),
     .dropped        (dropped),
     .last_sent      (last_sent),
+    .blocks_in      (blocks_in),
+    .factors_in     (factors_in),
     .snap_groups    (snap_groups),
     .snap_dropped   (snap_dropped),
     .snap_last_sent (snap_last_sent),
+    .snap_blocks_in (snap_blocks_in),
+    .snap_factors_in (snap_factors_in),
     .err_block      (err_block),
     .err_chain      (err_chain),
     .err_tag        (err_tag),
@@ -193,7 +203,8 @@
     .blk_tag      (blk_tag),
     .blk_release  (blk_release),
     .err_block    (err_block),
-    .idle         (ingest_idle)
+    .idle         (ingest_idle),
+    .blocks_in    (blocks_in)
   );
 
   // chain input
@@ -229,7 +240,8 @@
     .fac_exp     (fac_exp),
     .fac_release (fac_release),
     .err_chain   (err_chain),
-    .idle        (chain_rx_idle)
+    .idle        (chain_rx_idle),
+    .factors_in  (factors_in)
   );
 
   // chain output
diff -ru a/rtl/ingest_buffer.sv b/rtl/ingest_buffer.sv
--- a/rtl/ingest_buffer.sv	2026-12-26 09:38:31.201217180 +0000
+++ b/rtl/ingest_buffer.sv	2026-12-26 09:38:46.848053201 +0000
@@ -28,7 +28,8 @@
   input  logic blk_release,
 
   output logic err_block,
-  output logic idle
+  output logic idle,
+  output logic [31:0] blocks_in
 );
 
   logic [2:0] write_slot;
@@ -60,7 +61,8 @@
     .head_side(blk_tag),
     .head_release(blk_release),
     .error(err_block),
-    .idle(idle)
+    .idle(idle),
+    .received(blocks_in)
   );
 
   // ring slot s is SRAM s mod 2, slot s div 2
diff -ru a/rtl/message_receiver.sv b/rtl/message_receiver.sv
--- a/rtl/message_receiver.sv	2026-12-26 09:38:31.206044402 +0000
+++ b/rtl/message_receiver.sv	2026-12-26 10:01:36.439557836 +0000
@@ -37,7 +37,8 @@
   input  logic head_release,
 
   output logic error,
-  output logic idle
+  output logic idle,
+  output logic [31:0] received
 );
 
   localparam int BEAT_BITS = $clog2(BEATS);
@@ -93,6 +94,8 @@
   logic start_allowed;
   entry_t incoming;
   logic store_clk;
+  logic [31:0] received_count;
+  logic last_taken;
 
   // Input pins go straight into flip-flops. Only the valid flag needs a
   // defined value, and it is qualified with ready_seen, which is reset.
@@ -184,6 +187,22 @@
   // straight from two flip-flops. The room kept by ready covers every beat.
   // The grant arrives late in the cycle and only moves the read pointer and
   // the counts.
+  // Messages received, malformed ones included. The register takes the
+  // registered last beat, so it lags the port by a cycle, and the output is
+  // its next value: a snapshot then counts every last beat accepted before
+  // the snapshot's edge, as if the count were taken at the port. The last
+  // beat selects the incremented count, so that it stays off the carry chain.
+  assign last_taken = beat & in_last_q;
+  assign received = last_taken ? received_count + 32'd1 : received_count;
+
+  always_ff @(posedge store_clk) begin
+    if (rst) begin
+      received_count <= '0;
+    end else begin
+      received_count <= received;
+    end
+  end
+
   assign pop = wr_grant & wr_req;
   assign incoming = '{commit: complete, slot: tail, beat: position, data: in_data_q};
   assign outgoing = fifo[read_pointer];
diff -ru a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
--- a/rtl/reg_bridge.sv	2026-12-26 09:38:31.206834552 +0000
+++ b/rtl/reg_bridge.sv	2026-12-26 09:38:46.851156639 +0000
@@ -21,9 +21,13 @@
   input  logic [31:0] groups,
   input  logic [31:0] dropped,
   input  logic [11:0] last_sent,
+  input  logic [31:0] blocks_in,
+  input  logic [31:0] factors_in,
   output logic [31:0] snap_groups,
   output logic [31:0] snap_dropped,
   output logic [11:0] snap_last_sent,
+  output logic [31:0] snap_blocks_in,
+  output logic [31:0] snap_factors_in,
 
   // error events: [0] block length, [1] chain length, [2] tag mismatch
   input  logic err_block,
@@ -97,11 +101,15 @@
       snap_groups <= '0;
       snap_dropped <= '0;
       snap_last_sent <= '0;
+      snap_blocks_in <= '0;
+      snap_factors_in <= '0;
     end else if (read_req_sync & !read_ack) begin
       read_ack <= 1'b1;
       snap_groups <= groups;
       snap_dropped <= dropped;
       snap_last_sent <= last_sent;
+      snap_blocks_in <= blocks_in;
+      snap_factors_in <= factors_in;
     end else if (!read_req_sync) begin
       read_ack <= 1'b0;
     end
