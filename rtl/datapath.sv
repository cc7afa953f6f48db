// Shared datapath of the jobs: read ports, operand crossbar, coefficient files,
// lanes, reduction tree, rotation-parameter unit and write-back register.
// A job issues one micro-operation per cycle and every field is delayed to the
// stage that uses it: SRAM reads at issue, crossbar at ST_XBAR, lane results
// into the write-back register at ST_RESULT and the SRAM write at ST_WRITE.
// Ingest and chain-queue writes take any cycle in which their SRAM is not read.
module datapath
  import dalby_pkg::*;
#(
  // The write-back checks hold for the jobs' schedules only, so a bench that
  // issues random micro-operations turns them off.
  parameter bit SCHEDULE_CHECKS = 1'b1
) (
  input  logic         clk,
  input  logic         rst,

  // micro-operations and rotation requests
  input  uop_t         uop,
  input  logic         uop_valid,
  input  rot_req_t     rot_req,

  // results
  output elem_t        lane_result [LANES],
  output wide_t        lane_acc [LANES],
  output logic         result_valid,
  output logic [7:0]   result_tag,
  output wide_t        red_all,
  output wide_t        red_h0,
  output wide_t        red_h1,
  output logic         red_valid,
  output logic [7:0]   red_tag,
  output rot_resp_t    rot_resp,
  output logic [255:0] rd_a_q,
  output logic [255:0] rd_b_q,
  output logic         active,

  // chain transmitter
  output logic         tx_push,
  output logic         tx_last,
  output logic [255:0] tx_data,

  // ingest and chain-queue writes
  input  logic         ing_wr_req,
  input  logic         ing_wr_ram,
  input  logic [5:0]   ing_wr_addr,
  input  logic [255:0] ing_wr_data,
  output logic         ing_wr_grant,
  input  logic         cq_wr_req,
  input  logic [5:0]   cq_wr_addr,
  input  logic [255:0] cq_wr_data,
  output logic         cq_wr_grant,

  // SRAM ports
  output logic         ing0_ce,
  output logic         ing0_we,
  output logic [5:0]   ing0_addr,
  output logic [255:0] ing0_wdata,
  input  logic [255:0] ing0_rdata,
  output logic         wb0_ce,
  output logic         wb0_we,
  output logic [5:0]   wb0_addr,
  output logic [255:0] wb0_wdata,
  input  logic [255:0] wb0_rdata,
  output logic         cq_ce,
  output logic         cq_we,
  output logic [5:0]   cq_addr,
  output logic [255:0] cq_wdata,
  input  logic [255:0] cq_rdata,
  output logic         ing1_ce,
  output logic         ing1_we,
  output logic [5:0]   ing1_addr,
  output logic [255:0] ing1_wdata,
  input  logic [255:0] ing1_rdata,
  output logic         wb1_ce,
  output logic         wb1_we,
  output logic [5:0]   wb1_addr,
  output logic [255:0] wb1_wdata,
  input  logic [255:0] wb1_rdata,
  output logic         vs_ce,
  output logic         vs_we,
  output logic [5:0]   vs_addr,
  output logic [255:0] vs_wdata,
  input  logic [255:0] vs_rdata
);

  // Strobes carry uop_valid from issue on and are the only reset bits of the
  // delay lines, so every stage decides from a flip-flop. The other fields
  // shift unreset and are read only behind a strobe.
  typedef struct packed {
    logic [LANES-1:0] lane_en;
    logic             tx_push;
  } xbar_strobes_t;

  typedef struct packed {
    logic [LANES-1:0][3:0] x_sel;
    logic [LANES-1:0][3:0] y_sel;
    lane_op_e              op;
    logic                  mac_conj;
    logic                  mac_coef;
    s_mode_e               s_mode;
    coef_src_e             coef_src;
    logic [LANES-1:0][3:0] coef_idx;
    logic [17:0]           c_imm;
    logic                  tx_port_b;
    logic                  tx_last;
  } xbar_fields_t;

  typedef struct packed {
    logic wr_wb0;
    logic wr_wb1;
    logic wr_vs;
  } write_strobes_t;

  typedef struct packed {
    logic [5:0] wr_wb0_addr;
    logic [5:0] wr_wb1_addr;
    logic [5:0] wr_vs_addr;
  } write_fields_t;

  typedef struct packed {
    logic             lanes_active;
    logic             wb_clear;
    logic [LANES-1:0] wb_en;
    logic             wb_ext_en;
    red_mode_e        red_mode;
    write_strobes_t   write;
  } result_strobes_t;

  typedef struct packed {
    logic [LANES-1:0][2:0] wb_slot;
    logic [2:0]            wb_ext_slot;
    elem_t                 wb_ext_data;
    write_fields_t         write;
    logic [7:0]            tag;
  } result_fields_t;

  // Clock enable of the datapath gate. It rises with any new request and
  // stays up long enough for the slowest pipeline, the rotation unit, to drain.
  localparam int DRAIN = (LAT_ROT > ST_WRITE ? LAT_ROT : ST_WRITE) + 1;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  logic [DRAIN_BITS-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (uop_valid || rot_req.valid) begin
      drain <= DRAIN_BITS'(DRAIN);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign active = uop_valid || rot_req.valid || drain != '0;

  // stage 0: reads
  logic read_a;
  logic read_b;
  logic read_ing0;
  logic read_wb0;
  logic read_cq;
  logic read_ing1;
  logic read_wb1;
  logic read_vs;

  assign read_a = uop_valid && uop.rd_a;
  assign read_b = uop_valid && uop.rd_b;
  assign read_ing0 = read_a && uop.rd_a_ram == RAM_A_ING0;
  assign read_wb0 = read_a && uop.rd_a_ram == RAM_A_WB0;
  assign read_cq = read_a && uop.rd_a_ram == RAM_A_CQ;
  assign read_ing1 = read_b && uop.rd_b_ram == RAM_B_ING1;
  assign read_wb1 = read_b && uop.rd_b_ram == RAM_B_WB1;
  assign read_vs = read_b && uop.rd_b_ram == RAM_B_VS;

  read_port u_read_a (
    .clk    (clk),
    .rst    (rst),
    .read   (read_a),
    .ram    (uop.rd_a_ram),
    .rdata0 (ing0_rdata),
    .rdata1 (wb0_rdata),
    .rdata2 (cq_rdata),
    .rd_q   (rd_a_q)
  );

  read_port u_read_b (
    .clk    (clk),
    .rst    (rst),
    .read   (read_b),
    .ram    (uop.rd_b_ram),
    .rdata0 (ing1_rdata),
    .rdata1 (wb1_rdata),
    .rdata2 (vs_rdata),
    .rd_q   (rd_b_q)
  );

  // field delay lines
  xbar_strobes_t   xbar_strobes_in;
  xbar_strobes_t   xbar_strobes;
  xbar_fields_t    xbar_in;
  xbar_fields_t    xbar;
  result_strobes_t result_strobes_in;
  result_strobes_t result_strobes;
  result_fields_t  result_in;
  result_fields_t  result;
  write_strobes_t  write_strobes;
  write_fields_t   write;

  always_comb begin
    xbar_strobes_in.lane_en = uop_valid ? uop.lane_en : '0;
    xbar_strobes_in.tx_push = uop_valid && uop.tx_push;

    xbar_in.x_sel = uop.x_sel;
    xbar_in.y_sel = uop.y_sel;
    xbar_in.op = uop.op;
    xbar_in.mac_conj = uop.mac_conj;
    xbar_in.mac_coef = uop.mac_coef;
    xbar_in.s_mode = uop.s_mode;
    xbar_in.coef_src = uop.coef_src;
    xbar_in.coef_idx = uop.coef_idx;
    xbar_in.c_imm = uop.c_imm;
    xbar_in.tx_port_b = uop.tx_port_b;
    xbar_in.tx_last = uop.tx_last;

    result_strobes_in.lanes_active = uop_valid && uop.lane_en != '0;
    result_strobes_in.wb_clear = uop_valid && uop.wb_clear;
    result_strobes_in.wb_en = uop_valid ? uop.wb_en : '0;
    result_strobes_in.wb_ext_en = uop_valid && uop.wb_ext_en;
    result_strobes_in.red_mode = uop_valid ? uop.red_mode : RED_NONE;
    result_strobes_in.write.wr_wb0 = uop_valid && uop.wr_wb0;
    result_strobes_in.write.wr_wb1 = uop_valid && uop.wr_wb1;
    result_strobes_in.write.wr_vs = uop_valid && uop.wr_vs;

    result_in.wb_slot = uop.wb_slot;
    result_in.wb_ext_slot = uop.wb_ext_slot;
    result_in.wb_ext_data = uop.wb_ext_data;
    result_in.write.wr_wb0_addr = uop.wr_wb0_addr;
    result_in.write.wr_wb1_addr = uop.wr_wb1_addr;
    result_in.write.wr_vs_addr = uop.wr_vs_addr;
    result_in.tag = uop.tag;
  end

  delay_line #(
    .WIDTH ($bits(xbar_strobes_t)),
    .DEPTH (ST_XBAR),
    .RESET (1'b1)
  ) u_xbar_strobes (
    .clk (clk),
    .rst (rst),
    .d   (xbar_strobes_in),
    .q   (xbar_strobes)
  );

  delay_line #(
    .WIDTH ($bits(xbar_fields_t)),
    .DEPTH (ST_XBAR)
  ) u_xbar_fields (
    .clk (clk),
    .rst (rst),
    .d   (xbar_in),
    .q   (xbar)
  );

  delay_line #(
    .WIDTH ($bits(result_strobes_t)),
    .DEPTH (ST_RESULT),
    .RESET (1'b1)
  ) u_result_strobes (
    .clk (clk),
    .rst (rst),
    .d   (result_strobes_in),
    .q   (result_strobes)
  );

  delay_line #(
    .WIDTH ($bits(result_fields_t)),
    .DEPTH (ST_RESULT)
  ) u_result_fields (
    .clk (clk),
    .rst (rst),
    .d   (result_in),
    .q   (result)
  );

  delay_line #(
    .WIDTH ($bits(write_strobes_t)),
    .DEPTH (ST_WRITE - ST_RESULT),
    .RESET (1'b1)
  ) u_write_strobes (
    .clk (clk),
    .rst (rst),
    .d   (result_strobes.write),
    .q   (write_strobes)
  );

  delay_line #(
    .WIDTH ($bits(write_fields_t)),
    .DEPTH (ST_WRITE - ST_RESULT)
  ) u_write_fields (
    .clk (clk),
    .rst (rst),
    .d   (result.write),
    .q   (write)
  );

  // ST_XBAR: operands, coefficients and lane controls
  elem_t              x_q [LANES];
  elem_t              y_q [LANES];
  logic signed [17:0] c_q [LANES];
  logic signed [18:0] sine_re_q [LANES];
  logic signed [18:0] sine_im_q [LANES];
  logic [LANES-1:0]   lane_en_q;
  logic               accumulate_q [LANES];
  logic               first_q [LANES];
  logic [1:0]         operand_x_q [LANES];
  logic [1:0]         conjugate_x_q [LANES];

  operand_crossbar u_crossbar (
    .clk    (clk),
    .rd_a_q (rd_a_q),
    .rd_b_q (rd_b_q),
    .x_sel  (xbar.x_sel),
    .y_sel  (xbar.y_sel),
    .x_q    (x_q),
    .y_q    (y_q)
  );

  coef_file u_coef (
    .clk         (clk),
    .write_param (rot_resp.valid && rot_resp.tag.dest == RDEST_PARAM),
    .write_u     (rot_resp.valid && rot_resp.tag.dest == RDEST_U),
    .write_index (rot_resp.tag.index),
    .write_c     (rot_resp.c),
    .write_s     (rot_resp.s),
    .op          (xbar.op),
    .mac_conj    (xbar.mac_conj),
    .s_mode      (xbar.s_mode),
    .coef_src    (xbar.coef_src),
    .coef_idx    (xbar.coef_idx),
    .c_imm       (xbar.c_imm),
    .c_q         (c_q),
    .sine_re_q   (sine_re_q),
    .sine_im_q   (sine_im_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_en_q <= '0;
    end else begin
      lane_en_q <= xbar_strobes.lane_en;
    end
  end

  // Every lane gets its own copy of the lane controls, decoded here and
  // placed beside it. They steer the multiplicands of the lane's first stage,
  // which has no time for a decode or for one net spread over all four lanes.
  logic accumulate;
  logic operand_x;

  always_comb begin
    accumulate = (xbar.op == OP_MAC_FIRST) || (xbar.op == OP_MAC);
    operand_x = accumulate && !xbar.mac_coef;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      accumulate_q[l] <= accumulate;
      first_q[l] <= xbar.op == OP_MAC_FIRST;
      operand_x_q[l] <= {2{operand_x}};
      conjugate_x_q[l] <= {2{operand_x && xbar.mac_conj}};
    end
  end

  // ST_XBAR: chain transmitter push
  assign tx_push = xbar_strobes.tx_push;
  assign tx_last = xbar.tx_last;
  assign tx_data = xbar.tx_port_b ? rd_b_q : rd_a_q;

  // ST_LANE to ST_RESULT: lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cmac_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .en          (lane_en_q[l]),
      .accumulate  (accumulate_q[l]),
      .first       (first_q[l]),
      .operand_x   (operand_x_q[l]),
      .conjugate_x (conjugate_x_q[l]),
      .x           (x_q[l]),
      .y           (y_q[l]),
      .c           (c_q[l]),
      .sine_re     (sine_re_q[l]),
      .sine_im     (sine_im_q[l]),
      .result      (lane_result[l]),
      .acc         (lane_acc[l])
    );
  end

  assign result_valid = result_strobes.lanes_active;
  assign result_tag = result.tag;

  // ST_RESULT: write-back register and reduction tree
  logic [255:0] wb_q;
  red_mode_e    red_mode;

  write_back u_write_back (
    .clk         (clk),
    .clear       (result_strobes.wb_clear),
    .lane_en     (result_strobes.wb_en),
    .lane_slot   (result.wb_slot),
    .lane_result (lane_result),
    .ext_en      (result_strobes.wb_ext_en),
    .ext_slot    (result.wb_ext_slot),
    .ext_data    (result.wb_ext_data),
    .wb_q        (wb_q)
  );

  assign red_mode = result_strobes.red_mode;

  lane_reduce u_reduce (
    .clk     (clk),
    .rst     (rst),
    .mode    (red_mode),
    .acc     (lane_acc),
    .sum_all (red_all),
    .sum_h0  (red_h0),
    .sum_h1  (red_h1)
  );

  delay_line #(
    .WIDTH (1),
    .DEPTH (LAT_RED),
    .RESET (1'b1)
  ) u_reduce_strobe (
    .clk (clk),
    .rst (rst),
    .d   (red_mode != RED_NONE),
    .q   (red_valid)
  );

  delay_line #(
    .WIDTH (8),
    .DEPTH (LAT_RED)
  ) u_reduce_tag (
    .clk (clk),
    .rst (rst),
    .d   (result.tag),
    .q   (red_tag)
  );

  // rotation-parameter unit
  rotation_param u_rotation (
    .clk  (clk),
    .rst  (rst),
    .req  (rot_req),
    .resp (rot_resp)
  );

  // ST_WRITE and SRAM ports
  logic write_wb0;
  logic write_wb1;
  logic write_vs;
  logic write_ing0;
  logic write_ing1;

  assign write_wb0 = write_strobes.wr_wb0;
  assign write_wb1 = write_strobes.wr_wb1;
  assign write_vs = write_strobes.wr_vs;

  // ingest and chain-queue writes lose to a read of their SRAM
  assign write_ing0 = ing_wr_req && !ing_wr_ram && !read_ing0;
  assign write_ing1 = ing_wr_req && ing_wr_ram && !read_ing1;
  assign ing_wr_grant = write_ing0 || write_ing1;
  assign cq_wr_grant = cq_wr_req && !read_cq;

  assign ing0_ce = read_ing0 || write_ing0;
  assign ing0_we = write_ing0;
  assign ing0_addr = read_ing0 ? uop.rd_a_addr : ing_wr_addr;
  assign ing0_wdata = ing_wr_data;

  assign ing1_ce = read_ing1 || write_ing1;
  assign ing1_we = write_ing1;
  assign ing1_addr = read_ing1 ? uop.rd_b_addr : ing_wr_addr;
  assign ing1_wdata = ing_wr_data;

  assign cq_ce = read_cq || cq_wr_grant;
  assign cq_we = cq_wr_grant;
  assign cq_addr = read_cq ? uop.rd_a_addr : cq_wr_addr;
  assign cq_wdata = cq_wr_data;

  assign wb0_ce = read_wb0 || write_wb0;
  assign wb0_we = write_wb0;
  assign wb0_addr = write_wb0 ? write.wr_wb0_addr : uop.rd_a_addr;
  assign wb0_wdata = wb_q;

  assign wb1_ce = read_wb1 || write_wb1;
  assign wb1_we = write_wb1;
  assign wb1_addr = write_wb1 ? write.wr_wb1_addr : uop.rd_b_addr;
  assign wb1_wdata = wb_q;

  assign vs_ce = read_vs || write_vs;
  assign vs_we = write_vs;
  assign vs_addr = write_vs ? write.wr_vs_addr : uop.rd_b_addr;
  assign vs_wdata = wb_q;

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

  // A job must never read an SRAM in the cycle in which an earlier
  // micro-operation writes it, because the write would silently win.
  wb0_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(read_wb0 && write_wb0));
  wb1_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(read_wb1 && write_wb1));
  vs_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(read_vs && write_vs));
  read_a_ram_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    read_a |-> uop.rd_a_ram != 2'd3);
  read_b_ram_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    read_b |-> uop.rd_b_ram != 2'd3);

  // The parameter file has eight entries, so a parameter write never takes an index above 7.
  param_index_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    rot_resp.valid && rot_resp.tag.dest == RDEST_PARAM |-> !rot_resp.tag.index[3]);

  if (SCHEDULE_CHECKS) begin : g_schedule_checks
    // A lane writes the slot of the column that its x operand came from. The
    // x selects are carried on from ST_XBAR to ST_RESULT for this check.
    localparam int X_SEL_DELAY = ST_RESULT - ST_XBAR;

    logic [LANES-1:0][3:0] x_sel_late [X_SEL_DELAY];

    always_ff @(posedge clk) begin
      x_sel_late[0] <= xbar.x_sel;
      for (int s = 1; s < X_SEL_DELAY; s++) begin
        x_sel_late[s] <= x_sel_late[s-1];
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      wb_slot_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
        result_strobes.wb_en[l] |-> result.wb_slot[l] == x_sel_late[X_SEL_DELAY-1][l][2:0]);
    end

    // Slots loaded since the last row write. Words 0 to 16 of u_wb0 and u_wb1
    // hold the QR's working rows and W row, which keep stale slots in columns
    // that no later step reads. Every other row must be written whole, so that
    // a missing wb_clear shows at the write even where the stale value is 0.
    localparam logic [5:0] FIRST_WHOLE_WORD = 6'd24;

    logic [7:0] loaded;
    logic [7:0] fresh;
    logic       row_write;
    logic       whole_row;

    always_comb begin
      loaded = {8{result_strobes.wb_clear}};
      for (int l = 0; l < LANES; l++) begin
        if (result_strobes.wb_en[l]) begin
          loaded[result.wb_slot[l]] = 1'b1;
        end
      end
      if (result_strobes.wb_ext_en) begin
        loaded[result.wb_ext_slot] = 1'b1;
      end
      row_write = write_wb0 || write_wb1 || write_vs;
      whole_row = write_vs || (write_wb0 && write.wr_wb0_addr >= FIRST_WHOLE_WORD)
        || (write_wb1 && write.wr_wb1_addr >= FIRST_WHOLE_WORD);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fresh <= '0;
      end else if (row_write) begin
        fresh <= loaded;
      end else begin
        fresh <= fresh | loaded;
      end
    end

    wb_row_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      whole_row |-> fresh == 8'hff);
  end
`endif

endmodule
