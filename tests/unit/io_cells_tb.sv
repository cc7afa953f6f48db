// Unit testbench of clock_gate (on the cell model), reset_sync and sync_cell
`timescale 1ps/1ps
module io_cells_tb;
  import io_test_pkg::*;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst;
  logic enable;
  logic test_enable;
  logic gclk;
  logic rst_n;
  logic reset_out;
  logic reset_early_out;
  logic lead_reset;
  logic lead_reset_early;
  logic [2:0] sync_in;
  logic [2:0] sync_out;

  always #500 clk = !clk;

  clock_gate u_gate (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(reset_out),
    .rst_early(reset_early_out)
  );

  reset_sync #(
    .LEAD(1)
  ) u_lead_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(lead_reset),
    .rst_early(lead_reset_early)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .rst(rst),
    .d(sync_in),
    .q(sync_out)
  );

  int failures = 0;
  int break_check = 0;
  logic checking = 1'b0;

  task automatic fail(input string message);
    failures++;
    $error("io_cells_tb: %s at %0t", message, $time);
  endtask

  // clock gate: pulses whole, and only where the enable was up at the end
  // of the low phase
  longint clk_rise_time = -1;
  longint clk_fall_time = -1;
  logic open_at_rise;
  int gated_edges = 0;
  int expected_edges = 0;

  always @(clk) begin
    if (clk) begin
      clk_rise_time = $time;
    end else begin
      clk_fall_time = $time;
    end
  end

  always @(posedge clk) begin
    open_at_rise = enable | rst | test_enable;
    expected_edges += int'(open_at_rise & checking);
  end

  always @(posedge gclk) begin
    gated_edges += int'(checking);
    if (checking && $time != clk_rise_time) begin
      fail("gated clock rose away from a clock edge");
    end
  end

  always @(negedge gclk) begin
    if (checking && $time != clk_fall_time) begin
      fail("gated clock pulse cut short");
    end
  end

  always @(gclk or clk) begin
    #0;
    if (checking && gclk && !clk) begin
      fail("gated clock high in the low phase");
    end
  end

  // synchronizers: the output follows the input as sampled two edges before, and the reset with LEAD 1
  // three edges before, with rst_early two edges before
  logic rst_n_sample [2];
  logic rst_n_third;
  logic [2:0] sync_sample [2];
  logic rst_sample [2];

  always @(negedge clk) begin
    if (checking && reset_out !== !rst_n_sample[0]) begin
      fail("reset_sync output is not rst_n two edges late");
    end
    if (checking && reset_early_out !== reset_out) begin
      fail("reset_sync with LEAD 0: rst_early differs from rst");
    end
    if (checking && lead_reset_early !== !rst_n_sample[0]) begin
      fail("reset_sync with LEAD 1: rst_early is not rst_n two edges late");
    end
    if (checking && lead_reset !== !rst_n_third) begin
      fail("reset_sync with LEAD 1: rst is not rst_n three edges late");
    end
    if (checking && rst_sample[1] === 1'b0 && rst_sample[0] === 1'b0 && sync_out !== sync_sample[0]) begin
      fail("sync_cell output is not its input two edges late");
    end
    if (checking && rst_sample[0] === 1'b1 && sync_out !== 3'b000) begin
      fail("sync_cell not cleared by its reset");
    end
  end

  always @(posedge clk) begin
    rst_n_third <= rst_n_sample[0];
    rst_n_sample[0] <= rst_n_sample[1];
    rst_n_sample[1] <= rst_n;
    sync_sample[0] <= sync_sample[1];
    sync_sample[1] <= sync_in;
    rst_sample[0] <= rst_sample[1];
    rst_sample[1] <= rst;
  end

  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    if ($test$plusargs("break_check")) begin
      break_check = 1;
    end

    rst = 1'b1;
    enable = 1'b0;
    test_enable = 1'b0;
    rst_n = 1'b0;
    sync_in = '0;
    rst_n_sample[0] = 1'b0;
    rst_n_sample[1] = 1'b0;
    rst_n_third = 1'b0;
    rst_sample[0] = 1'b1;
    rst_sample[1] = 1'b1;
    sync_sample[0] = '0;
    sync_sample[1] = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    // inputs move at random points of either clock phase, never on an edge
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      #(1 + int'(below(998)));
      case (below(8))
        0: enable = !enable;
        1: test_enable = below(6) == 0;
        2: rst = below(8) == 0;
        3: rst_n = below(10) != 0;
        4: sync_in = 3'(below(8));
        default: begin
        end
      endcase
      if (i == CYCLES / 2) begin
        expected_edges += break_check;
      end
    end
    @(negedge clk);

    if (gated_edges != expected_edges) begin
      fail($sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));
    end
    if (gated_edges < CYCLES / 4 || gated_edges > CYCLES * 3 / 4) begin
      fail("stimulus too weak");
    end

    $display("io_cells_tb: seed %0d, %0d gated edges in %0d cycles", seed_value, gated_edges, CYCLES);
    if (failures != 0) begin
      $fatal(1, "io_cells_tb: FAIL (%0d)", failures);
    end
    $display("io_cells_tb: PASS");
    $finish;
  end

endmodule
