// Channel input: 16-beat blocks into the ingest SRAMs, block n to u_ing(n mod 2), slot (n div 2) mod 4
module ingest_buffer (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic test_enable,

  // AXI4-Stream slave
  input  logic [255:0] ch_tdata,
  input  logic ch_tvalid,
  input  logic ch_tlast,
  input  logic [7:0] ch_tuser,
  output logic ch_tready,

  input  logic cfg_enable,

  // SRAM writes
  output logic ing_wr_req,
  output logic ing_wr_ram,
  output logic [5:0] ing_wr_addr,
  output logic [255:0] ing_wr_data,
  input  logic ing_wr_grant,

  // oldest complete block
  output logic blk_avail,
  output logic blk_ram,
  output logic [1:0] blk_slot,
  output logic [7:0] blk_tag,
  input  logic blk_release,

  output logic err_block,
  output logic idle,
  output logic [31:0] blocks_in
);

  logic [2:0] write_slot;
  logic [3:0] write_beat;
  logic [2:0] head_slot;

  message_receiver #(
    .BEATS(16),
    .SIDE_WIDTH(8),
    .FIFO_DEPTH(4)
  ) u_receiver (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .test_enable(test_enable),
    .in_valid(ch_tvalid),
    .in_last(ch_tlast),
    .in_side(ch_tuser),
    .in_data(ch_tdata),
    .in_ready(ch_tready),
    .enable(cfg_enable),
    .hold(1'b0),
    .wr_req(ing_wr_req),
    .wr_slot(write_slot),
    .wr_beat(write_beat),
    .wr_data(ing_wr_data),
    .wr_grant(ing_wr_grant),
    .head_avail(blk_avail),
    .head_slot(head_slot),
    .head_side(blk_tag),
    .head_release(blk_release),
    .error(err_block),
    .idle(idle),
    .received(blocks_in)
  );

  // ring slot s is SRAM s mod 2, slot s div 2
  assign ing_wr_ram = write_slot[0];
  assign ing_wr_addr = {write_slot[2:1], write_beat};
  assign blk_ram = head_slot[0];
  assign blk_slot = head_slot[2:1];

endmodule
