// Asynchronous active-low reset into an active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic capture_n;
  logic release_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_n;
    release_n <= capture_n;
  end

  assign rst = !release_n;

endmodule
