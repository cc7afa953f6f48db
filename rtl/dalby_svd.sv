// QR-merge and Jacobi SVD node of the downlink precoder.
// The channel input and the chain receiver write their blocks and factors
// into the ingest and chain-queue SRAMs, the sequencer runs one job at a time
// on the shared datapath, and the chain transmitter sends the results east.
// The register file lives on hclk and reaches the core through its bridge.
module dalby_svd
  import dalby_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // channel input
  input  logic [255:0] ch_tdata,
  input  logic         ch_tvalid,
  input  logic         ch_tlast,
  input  logic [7:0]   ch_tuser,
  output logic         ch_tready,

  // chain input
  input  logic [255:0] cin_data,
  input  logic         cin_valid,
  input  logic         cin_last,
  input  logic [7:0]   cin_tag,
  input  logic [3:0]   cin_exp,
  output logic         cin_ready,

  // chain output
  output logic [255:0] cout_data,
  output logic         cout_valid,
  output logic         cout_last,
  output logic [7:0]   cout_tag,
  output logic [3:0]   cout_exp,
  input  logic         cout_ready,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Scan chains are stitched after placement, which also connects these ports.
  assign scan_out = '0;

  // resets: the core enters reset three clk edges after rst_n falls, and the
  // two input receivers drop ready from rst_early, one edge ahead of it
  logic rst;
  logic rst_early;
  logic core_rst_bus;
  logic bus_rst;

  reset_sync #(
    .LEAD(1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

  reset_sync u_core_reset_bus (
    .clk       (hclk),
    .rst_n     (rst_n),
    .rst       (core_rst_bus),
    .rst_early ()
  );

  assign bus_rst = !hresetn;

  // register file and its core side
  logic         ctrl_enable;
  logic         ctrl_first;
  logic         ctrl_last;
  logic         cfg_enable;
  logic         cfg_first;
  logic         cfg_last;
  logic         read_req;
  logic         read_ack;
  logic [31:0]  snap_groups;
  logic [31:0]  snap_dropped;
  logic [11:0]  snap_last_sent;
  logic [31:0]  snap_blocks_in;
  logic [31:0]  snap_factors_in;
  logic [2:0]   error_req;
  logic [2:0]   error_ack;
  logic         core_idle;
  logic [31:0]  groups;
  logic [31:0]  dropped;
  logic [11:0]  last_sent;
  logic [31:0]  blocks_in;
  logic [31:0]  factors_in;
  logic         err_block;
  logic         err_chain;
  logic         err_tag;
  logic         sequencer_idle;
  logic         ingest_idle;
  logic         chain_rx_idle;
  logic         chain_tx_idle;

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .rst            (bus_rst),
    .core_rst       (core_rst_bus),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .irq            (irq),
    .ctrl_enable    (ctrl_enable),
    .ctrl_first     (ctrl_first),
    .ctrl_last      (ctrl_last),
    .read_req       (read_req),
    .read_ack       (read_ack),
    .snap_groups    (snap_groups),
    .snap_dropped   (snap_dropped),
    .snap_last_sent (snap_last_sent),
    .snap_blocks_in (snap_blocks_in),
    .snap_factors_in (snap_factors_in),
    .error_req      (error_req),
    .error_ack      (error_ack),
    .core_idle      (core_idle)
  );

  reg_bridge u_reg_bridge (
    .clk            (clk),
    .rst            (rst),
    .ctrl_enable    (ctrl_enable),
    .ctrl_first     (ctrl_first),
    .ctrl_last      (ctrl_last),
    .cfg_enable     (cfg_enable),
    .cfg_first      (cfg_first),
    .cfg_last       (cfg_last),
    .read_req       (read_req),
    .read_ack       (read_ack),
    .groups         (groups),
    .dropped        (dropped),
    .last_sent      (last_sent),
    .blocks_in      (blocks_in),
    .factors_in     (factors_in),
    .snap_groups    (snap_groups),
    .snap_dropped   (snap_dropped),
    .snap_last_sent (snap_last_sent),
    .snap_blocks_in (snap_blocks_in),
    .snap_factors_in (snap_factors_in),
    .err_block      (err_block),
    .err_chain      (err_chain),
    .err_tag        (err_tag),
    .error_req      (error_req),
    .error_ack      (error_ack),
    .sequencer_idle (sequencer_idle),
    .ingest_idle    (ingest_idle),
    .chain_rx_idle  (chain_rx_idle),
    .chain_tx_idle  (chain_tx_idle),
    .core_idle      (core_idle)
  );

  // channel input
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

  ingest_buffer u_ingest (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .test_enable  (scan_en),
    .ch_tdata     (ch_tdata),
    .ch_tvalid    (ch_tvalid),
    .ch_tlast     (ch_tlast),
    .ch_tuser     (ch_tuser),
    .ch_tready    (ch_tready),
    .cfg_enable   (cfg_enable),
    .ing_wr_req   (ing_wr_req),
    .ing_wr_ram   (ing_wr_ram),
    .ing_wr_addr  (ing_wr_addr),
    .ing_wr_data  (ing_wr_data),
    .ing_wr_grant (ing_wr_grant),
    .blk_avail    (blk_avail),
    .blk_ram      (blk_ram),
    .blk_slot     (blk_slot),
    .blk_tag      (blk_tag),
    .blk_release  (blk_release),
    .err_block    (err_block),
    .idle         (ingest_idle),
    .blocks_in    (blocks_in)
  );

  // chain input
  logic         cq_wr_req;
  logic [5:0]   cq_wr_addr;
  logic [255:0] cq_wr_data;
  logic         cq_wr_grant;
  logic         fac_avail;
  logic [2:0]   fac_slot;
  logic [7:0]   fac_tag;
  logic [3:0]   fac_exp;
  logic         fac_release;

  chain_rx u_chain_rx (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .test_enable (scan_en),
    .cin_data    (cin_data),
    .cin_valid   (cin_valid),
    .cin_last    (cin_last),
    .cin_tag     (cin_tag),
    .cin_exp     (cin_exp),
    .cin_ready   (cin_ready),
    .cfg_enable  (cfg_enable),
    .cfg_first   (cfg_first),
    .cq_wr_req   (cq_wr_req),
    .cq_wr_addr  (cq_wr_addr),
    .cq_wr_data  (cq_wr_data),
    .cq_wr_grant (cq_wr_grant),
    .fac_avail   (fac_avail),
    .fac_slot    (fac_slot),
    .fac_tag     (fac_tag),
    .fac_exp     (fac_exp),
    .fac_release (fac_release),
    .err_chain   (err_chain),
    .idle        (chain_rx_idle),
    .factors_in  (factors_in)
  );

  // chain output
  logic         tx_push;
  logic         tx_last;
  logic [255:0] tx_data;
  logic [7:0]   tx_tag;
  logic [3:0]   tx_exp;
  logic [2:0]   tx_space;
  logic         tx_sent;

  chain_tx u_chain_tx (
    .clk        (clk),
    .rst        (rst),
    .test_enable (scan_en),
    .push       (tx_push),
    .push_data  (tx_data),
    .push_last  (tx_last),
    .push_tag   (tx_tag),
    .push_exp   (tx_exp),
    .space      (tx_space),
    .cout_data  (cout_data),
    .cout_valid (cout_valid),
    .cout_last  (cout_last),
    .cout_tag   (cout_tag),
    .cout_exp   (cout_exp),
    .cout_ready (cout_ready),
    .msg_sent   (tx_sent),
    .idle       (chain_tx_idle)
  );

  // sequencer and jobs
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

  sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_first     (cfg_first),
    .cfg_last      (cfg_last),
    .blk_avail     (blk_avail),
    .blk_ram       (blk_ram),
    .blk_slot      (blk_slot),
    .blk_tag       (blk_tag),
    .blk_release   (blk_release),
    .ingest_idle   (ingest_idle),
    .err_block     (err_block),
    .fac_avail     (fac_avail),
    .fac_slot      (fac_slot),
    .fac_tag       (fac_tag),
    .fac_exp       (fac_exp),
    .fac_release   (fac_release),
    .chain_rx_idle (chain_rx_idle),
    .err_chain     (err_chain),
    .tx_space      (tx_space),
    .tx_tag        (tx_tag),
    .tx_exp        (tx_exp),
    .tx_sent       (tx_sent),
    .tx_sent_tag   (cout_tag),
    .tx_sent_exp   (cout_exp),
    .groups        (groups),
    .dropped       (dropped),
    .last_sent     (last_sent),
    .err_tag       (err_tag),
    .idle          (sequencer_idle),
    .uop           (uop),
    .uop_valid     (uop_valid),
    .rot_req       (rot_req),
    .lane_result   (lane_result),
    .lane_acc      (lane_acc),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .red_h0        (red_h0),
    .red_h1        (red_h1),
    .red_valid     (red_valid),
    .red_tag       (red_tag),
    .rot_resp      (rot_resp),
    .rd_a_q        (rd_a_q),
    .rd_b_q        (rd_b_q)
  );

  // datapath behind its own clock gate
  logic datapath_active;
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (datapath_active),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  logic         ing0_ce, wb0_ce, cq_ce, ing1_ce, wb1_ce, vs_ce;
  logic         ing0_we, wb0_we, cq_we, ing1_we, wb1_we, vs_we;
  logic [5:0]   ing0_addr, wb0_addr, cq_addr, ing1_addr, wb1_addr, vs_addr;
  logic [255:0] ing0_wdata, wb0_wdata, cq_wdata, ing1_wdata, wb1_wdata, vs_wdata;
  logic [255:0] ing0_rdata, wb0_rdata, cq_rdata, ing1_rdata, wb1_rdata, vs_rdata;

  datapath u_datapath (
    .clk          (datapath_clk),
    .rst          (rst),
    .uop          (uop),
    .uop_valid    (uop_valid),
    .rot_req      (rot_req),
    .lane_result  (lane_result),
    .lane_acc     (lane_acc),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .red_all      (red_all),
    .red_h0       (red_h0),
    .red_h1       (red_h1),
    .red_valid    (red_valid),
    .red_tag      (red_tag),
    .rot_resp     (rot_resp),
    .rd_a_q       (rd_a_q),
    .rd_b_q       (rd_b_q),
    .active       (datapath_active),
    .tx_push      (tx_push),
    .tx_last      (tx_last),
    .tx_data      (tx_data),
    .ing_wr_req   (ing_wr_req),
    .ing_wr_ram   (ing_wr_ram),
    .ing_wr_addr  (ing_wr_addr),
    .ing_wr_data  (ing_wr_data),
    .ing_wr_grant (ing_wr_grant),
    .cq_wr_req    (cq_wr_req),
    .cq_wr_addr   (cq_wr_addr),
    .cq_wr_data   (cq_wr_data),
    .cq_wr_grant  (cq_wr_grant),
    .ing0_ce      (ing0_ce),
    .ing0_we      (ing0_we),
    .ing0_addr    (ing0_addr),
    .ing0_wdata   (ing0_wdata),
    .ing0_rdata   (ing0_rdata),
    .wb0_ce       (wb0_ce),
    .wb0_we       (wb0_we),
    .wb0_addr     (wb0_addr),
    .wb0_wdata    (wb0_wdata),
    .wb0_rdata    (wb0_rdata),
    .cq_ce        (cq_ce),
    .cq_we        (cq_we),
    .cq_addr      (cq_addr),
    .cq_wdata     (cq_wdata),
    .cq_rdata     (cq_rdata),
    .ing1_ce      (ing1_ce),
    .ing1_we      (ing1_we),
    .ing1_addr    (ing1_addr),
    .ing1_wdata   (ing1_wdata),
    .ing1_rdata   (ing1_rdata),
    .wb1_ce       (wb1_ce),
    .wb1_we       (wb1_we),
    .wb1_addr     (wb1_addr),
    .wb1_wdata    (wb1_wdata),
    .wb1_rdata    (wb1_rdata),
    .vs_ce        (vs_ce),
    .vs_we        (vs_we),
    .vs_addr      (vs_addr),
    .vs_wdata     (vs_wdata),
    .vs_rdata     (vs_rdata)
  );

  // SRAMs: west column on read port A, east column on read port B. Their
  // clocks are never gated, because ingest and chain writes go on while the
  // datapath sleeps.
  sram_64x256 u_ing0 (
    .clk   (clk),
    .ce    (ing0_ce),
    .we    (ing0_we),
    .addr  (ing0_addr),
    .wdata (ing0_wdata),
    .rdata (ing0_rdata)
  );

  sram_64x256 u_wb0 (
    .clk   (clk),
    .ce    (wb0_ce),
    .we    (wb0_we),
    .addr  (wb0_addr),
    .wdata (wb0_wdata),
    .rdata (wb0_rdata)
  );

  sram_64x256 u_cq (
    .clk   (clk),
    .ce    (cq_ce),
    .we    (cq_we),
    .addr  (cq_addr),
    .wdata (cq_wdata),
    .rdata (cq_rdata)
  );

  sram_64x256 u_ing1 (
    .clk   (clk),
    .ce    (ing1_ce),
    .we    (ing1_we),
    .addr  (ing1_addr),
    .wdata (ing1_wdata),
    .rdata (ing1_rdata)
  );

  sram_64x256 u_wb1 (
    .clk   (clk),
    .ce    (wb1_ce),
    .we    (wb1_we),
    .addr  (wb1_addr),
    .wdata (wb1_wdata),
    .rdata (wb1_rdata)
  );

  sram_64x256 u_vs (
    .clk   (clk),
    .ce    (vs_ce),
    .we    (vs_we),
    .addr  (vs_addr),
    .wdata (vs_wdata),
    .rdata (vs_rdata)
  );

endmodule
