// Valid/ready beat source for the channel and chain inputs
module stream_source #(
  parameter int WIDTH = 265
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] word,
  input  logic             ready
);

  // bit 256 of every beat word is the last flag
  localparam int LAST_BIT = 256;

  logic [WIDTH-1:0] pending [$];
  int gap_percent = 0;
  int long_gap_percent = 0;
  int long_gap_cycles = 0;
  int gap_left = 0;
  bit inside_message = 1'b0;
  bit taken = 1'b0;
  int accepted = 0;
  logic [31:0] random_state = 32'h1;

  initial begin
    valid = 1'b0;
    word = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endtask

  // Chance in percent of an idle cycle before each beat, and of a long pause before a message.
  task automatic set_gaps(input int percent, input int long_percent = 0, input int long_cycles = 0);
    gap_percent = percent;
    long_gap_percent = long_percent;
    long_gap_cycles = long_cycles;
  endtask

  task automatic push(input logic [WIDTH-1:0] beat);
    pending.push_back(beat);
  endtask

  function automatic int queued();
    return pending.size();
  endfunction

  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1) begin
      taken = 1'b1;
      accepted++;
    end
  end

  // Beats change on the falling edge, so that no rising edge sees them move.
  always @(negedge clk) begin
    if (taken) begin
      inside_message = !word[LAST_BIT];
      void'(pending.pop_front());
      valid = 1'b0;
      taken = 1'b0;
    end
    if (!valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (pending.size() > 0) begin
        if (!inside_message && long_gap_percent > 0 && next_random() % 100 < long_gap_percent) begin
          gap_left = 1 + next_random() % long_gap_cycles;
        end else if (gap_percent > 0 && next_random() % 100 < gap_percent) begin
          gap_left = 1 + next_random() % 3;
        end else begin
          valid = 1'b1;
          word = pending[0];
        end
      end
    end
  end

endmodule
