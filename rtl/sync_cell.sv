// Two-stage synchronizer; the bits of a wide instance are synchronized independently
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      q <= '0;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
