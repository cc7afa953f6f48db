// Sends a factor (8 rows) or an SVD result (the singular-value row, then the
// 8 rows of V) to the chain transmitter. Each row is read by one micro-operation
// and pushed from the read register at ST_XBAR. A row is issued only when the
// transmitter's free space, less the pushes still on their way, leaves room.
module job_send
  import dalby_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // job control
  input  logic       start,
  input  logic       from_local,
  input  logic       from_result,
  input  logic [1:0] local_slot,
  output logic       done,

  // chain transmitter free space
  input  logic [2:0] tx_space,

  // datapath
  output uop_t       uop,
  output logic       uop_valid
);

  // A row decided in cycle d is pushed in d + 1 + ST_XBAR and shows in
  // tx_space one cycle later, so the last ST_XBAR + 1 decisions are in flight.
  localparam int IN_FLIGHT = ST_XBAR + 1;

  logic       busy;
  logic       from_local_q;
  logic       from_result_q;
  logic [1:0] local_slot_q;
  logic [3:0] beat;
  logic [3:0] last_beat;
  logic [IN_FLIGHT-1:0] recent;
  logic [2:0] pending;
  logic       issue;
  logic       last_issued;

  always_comb begin
    pending = '0;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      pending = pending + {2'b0, recent[i]};
    end
  end

  assign last_beat = from_result_q ? 4'd8 : 4'd7;
  assign issue = busy && tx_space > pending;

  always_ff @(posedge clk) begin
    if (start) begin
      from_local_q <= from_local;
      from_result_q <= from_result;
      local_slot_q <= local_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      beat <= '0;
      recent <= '0;
      last_issued <= 1'b0;
      done <= 1'b0;
    end else begin
      recent <= {recent[IN_FLIGHT-2:0], issue};
      last_issued <= issue && beat == last_beat;
      done <= last_issued;
      if (start) begin
        busy <= 1'b1;
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 4'd1;
        if (beat == last_beat) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // row of the current beat
  uop_t next_uop;

  always_comb begin
    next_uop = '0;
    next_uop.tx_push = 1'b1;
    next_uop.tx_last = beat == last_beat;
    if (from_result_q) begin
      if (beat == 4'd0) begin
        next_uop.rd_a = 1'b1;
        next_uop.rd_a_ram = RAM_A_WB0;
        next_uop.rd_a_addr = 6'd40;
      end else begin
        next_uop.rd_b = 1'b1;
        next_uop.rd_b_ram = RAM_B_VS;
        next_uop.rd_b_addr = {3'd0, 3'(beat - 4'd1)};
        next_uop.tx_port_b = 1'b1;
      end
    end else if (from_local_q) begin
      next_uop.rd_b = 1'b1;
      next_uop.rd_b_ram = RAM_B_WB1;
      next_uop.rd_b_addr = {3'd5 + {1'b0, local_slot_q}, beat[2:0]};
      next_uop.tx_port_b = 1'b1;
    end else begin
      next_uop.rd_a = 1'b1;
      next_uop.rd_a_ram = RAM_A_WB0;
      next_uop.rd_a_addr = {3'd3, beat[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uop_valid <= 1'b0;
    end else begin
      uop_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      uop <= next_uop;
    end
  end

endmodule
