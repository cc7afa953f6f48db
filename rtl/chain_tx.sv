// Chain output: a FIFO of pushed rows behind the cout_* output registers.
// A beat is loaded into the output registers only while cout_valid is 0 and
// cout_valid drops after each transfer, so a beat takes at least two cycles and
// cout_ready passes one gate before the cout_valid flip-flop. The free space is
// reported to the send job, which must not push more rows than that.
module chain_tx #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // rows from the datapath, tag and exponent from the sequencer
  input  logic push,
  input  logic [255:0] push_data,
  input  logic push_last,
  input  logic [7:0] push_tag,
  input  logic [3:0] push_exp,
  output logic [$clog2(DEPTH + 1)-1:0] space,

  // chain port to the east
  output logic [255:0] cout_data,
  output logic cout_valid,
  output logic cout_last,
  output logic [7:0] cout_tag,
  output logic [3:0] cout_exp,
  input  logic cout_ready,

  output logic msg_sent,
  output logic idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic last;
    logic [7:0] tag;
    logic [3:0] exp;
    logic [255:0] data;
  } beat_t;

  beat_t store [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic pop;
  logic load;
  logic keep_valid;
  logic load_valid;
  logic was_valid;
  beat_t head;
  logic store_clk;

  // FIFO
  assign load = !cout_valid & count != '0;
  assign pop = load & !rst;
  assign count_next = count + {{(COUNT_BITS - 1){1'b0}}, push} - {{(COUNT_BITS - 1){1'b0}}, pop};
  assign head = store[read_pointer];

  // The store and the output data register take a clock only in cycles
  // that write one of them, so a quiet chain costs little clock power.
  clock_gate u_store_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (push | load),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (push) begin
      store[write_pointer] <= '{last: push_last, tag: push_tag, exp: push_exp, data: push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= COUNT_BITS'(DEPTH);
    end else begin
      write_pointer <= write_pointer + {{(POINTER_BITS - 1){1'b0}}, push};
      read_pointer <= read_pointer + {{(POINTER_BITS - 1){1'b0}}, pop};
      count <= count_next;
      space <= COUNT_BITS'(DEPTH) - count_next;
    end
  end

  // output registers, loaded only while cout_valid is 0
  always_ff @(posedge store_clk) begin
    if (load) begin
      cout_data <= head.data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cout_last <= 1'b0;
      cout_tag <= '0;
      cout_exp <= '0;
    end else if (pop) begin
      cout_last <= head.last;
      cout_tag <= head.tag;
      cout_exp <= head.exp;
    end
  end

  // Both terms come from flip-flops, so cout_ready meets one gate on its way
  // to the cout_valid flip-flop.
  assign keep_valid = cout_valid & !rst;
  assign load_valid = pop;

  always_ff @(posedge clk) begin
    cout_valid <= (keep_valid & !cout_ready) | load_valid;
  end

  // A valid that falls outside reset marks a transfer in the cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      was_valid <= 1'b0;
    end else begin
      was_valid <= cout_valid;
    end
  end

  assign msg_sent = was_valid & !cout_valid & cout_last & !rst;
  assign idle = count == '0 & !cout_valid;

  // The checks wait until the reset has acted. From an arbitrary power-up state
  // the synchronized reset arrives two clk edges after rst_n falls, so registers
  // hold their start values until then. The flag is level-sensitive, so a clock
  // that is gated off during the reset does not keep it low.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_latch begin
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push & count == COUNT_BITS'(DEPTH)))
        else $error("chain transmitter pushed while full");
    end
  end
`endif

endmodule
