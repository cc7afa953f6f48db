// Asynchronous active-low reset into an active-high synchronous reset.
// Two flops synchronize rst_n; rst_early is their output. With LEAD = 1 a
// third flop follows, rst is taken from it, and rst_early rises and falls one
// edge ahead of rst, so that a register cleared by it is already cleared in
// the first cycle of rst. With LEAD = 0, rst and rst_early are the same.
module reset_sync #(
  parameter int LEAD = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  logic capture_n;
  logic release_n;

  always_ff @(posedge clk) begin
    capture_n <= rst_n;
    release_n <= capture_n;
  end

  assign rst_early = !release_n;

  generate
    if (LEAD == 0) begin : g_no_lead
      assign rst = rst_early;
    end else if (LEAD == 1) begin : g_lead
      logic enter_n;

      always_ff @(posedge clk) begin
        enter_n <= release_n;
      end

      assign rst = !enter_n;
    end else begin : g_bad_lead
      $error("reset_sync: LEAD must be 0 or 1");
    end
  endgenerate

endmodule
