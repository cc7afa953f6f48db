// Chain receiver testbench
`timescale 1ps/1ps
module chain_rx_tb;

  receiver_tb #(
    .CHAIN(1'b1)
  ) bench ();

endmodule
