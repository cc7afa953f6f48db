// Clock gate on the kit's integrated clock gate cell
module clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate is held open during reset, because a synchronous reset
  // does not reach registers whose clock is stopped.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | rst),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
