// Chain input: 8-beat factors into the eight slots of the chain-queue SRAM
module chain_rx (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic test_enable,

  // chain port from the west
  input  logic [255:0] cin_data,
  input  logic cin_valid,
  input  logic cin_last,
  input  logic [7:0] cin_tag,
  input  logic [3:0] cin_exp,
  output logic cin_ready,

  input  logic cfg_enable,
  input  logic cfg_first,

  // SRAM writes
  output logic cq_wr_req,
  output logic [5:0] cq_wr_addr,
  output logic [255:0] cq_wr_data,
  input  logic cq_wr_grant,

  // oldest complete factor
  output logic fac_avail,
  output logic [2:0] fac_slot,
  output logic [7:0] fac_tag,
  output logic [3:0] fac_exp,
  input  logic fac_release,

  output logic err_chain,
  output logic idle,
  output logic [31:0] factors_in
);

  logic [2:0] write_slot;
  logic [2:0] write_beat;

  message_receiver #(
    .BEATS(8),
    .SIDE_WIDTH(12),
    .FIFO_DEPTH(4)
  ) u_receiver (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .test_enable(test_enable),
    .in_valid(cin_valid),
    .in_last(cin_last),
    .in_side({cin_exp, cin_tag}),
    .in_data(cin_data),
    .in_ready(cin_ready),
    .enable(cfg_enable),
    .hold(cfg_first),
    .wr_req(cq_wr_req),
    .wr_slot(write_slot),
    .wr_beat(write_beat),
    .wr_data(cq_wr_data),
    .wr_grant(cq_wr_grant),
    .head_avail(fac_avail),
    .head_slot(fac_slot),
    .head_side({fac_exp, fac_tag}),
    .head_release(fac_release),
    .error(err_chain),
    .idle(idle),
    .received(factors_in)
  );

  assign cq_wr_addr = {write_slot, write_beat};

endmodule
