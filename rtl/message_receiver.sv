// Receives fixed-length messages on a valid/ready port into eight SRAM slots, used in a ring.
// Every port input lands in a register and ready is itself a register, so we decide ready one cycle
// ahead and keep room for each beat that can still arrive. Beats wait in a short FIFO until the
// datapath grants a write, and a complete message is offered to the sequencer once its last row is
// in the SRAM, while a message of the wrong length is dropped and flagged.
module message_receiver #(
  parameter int BEATS = 8,
  parameter int SIDE_WIDTH = 12,
  parameter int FIFO_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,  // rises and falls one edge ahead of rst
  input  logic test_enable,

  // port
  input  logic in_valid,
  input  logic in_last,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [255:0] in_data,
  output logic in_ready,

  // admission
  input  logic enable,
  input  logic hold,

  // SRAM writes
  output logic wr_req,
  output logic [2:0] wr_slot,
  output logic [$clog2(BEATS)-1:0] wr_beat,
  output logic [255:0] wr_data,
  input  logic wr_grant,

  // oldest complete message
  output logic head_avail,
  output logic [2:0] head_slot,
  output logic [SIDE_WIDTH-1:0] head_side,
  input  logic head_release,

  output logic error,
  output logic idle,
  output logic [31:0] received
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int SLOTS = 8;

  typedef struct packed {
    logic commit;
    logic [2:0] slot;
    logic [BEAT_BITS-1:0] beat;
    logic [255:0] data;
  } entry_t;

  // port registers
  logic in_valid_q;
  logic in_last_q;
  logic [SIDE_WIDTH-1:0] in_side_q;
  logic [255:0] in_data_q;
  logic ready_seen;

  // message state
  logic [BEAT_BITS-1:0] position;
  logic discard;
  logic [3:0] used;
  logic [3:0] written;
  logic [2:0] tail;
  logic [2:0] head;
  logic [SIDE_WIDTH-1:0] side_store [SLOTS];

  // FIFO, depth a power of two
  entry_t fifo [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  entry_t outgoing;

  logic beat;
  logic take;
  logic first_beat;
  logic final_beat;
  logic complete;
  logic short_message;
  logic long_message;
  logic push;
  logic pop;
  logic [BEAT_BITS-1:0] position_next;
  logic discard_next;
  logic [3:0] used_next;
  logic room;
  logic may_start;
  logic [3:0] used_ahead;
  logic start_allowed;
  entry_t incoming;
  logic store_clk;
  logic [31:0] received_count;
  logic last_taken;

  // Input pins go straight into flip-flops. Only the valid flag needs a
  // defined value, and it is qualified with ready_seen, which is reset.
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_last_q <= in_last;
    in_side_q <= in_side;
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  // classify the registered beat
  assign beat = in_valid_q & ready_seen;
  assign take = beat & !discard;
  assign first_beat = position == '0;
  assign final_beat = position == BEAT_BITS'(BEATS - 1);
  assign complete = take & in_last_q & final_beat;
  assign short_message = take & in_last_q & !final_beat;
  assign long_message = take & !in_last_q & final_beat;
  assign push = take & !short_message & !long_message;

  always_comb begin
    position_next = position;
    if (short_message | long_message | complete) begin
      position_next = '0;
    end else if (push) begin
      position_next = position + 1'b1;
    end
  end

  always_comb begin
    discard_next = discard;
    if (long_message) begin
      discard_next = 1'b1;
    end else if (beat & discard & in_last_q) begin
      discard_next = 1'b0;
    end
  end

  assign used_next = used + {3'd0, complete} - {3'd0, head_release};

  // message bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      discard <= 1'b0;
      used <= '0;
      tail <= '0;
      head <= '0;
      error <= 1'b0;
    end else begin
      position <= position_next;
      discard <= discard_next;
      used <= used_next;
      tail <= tail + {2'd0, complete};
      head <= head + {2'd0, head_release};
      error <= short_message | long_message;
    end
  end

  // The FIFO and the side fields take a clock only in cycles with a
  // registered beat, because they hold most of the unit's flip-flops and
  // the port is quiet for long stretches.
  clock_gate u_store_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (beat),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  // A dropped message leaves its side fields in the tail slot, which the
  // next message overwrites.
  always_ff @(posedge store_clk) begin
    if (beat & first_beat) begin
      side_store[tail] <= in_side_q;
    end
  end

  // FIFO towards the SRAM. Every registered beat is written at the write
  // pointer, which only a kept beat advances, so the entry enables come
  // straight from two flip-flops. The room kept by ready covers every beat.
  // The grant arrives late in the cycle and only moves the read pointer and
  // the counts.
  // Messages received, malformed ones included. The register takes the
  // registered last beat, so it lags the port by a cycle, and the output is
  // its next value: a snapshot then counts every last beat accepted before
  // the snapshot's edge, as if the count were taken at the port. The last
  // beat selects the incremented count, so that it stays off the carry chain.
  assign last_taken = beat & in_last_q;
  assign received = last_taken ? received_count + 32'd1 : received_count;

  always_ff @(posedge store_clk) begin
    if (rst) begin
      received_count <= '0;
    end else begin
      received_count <= received;
    end
  end

  assign pop = wr_grant & wr_req;
  assign incoming = '{commit: complete, slot: tail, beat: position, data: in_data_q};
  assign outgoing = fifo[read_pointer];

  always_ff @(posedge store_clk) begin
    if (beat) begin
      fifo[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {{(POINTER_BITS - 1){1'b0}}, push};
      read_pointer <= read_pointer + {{(POINTER_BITS - 1){1'b0}}, pop};
      count <= count + {{(COUNT_BITS - 1){1'b0}}, push} - {{(COUNT_BITS - 1){1'b0}}, pop};
    end
  end

  assign wr_req = count != '0;
  assign wr_slot = outgoing.slot;
  assign wr_beat = outgoing.beat;
  assign wr_data = outgoing.data;

  // complete messages, counted once their last row is written
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= written + {3'd0, pop & outgoing.commit} - {3'd0, head_release};
    end
  end

  assign head_avail = written != '0;
  assign head_slot = head;
  assign head_side = side_store[head];

  // Ready for the next cycle. Up to three beats can reach the FIFO before a
  // fall of ready is seen: the registered one, one on the port now, and the
  // one this decision admits. Grants of this cycle are not counted.
  assign room = 4'(count) + {3'd0, beat} + {3'd0, in_ready} + 4'd1 <= 4'(FIFO_DEPTH);

  // While ready is up, the beat now on the port may end its message, so the
  // admitted beat may start a new one. A new message also needs a free slot
  // after a commit that the beat on the port may still make.
  assign may_start = in_ready | (position_next == '0 & !discard_next);
  assign used_ahead = used_next + {3'd0, in_ready & position_next == BEAT_BITS'(BEATS - 1) & !discard_next};
  assign start_allowed = enable & used_ahead < 4'(SLOTS);

  // Ready is cleared from the early copy of the reset as well, so that it is
  // already 0 in the first cycle of rst and no beat transfers while the
  // receiver is in reset. It rises again one edge after rst falls.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold & room & (!may_start | start_allowed);
    end
  end

  assign idle = !beat & position == '0 & !discard & count == '0 & used == '0;

  // The checks wait until the reset has acted. From an arbitrary power-up state
  // the synchronized reset arrives three clk edges after rst_n falls, so registers
  // hold their start values until then. The flag is level-sensitive, so a clock
  // that is gated off during the reset does not keep it low.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_latch begin
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(beat & count == COUNT_BITS'(FIFO_DEPTH)))
        else $error("receiver FIFO overflow");
      assert (!(take & first_beat & used == 4'(SLOTS)))
        else $error("message started with no free slot");
      assert (!(head_release & !head_avail))
        else $error("release with no complete message");
    end
  end
`endif

endmodule
