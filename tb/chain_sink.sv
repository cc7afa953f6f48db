// Chain output sink: cout_ready patterns and the output protocol checks
module chain_sink (
  input  logic         clk,
  input  logic         checks_on,
  input  logic         cout_valid,
  input  logic [255:0] cout_data,
  input  logic         cout_last,
  input  logic [7:0]   cout_tag,
  input  logic [3:0]   cout_exp,
  output logic         cout_ready
);

  // ready patterns
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int ALTERNATE = 2;
  localparam int LONG_STALLS = 3;
  localparam int MIXED = 4;

  int mode = ALWAYS;
  int ready_percent = 50;
  int stall_left = 0;
  int run_left = 0;
  int pattern = ALWAYS;
  int pause_after = -1;
  int pause_cycles = 0;
  int pause_left = 0;
  logic [31:0] random_state = 32'h2;

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [268:0] previous_beat = '0;

  initial begin
    cout_ready = 1'b0;
  end

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL chain output: %s (at %0t)", message, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value * 32'h85eb_ca6b + 32'h2545_f491;
    if (random_state == 0) begin
      random_state = 32'h2;
    end
  endtask

  task automatic set_mode(input int new_mode, input int percent = 50);
    mode = new_mode;
    ready_percent = percent;
    pattern = (new_mode == MIXED) ? RANDOM : new_mode;
    stall_left = 0;
    run_left = 0;
  endtask

  // One long stall on top of the pattern, starting after the given number of further transfers
  task automatic pause(input int transfers, input int cycles);
    pause_after = transfers;
    pause_cycles = cycles;
  endtask

  // In MIXED mode each message gets one of the other patterns.
  function automatic int pick_pattern();
    case (next_random() % 4)
      0: return ALWAYS;
      1: return RANDOM;
      2: return ALTERNATE;
      default: return LONG_STALLS;
    endcase
  endfunction

  always @(negedge clk) begin
    if (pause_after == 0) begin
      pause_after = -1;
      pause_left = pause_cycles;
    end
    if (pause_left > 0) begin
      pause_left--;
      cout_ready = 1'b0;
    end else begin
      case (pattern)
        ALWAYS: cout_ready = 1'b1;
        RANDOM: cout_ready = (next_random() % 100) < ready_percent;
        ALTERNATE: cout_ready = !cout_ready;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            cout_ready = 1'b0;
          end else if (run_left > 0) begin
            run_left--;
            cout_ready = 1'b1;
          end else begin
            stall_left = 100 + next_random() % 700;
            run_left = 1 + next_random() % 40;
            cout_ready = 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (cout_valid === 1'b1 && cout_ready && pause_after > 0) begin
      pause_after--;
    end
    if (checks_on) begin
      if ($isunknown({cout_valid, cout_last})) begin
        fail("cout_valid or cout_last is unknown");
      end
      if (previous_valid && previous_ready && cout_valid) begin
        fail("cout_valid stayed high after a transfer");
      end
      if (previous_valid && !previous_ready) begin
        if (!cout_valid) begin
          fail("a beat was withdrawn");
        end
        if ({cout_tag, cout_exp, cout_last, cout_data} !== previous_beat) begin
          fail("a beat changed while it waited");
        end
      end
      if (cout_valid && cout_ready && cout_last && mode == MIXED) begin
        pattern = pick_pattern();
      end
    end
    previous_valid = checks_on && cout_valid;
    previous_ready = cout_ready;
    previous_beat = {cout_tag, cout_exp, cout_last, cout_data};
  end

endmodule
