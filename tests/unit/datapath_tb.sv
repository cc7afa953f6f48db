// Datapath testbench: replays generated micro-operations and checks every result

module datapath_tb;
  import dalby_pkg::*;

  localparam int UOP_W = $bits(uop_t);
  localparam int REQ_W = $bits(rot_req_t);
  localparam int RESP_W = $bits(rot_resp_t);
  localparam int STIM_W = 1 + UOP_W + REQ_W;
  localparam int RESULT_W = 40 + 2 * LANES + 128 * LANES;
  localparam int RED_W = 43 + 288;
  localparam int TX_W = 32 + 258;
  localparam int ROT_W = 32 + 2 * RESP_W;
  localparam int DEPTH = 16384;

  logic clk;
  logic rst = 1'b1;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors
  logic [STIM_W-1:0]   stim [DEPTH];
  logic [RESULT_W-1:0] exp_result [DEPTH];
  logic [RED_W-1:0]    exp_red [DEPTH];
  logic [TX_W-1:0]     exp_tx [DEPTH];
  logic [ROT_W-1:0]    exp_rot [DEPTH];
  logic [278:0]        ing_writes [DEPTH];
  logic [277:0]        cq_writes [DEPTH];
  logic [256:0]        final_rows [6][64];
  logic [31:0]         counts [11];

  // device under test
  uop_t         uop;
  logic         uop_valid;
  rot_req_t     rot_req;
  elem_t        lane_result [LANES];
  wide_t        lane_acc [LANES];
  logic         result_valid;
  logic [7:0]   result_tag;
  wide_t        red_all;
  wide_t        red_h0;
  wide_t        red_h1;
  logic         red_valid;
  logic [7:0]   red_tag;
  rot_resp_t    rot_resp;
  logic [255:0] rd_a_q;
  logic [255:0] rd_b_q;
  logic         active;
  logic         tx_push;
  logic         tx_last;
  logic [255:0] tx_data;
  logic         ing_wr_req;
  logic         ing_wr_ram;
  logic [5:0]   ing_wr_addr;
  logic [255:0] ing_wr_data;
  logic         ing_wr_grant;
  logic         cq_wr_req;
  logic [5:0]   cq_wr_addr;
  logic [255:0] cq_wr_data;
  logic         cq_wr_grant;

  logic         ing0_ce, wb0_ce, cq_ce, ing1_ce, wb1_ce, vs_ce;
  logic         ing0_we, wb0_we, cq_we, ing1_we, wb1_we, vs_we;
  logic [5:0]   ing0_addr, wb0_addr, cq_addr, ing1_addr, wb1_addr, vs_addr;
  logic [255:0] ing0_wdata, wb0_wdata, cq_wdata, ing1_wdata, wb1_wdata, vs_wdata;
  logic [255:0] ing0_rdata, wb0_rdata, cq_rdata, ing1_rdata, wb1_rdata, vs_rdata;

  // The datapath runs behind its own clock gate as in the top, so a cycle
  // in which the gate is shut must not lose any state.
  logic datapath_clk;

  clock_gate u_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (active),
    .test_enable (1'b0),
    .gclk        (datapath_clk)
  );

  datapath #(.SCHEDULE_CHECKS(1'b0)) dut (.clk(datapath_clk), .*);

  sram_64x256 u_ing0 (.clk(clk), .ce(ing0_ce), .we(ing0_we), .addr(ing0_addr), .wdata(ing0_wdata), .rdata(ing0_rdata));
  sram_64x256 u_wb0 (.clk(clk), .ce(wb0_ce), .we(wb0_we), .addr(wb0_addr), .wdata(wb0_wdata), .rdata(wb0_rdata));
  sram_64x256 u_cq (.clk(clk), .ce(cq_ce), .we(cq_we), .addr(cq_addr), .wdata(cq_wdata), .rdata(cq_rdata));
  sram_64x256 u_ing1 (.clk(clk), .ce(ing1_ce), .we(ing1_we), .addr(ing1_addr), .wdata(ing1_wdata), .rdata(ing1_rdata));
  sram_64x256 u_wb1 (.clk(clk), .ce(wb1_ce), .we(wb1_we), .addr(wb1_addr), .wdata(wb1_wdata), .rdata(wb1_rdata));
  sram_64x256 u_vs (.clk(clk), .ce(vs_ce), .we(vs_we), .addr(vs_addr), .wdata(vs_wdata), .rdata(vs_rdata));

  // scoreboard state
  int report_limit = 20;
  int errors = 0;
  int checks = 0;
  int result_index = 0;
  int red_index = 0;
  int tx_index = 0;
  int rot_index = 0;
  int ing_index = 0;
  int cq_index = 0;
  int ing_stalls = 0;
  int cq_stalls = 0;
  int gated_cycles = 0;

  function automatic void fail(input int cycle, input string what);
    errors++;
    if (errors <= report_limit) begin
      $display("datapath_tb: cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check_results(input int cycle);
    logic [RESULT_W-1:0] expected;
    logic [LANES-1:0]    result_mask;
    logic [LANES-1:0]    acc_mask;
    bit                  due;

    expected = exp_result[result_index];
    due = result_index < counts[1] && expected[RESULT_W-1 -: 32] == cycle;
    if (!due && result_valid !== 1'b0) begin
      fail(cycle, "unexpected result_valid");
      return;
    end
    if (!due) begin
      return;
    end
    result_index++;
    checks++;
    if (result_valid !== 1'b1) begin
      fail(cycle, "result_valid missing");
      return;
    end
    if (result_tag !== expected[RESULT_W-33 -: 8]) begin
      fail(cycle, $sformatf("result_tag %h, expected %h", result_tag, expected[RESULT_W-33 -: 8]));
    end
    result_mask = expected[RESULT_W-41 -: LANES];
    acc_mask = expected[RESULT_W-41-LANES -: LANES];
    for (int l = 0; l < LANES; l++) begin
      if (result_mask[l] && lane_result[l] !== expected[96*LANES + 32*l +: 32]) begin
        fail(cycle, $sformatf("lane %0d result %h, expected %h", l, lane_result[l],
                              expected[96*LANES + 32*l +: 32]));
      end
      if (acc_mask[l] && lane_acc[l] !== expected[96*l +: 96]) begin
        fail(cycle, $sformatf("lane %0d acc %h, expected %h", l, lane_acc[l], expected[96*l +: 96]));
      end
    end
  endfunction

  function automatic void check_reduction(input int cycle);
    logic [RED_W-1:0] expected;
    bit               due;

    expected = exp_red[red_index];
    due = red_index < counts[2] && expected[RED_W-1 -: 32] == cycle;
    if (!due && red_valid !== 1'b0) begin
      fail(cycle, "unexpected red_valid");
      return;
    end
    if (!due) begin
      return;
    end
    red_index++;
    checks++;
    if (red_valid !== 1'b1) begin
      fail(cycle, "red_valid missing");
      return;
    end
    if (red_tag !== expected[RED_W-33 -: 8]) begin
      fail(cycle, $sformatf("red_tag %h, expected %h", red_tag, expected[RED_W-33 -: 8]));
    end
    if (expected[290] && red_all !== expected[192 +: 96]) begin
      fail(cycle, $sformatf("red_all %h, expected %h", red_all, expected[192 +: 96]));
    end
    if (expected[289] && red_h0 !== expected[96 +: 96]) begin
      fail(cycle, $sformatf("red_h0 %h, expected %h", red_h0, expected[96 +: 96]));
    end
    if (expected[288] && red_h1 !== expected[0 +: 96]) begin
      fail(cycle, $sformatf("red_h1 %h, expected %h", red_h1, expected[0 +: 96]));
    end
  endfunction

  function automatic void check_push(input int cycle);
    logic [TX_W-1:0] expected;
    bit              due;

    expected = exp_tx[tx_index];
    due = tx_index < counts[3] && expected[TX_W-1 -: 32] == cycle;
    if (!due && tx_push !== 1'b0) begin
      fail(cycle, "unexpected tx_push");
      return;
    end
    if (!due) begin
      return;
    end
    tx_index++;
    checks++;
    if (tx_push !== 1'b1) begin
      fail(cycle, "tx_push missing");
      return;
    end
    if (tx_last !== expected[256]) begin
      fail(cycle, "tx_last wrong");
    end
    if (expected[257] && tx_data !== expected[255:0]) begin
      fail(cycle, $sformatf("tx_data %h, expected %h", tx_data, expected[255:0]));
    end
  endfunction

  function automatic void check_response(input int cycle);
    logic [ROT_W-1:0]  expected;
    logic [RESP_W-1:0] mask;
    bit                due;

    expected = exp_rot[rot_index];
    due = rot_index < counts[4] && expected[ROT_W-1 -: 32] == cycle;
    if (!due && rot_resp.valid !== 1'b0) begin
      fail(cycle, "unexpected rot_resp.valid");
      return;
    end
    if (!due) begin
      return;
    end
    rot_index++;
    checks++;
    mask = expected[2*RESP_W-1 -: RESP_W];
    if ((rot_resp & mask) !== expected[RESP_W-1:0]) begin
      fail(cycle, $sformatf("rot_resp %h, expected %h under mask %h", rot_resp & mask,
                            expected[RESP_W-1:0], mask));
    end
  endfunction

  // Ingest and chain-queue writes must be granted exactly when the
  // micro-operation of the same cycle does not read their SRAM.
  function automatic void check_grants(input int cycle);
    bit read_ing0;
    bit read_ing1;
    bit read_cq;
    bit expect_ing;
    bit expect_cq;

    read_ing0 = uop_valid && uop.rd_a && uop.rd_a_ram == RAM_A_ING0;
    read_cq = uop_valid && uop.rd_a && uop.rd_a_ram == RAM_A_CQ;
    read_ing1 = uop_valid && uop.rd_b && uop.rd_b_ram == RAM_B_ING1;
    expect_ing = ing_wr_req && !(ing_wr_ram ? read_ing1 : read_ing0);
    expect_cq = cq_wr_req && !read_cq;
    if (ing_wr_grant !== expect_ing) begin
      fail(cycle, $sformatf("ing_wr_grant %b, expected %b", ing_wr_grant, expect_ing));
    end
    if (cq_wr_grant !== expect_cq) begin
      fail(cycle, $sformatf("cq_wr_grant %b, expected %b", cq_wr_grant, expect_cq));
    end
    if (ing_wr_req && !expect_ing) begin
      ing_stalls++;
    end
    if (cq_wr_req && !expect_cq) begin
      cq_stalls++;
    end
  endfunction

  function automatic logic [255:0] ram_row(input int ram, input logic [5:0] row);
    case (ram)
      0: return u_ing0.u_ram.mem[row];
      1: return u_wb0.u_ram.mem[row];
      2: return u_cq.u_ram.mem[row];
      3: return u_ing1.u_ram.mem[row];
      4: return u_wb1.u_ram.mem[row];
      default: return u_vs.u_ram.mem[row];
    endcase
  endfunction

  string vectors;
  string ram_names [6] = '{"ing0", "wb0", "cq", "ing1", "wb1", "vs"};
  int known_rows;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "datapath_tb: +vectors=<folder> is required");
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    $readmemh({vectors, "/counts.hex"}, counts);
    if (counts[7] != UOP_W || counts[8] != REQ_W || counts[9] != RESP_W || counts[10] != LANES) begin
      $fatal(1, "datapath_tb: vector layout %0d/%0d/%0d/%0d does not match uop_t %0d, rot_req_t %0d, rot_resp_t %0d, LANES %0d",
             counts[7], counts[8], counts[9], counts[10], UOP_W, REQ_W, RESP_W, LANES);
    end
    if (counts[0] > DEPTH) begin
      $fatal(1, "datapath_tb: %0d cycles do not fit", counts[0]);
    end
    $readmemh({vectors, "/stim.hex"}, stim, 0, counts[0] - 1);
    if (counts[1] > 0) $readmemh({vectors, "/exp_result.hex"}, exp_result, 0, counts[1] - 1);
    if (counts[2] > 0) $readmemh({vectors, "/exp_red.hex"}, exp_red, 0, counts[2] - 1);
    if (counts[3] > 0) $readmemh({vectors, "/exp_tx.hex"}, exp_tx, 0, counts[3] - 1);
    if (counts[4] > 0) $readmemh({vectors, "/exp_rot.hex"}, exp_rot, 0, counts[4] - 1);
    if (counts[5] > 0) $readmemh({vectors, "/ing_writes.hex"}, ing_writes, 0, counts[5] - 1);
    if (counts[6] > 0) $readmemh({vectors, "/cq_writes.hex"}, cq_writes, 0, counts[6] - 1);
    $readmemh({vectors, "/init_ing0.hex"}, u_ing0.u_ram.mem);
    $readmemh({vectors, "/init_wb0.hex"}, u_wb0.u_ram.mem);
    $readmemh({vectors, "/init_cq.hex"}, u_cq.u_ram.mem);
    $readmemh({vectors, "/init_ing1.hex"}, u_ing1.u_ram.mem);
    $readmemh({vectors, "/init_wb1.hex"}, u_wb1.u_ram.mem);
    $readmemh({vectors, "/init_vs.hex"}, u_vs.u_ram.mem);
    for (int ram = 0; ram < 6; ram++) begin
      $readmemh({vectors, "/final_", ram_names[ram], ".hex"}, final_rows[ram]);
    end

    // reset
    uop = '0;
    uop_valid = 1'b0;
    rot_req = '0;
    ing_wr_req = 1'b0;
    ing_wr_ram = 1'b0;
    ing_wr_addr = '0;
    ing_wr_data = '0;
    cq_wr_req = 1'b0;
    cq_wr_addr = '0;
    cq_wr_data = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // one micro-operation a cycle: drive after the edge, check before the next
    for (int cycle = 0; cycle < int'(counts[0]); cycle++) begin
      {uop_valid, uop, rot_req} = stim[cycle];
      ing_wr_req = ing_index < counts[5] && cycle >= int'(ing_writes[ing_index][278:263]);
      {ing_wr_ram, ing_wr_addr, ing_wr_data} = ing_writes[ing_index][262:0];
      cq_wr_req = cq_index < counts[6] && cycle >= int'(cq_writes[cq_index][277:262]);
      {cq_wr_addr, cq_wr_data} = cq_writes[cq_index][261:0];
      #4;
      check_grants(cycle);
      check_results(cycle);
      check_reduction(cycle);
      check_push(cycle);
      check_response(cycle);
      if (!active) begin
        gated_cycles++;
      end
      if (ing_wr_grant) begin
        ing_index++;
      end
      if (cq_wr_grant) begin
        cq_index++;
      end
      @(posedge clk);
      #1;
    end

    // every expected event seen and every queued write done
    if (result_index != counts[1]) fail(counts[0], $sformatf("%0d results missing", counts[1] - result_index));
    if (red_index != counts[2]) fail(counts[0], $sformatf("%0d reductions missing", counts[2] - red_index));
    if (tx_index != counts[3]) fail(counts[0], $sformatf("%0d pushes missing", counts[3] - tx_index));
    if (rot_index != counts[4]) fail(counts[0], $sformatf("%0d responses missing", counts[4] - rot_index));
    if (ing_index != counts[5]) fail(counts[0], "ingest writes not granted");
    if (cq_index != counts[6]) fail(counts[0], "chain-queue writes not granted");
    if (gated_cycles == 0) fail(counts[0], "the datapath clock gate never closed");

    // final SRAM contents
    known_rows = 0;
    for (int ram = 0; ram < 6; ram++) begin
      for (int row = 0; row < 64; row++) begin
        if (final_rows[ram][row][256]) begin
          known_rows++;
          checks++;
          if (ram_row(ram, 6'(row)) !== final_rows[ram][row][255:0]) begin
            fail(counts[0], $sformatf("u_%s row %0d %h, expected %h", ram_names[ram], row,
                                      ram_row(ram, 6'(row)), final_rows[ram][row][255:0]));
          end
        end
      end
    end

    $display("datapath_tb: %0d cycles, %0d results, %0d reductions, %0d pushes, %0d responses, %0d SRAM rows",
             counts[0], result_index, red_index, tx_index, rot_index, known_rows);
    $display("datapath_tb: write requests held off by reads: %0d ingest, %0d chain queue",
             ing_stalls, cq_stalls);
    $display("datapath_tb: cycles with the datapath clock gated: %0d", gated_cycles);
    if (errors != 0) begin
      $fatal(1, "datapath_tb: FAIL, %0d of %0d checks", errors, checks);
    end
    $display("datapath_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
