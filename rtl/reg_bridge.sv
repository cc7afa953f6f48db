// Core side of the register file crossing.
// ENABLE is synchronized into clk, and FIRST and LAST are taken when the synchronized ENABLE
// rises, while the bus side holds them still. Counters go to the bus as a snapshot under a
// four-phase request and acknowledge. Error events and the idle state go back as levels, each
// error kind with its own four-phase handshake, so that a core reset never makes up an event.
module reg_bridge (
  input  logic clk,
  input  logic rst,

  // configuration from the bus side
  input  logic ctrl_enable,
  input  logic ctrl_first,
  input  logic ctrl_last,
  output logic cfg_enable,
  output logic cfg_first,
  output logic cfg_last,

  // counter snapshot
  input  logic read_req,
  output logic read_ack,
  input  logic [31:0] groups,
  input  logic [31:0] dropped,
  input  logic [11:0] last_sent,
  input  logic [31:0] blocks_in,
  input  logic [31:0] factors_in,
  output logic [31:0] snap_groups,
  output logic [31:0] snap_dropped,
  output logic [11:0] snap_last_sent,
  output logic [31:0] snap_blocks_in,
  output logic [31:0] snap_factors_in,

  // error events: [0] block length, [1] chain length, [2] tag mismatch
  input  logic err_block,
  input  logic err_chain,
  input  logic err_tag,
  output logic [2:0] error_req,
  input  logic [2:0] error_ack,

  // idle state of the units
  input  logic sequencer_idle,
  input  logic ingest_idle,
  input  logic chain_rx_idle,
  input  logic chain_tx_idle,
  output logic core_idle
);

  logic enable_sync;
  logic read_req_sync;
  logic [2:0] error_ack_sync;
  logic [2:0] error_event;
  logic [2:0] error_pending;
  logic [2:0] error_launch;

  // configuration
  sync_cell u_enable_sync (
    .clk(clk),
    .rst(rst),
    .d(ctrl_enable),
    .q(enable_sync)
  );

  // The core's enable rises one cycle after the synchronizer, in the cycle in
  // which FIRST and LAST are loaded, so no unit acts on a stale role.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_first <= 1'b0;
      cfg_last <= 1'b0;
    end else begin
      cfg_enable <= enable_sync;
      if (enable_sync & !cfg_enable) begin
        cfg_first <= ctrl_first;
        cfg_last <= ctrl_last;
      end
    end
  end

  // Handshake inputs keep their synchronizers out of reset. A synchronizer
  // cleared by a core reset would show a low acknowledge that the bus side
  // has not given yet, and break the four-phase order.
  sync_cell u_read_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(read_req),
    .q(read_req_sync)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_error_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(error_ack),
    .q(error_ack_sync)
  );

  // counter snapshot, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
      snap_groups <= '0;
      snap_dropped <= '0;
      snap_last_sent <= '0;
      snap_blocks_in <= '0;
      snap_factors_in <= '0;
    end else if (read_req_sync & !read_ack) begin
      read_ack <= 1'b1;
      snap_groups <= groups;
      snap_dropped <= dropped;
      snap_last_sent <= last_sent;
      snap_blocks_in <= blocks_in;
      snap_factors_in <= factors_in;
    end else if (!read_req_sync) begin
      read_ack <= 1'b0;
    end
  end

  // error events, merged while a handshake of the same kind is running
  assign error_event = {err_tag, err_chain, err_block};
  assign error_launch = ~error_req & ~error_ack_sync & (error_pending | error_event);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= '0;
      error_req <= '0;
    end else begin
      error_pending <= (error_pending | error_event) & ~error_launch;
      error_req <= error_launch | (error_req & ~error_ack_sync);
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= sequencer_idle & ingest_idle & chain_rx_idle & chain_tx_idle;
    end
  end

endmodule
