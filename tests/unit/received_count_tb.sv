// Message count of the message receiver, through its wrap at 2^32
`timescale 1ps/1ps
module received_count_tb;
  import io_test_pkg::*;

  localparam int BEATS = 8;
  localparam logic [31:0] WRAP_START = 32'hffff_fffc;

  logic clk = 1'b0;
  logic rst;
  logic rst_early;
  logic in_valid;
  logic in_last;
  logic [11:0] in_side;
  logic [255:0] in_data;
  logic in_ready;
  logic hold;
  logic wr_req;
  logic [2:0] wr_slot;
  logic [2:0] wr_beat;
  logic [255:0] wr_data;
  logic head_avail;
  logic [2:0] head_slot;
  logic [11:0] head_side;
  logic error;
  logic idle;
  logic [31:0] received;

  always #500 clk = !clk;

  // Every write is granted and every complete message released at once, so the port rarely stalls.
  message_receiver #(
    .BEATS(BEATS),
    .SIDE_WIDTH(12),
    .FIFO_DEPTH(4)
  ) dut (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_side(in_side),
    .in_data(in_data),
    .in_ready(in_ready),
    .enable(1'b1),
    .hold(hold),
    .wr_req(wr_req),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_data(wr_data),
    .wr_grant(1'b1),
    .head_avail(head_avail),
    .head_slot(head_slot),
    .head_side(head_side),
    .head_release(head_avail),
    .error(error),
    .idle(idle),
    .received(received)
  );

  int failures = 0;
  int messages = 0;
  int malformed = 0;
  int compares = 0;
  int gap_percent = 0;
  bit checking = 1'b0;
  bit wrapped = 1'b0;
  logic [31:0] expected;
  logic [31:0] previous;
  logic [31:0] preset_value;

  // last flags of the beats still to send
  bit beats [$];

  task automatic fail(input string message);
    failures++;
    $error("received_count_tb: %s at %0t", message, $time);
  endtask

  // The output counts every last beat taken at an earlier edge, malformed messages included.
  always @(posedge clk) begin
    if (checking) begin
      if (received !== expected) begin
        fail($sformatf("received is 0x%08h, expected 0x%08h", received, expected));
      end
      if (previous == 32'hffff_ffff && received == 32'h0) begin
        wrapped = 1'b1;
      end
      previous = received;
      compares++;
      if (in_valid && in_ready && in_last) begin
        expected++;
      end
    end
  end

  // good, short or long, by the given length
  task automatic queue_message(input int length);
    for (int i = 0; i < length; i++) begin
      beats.push_back(i == length - 1);
    end
    messages++;
    if (length != BEATS) begin
      malformed++;
    end
  endtask

  function automatic int random_length();
    case (below(4))
      0: return 1 + int'(below(BEATS - 1));
      1: return BEATS + 1 + int'(below(5));
      default: return BEATS;
    endcase
  endfunction

  // Beats change on the falling edge, with a gap before a beat at gap_percent.
  task automatic drive();
    while (beats.size() > 0) begin
      @(negedge clk);
      if (gap_percent > 0 && below(100) < gap_percent) begin
        in_valid = 1'b0;
        continue;
      end
      in_valid = 1'b1;
      in_last = beats[0];
      in_side = 12'(next());
      in_data = row();
      do begin
        @(posedge clk);
      end while (!in_ready);
      void'(beats.pop_front());
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // rst_early rises and falls one edge ahead of rst
  task automatic reset_receiver();
    @(negedge clk);
    checking = 1'b0;
    in_valid = 1'b0;
    rst_early = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    expected = '0;
    previous = '0;
    checking = 1'b1;
  endtask

  // The count register is set while the port is quiet, so its clock is gated off and the
  // value stays after the release.
  task automatic preset(input logic [31:0] value, input bit wrong);
    repeat (4) @(negedge clk);
    checking = 1'b0;
    preset_value = value;
    force dut.received_count = preset_value;
    @(negedge clk);
    release dut.received_count;
    expected = value + 32'(wrong);
    previous = value;
    checking = 1'b1;
  endtask

  initial begin
    int seed_value;
    bit break_check;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    break_check = $test$plusargs("break_check");

    rst = 1'b1;
    rst_early = 1'b1;
    hold = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_side = '0;
    in_data = '0;
    reset_receiver();

    // from zero, good and malformed messages with gaps
    gap_percent = 20;
    for (int i = 0; i < 40; i++) begin
      queue_message(random_length());
    end
    drive();

    // one short message from a long idle stretch, with the store gate closed
    gap_percent = 0;
    repeat (200) @(negedge clk);
    queue_message(3);
    drive();

    // through the wrap, one beat of each message last
    preset(WRAP_START, break_check);
    for (int i = 0; i < 8; i++) begin
      queue_message(1);
    end
    drive();
    if (!wrapped || expected != WRAP_START + 32'd8) begin
      fail("the back-to-back last beats did not carry the count through 0");
    end

    // through the wrap again, with gaps and every kind of message
    wrapped = 1'b0;
    preset(32'hffff_ffff - 32'd2, 1'b0);
    gap_percent = 30;
    for (int i = 0; i < 10; i++) begin
      queue_message(i % 3 == 0 ? BEATS : random_length());
    end
    drive();
    if (!wrapped) begin
      fail("the count did not pass from 0xffffffff to 0");
    end

    // FIRST holds the chain input not ready: nothing is taken, so the count stands
    hold = 1'b1;
    repeat (2) @(negedge clk);
    queue_message(BEATS);
    fork
      drive();
      repeat (100) @(negedge clk);
    join_any
    if (beats.size() != BEATS) begin
      fail("a beat was taken while the port was held");
    end
    hold = 1'b0;
    wait fork;

    // a reset inside a message: the count starts over, and the rest comes in as a short message
    for (int i = 0; i < 3; i++) begin
      beats.push_back(1'b0);
    end
    drive();
    reset_receiver();
    queue_message(5);
    drive();
    if (expected != 32'd1) begin
      fail($sformatf("%0d messages counted after the reset, expected 1", expected));
    end

    repeat (4) @(negedge clk);
    if (messages < 60 || malformed < 10 || compares < 500) begin
      fail("stimulus too weak");
    end
    $display("received_count_tb: seed %0d, %0d messages, %0d malformed, %0d cycles compared, count 0x%08h",
             seed_value, messages, malformed, compares, received);
    if (failures != 0) begin
      $fatal(1, "received_count_tb: FAIL (%0d)", failures);
    end
    $display("received_count_tb: PASS");
    $finish;
  end

endmodule
