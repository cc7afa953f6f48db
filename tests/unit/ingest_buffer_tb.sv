// Ingest buffer testbench
`timescale 1ps/1ps
module ingest_buffer_tb;

  receiver_tb #(
    .CHAIN(1'b0)
  ) bench ();

endmodule
