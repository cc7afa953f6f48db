// Element crossbar from the two read registers to the lane operand registers
module operand_crossbar
  import dalby_pkg::*;
(
  input  logic                  clk,
  input  logic [255:0]          rd_a_q,
  input  logic [255:0]          rd_b_q,
  input  logic [LANES-1:0][3:0] x_sel,
  input  logic [LANES-1:0][3:0] y_sel,
  output elem_t                 x_q [LANES],
  output elem_t                 y_q [LANES]
);

  // sources 0-7 are port A, 8-15 port B
  elem_t source [16];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      source[j] = rd_a_q[32*j +: 32];
      source[8+j] = rd_b_q[32*j +: 32];
    end
  end

  // One 16:1 multiplexer in front of each register and no load enable. The
  // read registers sit at the west and east macros, so this crossing is
  // wire-bound and must not take any further logic.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      x_q[l] <= source[x_sel[l]];
      y_q[l] <= source[y_sel[l]];
    end
  end

endmodule
