// Kogbetliantz SVD of the merged or local factor, four sweeps of seven steps
// on fixed frames of 90 cycles, with R in rows 32-39 of both banks and V in
// u_vs. The 2x2 parameters of a step's four pairs go through the rotation unit
// two cycles apart, then the column and row updates of R follow, while the V update
// of the step fills the idle lane cycles of the next frame. The pairs of each
// step are ordered so that the next step's Gram reads overlap the last row writes.
module job_svd
  import dalby_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // job control
  input  logic         start,
  input  logic         src_local,
  input  logic [1:0]   src_slot,
  input  logic         resume,
  input  logic         yield_req,
  output logic         yielded,
  output logic         src_release,
  output logic         done,

  // datapath
  output uop_t         uop,
  output logic         uop_valid,
  output rot_req_t     rot_req,
  input  elem_t        lane_result [LANES],
  input  logic         result_valid,
  input  logic [7:0]   result_tag,
  input  wide_t        red_h0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wide_t        red_h1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         red_valid,
  input  logic [7:0]   red_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rot_resp_t    rot_resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] rd_a_q
);

  localparam logic [1:0] JOB_SVD = 2'd2;

  // Frame of one step, in issue times. Pair n's half-angle cosine and sine
  // reach entry n two rotation-unit trips after its Gram, in time for an x', y'
  // uop at XY_FIRST + 2n. The column update needs all four entries, and the
  // row update of pair n needs entry 4 + n, which is one more trip away and
  // arrives just in time for pair 0 after the column update.
  localparam logic [6:0] V_FIRST = 7'd8;
  localparam logic [6:0] V_LAST = 7'd31;
  localparam logic [6:0] XY_FIRST = 7'(9 + 2 * LAT_ROT);
  localparam logic [6:0] CU_READ = XY_FIRST + 7'd7;
  localparam logic [6:0] CU_FIRST = CU_READ + 7'd1;
  localparam logic [6:0] CU_LAST = CU_FIRST + 7'd15;
  localparam logic [6:0] RU_FIRST = CU_LAST + 7'd2;
  localparam logic [6:0] RU_SECOND = RU_FIRST + 7'd9;
  localparam logic [6:0] FRAME_LAST = RU_SECOND + 7'd8;

  // prologue frame
  localparam logic [6:0] PRO_RELEASE = 7'd17;
  localparam logic [6:0] PRO_LAST = 7'd22;

  // Tail frame. With no Gram to make room for, the V update starts at once.
  // The diagonal reads for MAG ride on it, row r at 2r, so that they take the
  // read cycles that the last row writes leave free and the requests stay two
  // cycles apart. The MAG results then land right after the last V uop.
  localparam logic [6:0] TAIL_V_LAST = 7'd22;
  localparam logic [6:0] MAG_LAST = 7'd14;
  localparam logic [6:0] TAIL_YIELD_LAST = TAIL_V_LAST + 7'd7;
  localparam logic [6:0] TAIL_FINAL_LAST = MAG_LAST + 7'(LAT_ROT + 11);

  localparam logic [17:0] C_HALF = 18'sd32768;
  localparam logic [15:0] V_ONE = 16'sd16384;

  // result tags: kind in [5:3], pair in [1:0]
  localparam logic [2:0] KIND_GRAM_NORMS = 3'd1;
  localparam logic [2:0] KIND_GRAM_CROSS = 3'd2;
  localparam logic [2:0] KIND_XY = 3'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PRO,
    PHASE_STEP,
    PHASE_TAIL,
    PHASE_PAUSE,
    PHASE_HOLD,
    PHASE_FINISH
  } phase_e;

  typedef logic [3:0][2:0] pair_rows_t;

  // Pairs of step t in processing order. Pair 0 of step t+1 reads only rows
  // that pairs 0-2 of step t have written, pair 1 also the q row of pair 2, and
  // pair 2 all but the q row of pair 3; step 6 hands over to step 0 the same way.
  function automatic pair_rows_t p_rows(input logic [2:0] t);
    case (t)
      3'd0: return {3'd0, 3'd1, 3'd2, 3'd3};
      3'd1: return {3'd1, 3'd0, 3'd3, 3'd4};
      3'd2: return {3'd2, 3'd1, 3'd5, 3'd0};
      3'd3: return {3'd3, 3'd2, 3'd0, 3'd1};
      3'd4: return {3'd4, 3'd3, 3'd0, 3'd2};
      3'd5: return {3'd5, 3'd4, 3'd1, 3'd0};
      default: return {3'd6, 3'd0, 3'd2, 3'd1};
    endcase
  endfunction

  function automatic pair_rows_t q_rows(input logic [2:0] t);
    case (t)
      3'd0: return {3'd7, 3'd6, 3'd5, 3'd4};
      3'd1: return {3'd7, 3'd2, 3'd6, 3'd5};
      3'd2: return {3'd7, 3'd3, 3'd6, 3'd4};
      3'd3: return {3'd7, 3'd4, 3'd6, 3'd5};
      3'd4: return {3'd7, 3'd5, 3'd1, 3'd6};
      3'd5: return {3'd7, 3'd6, 3'd2, 3'd3};
      default: return {3'd7, 3'd5, 3'd3, 3'd4};
    endcase
  endfunction

  function automatic logic [3:0] source(input logic port_b, input logic [2:0] j);
    return {port_b, j};
  endfunction

  function automatic logic [7:0] tag_of(input logic [2:0] kind, input logic [1:0] pair);
    return {JOB_SVD, kind, 1'b0, pair};
  endfunction

  // arguments
  logic       src_local_q;
  logic [1:0] src_slot_q;

  // frame state
  phase_e     phase;
  logic [6:0] cyc;
  logic [1:0] sweep;
  logic [2:0] step;
  logic       v_pending;
  logic       final_tail;
  pair_rows_t cur_p;
  pair_rows_t cur_q;
  pair_rows_t prev_p;
  pair_rows_t prev_q;
  logic [3:0] column_q;
  logic [2:0] v_row;
  logic [1:0] v_phase;
  logic       v_window;

  // read-to-register delay of the diagonal reads for MAG
  typedef struct packed {
    logic       valid;
    logic [2:0] index;
  } capture_t;

  capture_t capture_d;
  capture_t capture_pipe [3];

  // rotation-unit responses
  logic givens_resp;
  logic mag_resp;

  assign givens_resp = rot_resp.valid && rot_resp.tag.job == JOB_SVD && rot_resp.op == ROP_GIVENS
                    && rot_resp.tag.dest == RDEST_NONE;
  assign mag_resp = rot_resp.valid && rot_resp.tag.job == JOB_SVD && rot_resp.op == ROP_MAG;

  assign v_window = phase == PHASE_TAIL ? cyc <= TAIL_V_LAST : cyc >= V_FIRST && cyc <= V_LAST;

  // uop of the frame time in cyc
  uop_t uop_d;
  logic uop_valid_d;

  always_comb begin
    logic [1:0] pair;
    logic [2:0] m;
    logic [2:0] p;
    logic [2:0] q;
    logic       second;
    logic       port_b;
    logic [1:0] part;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] offset;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] row;
    logic       ru_on;

    uop_d = '0;
    uop_valid_d = 1'b0;
    capture_d = '0;
    pair = '0;
    m = '0;
    p = '0;
    q = '0;
    second = 1'b0;
    port_b = 1'b0;
    part = '0;
    offset = '0;
    row = '0;
    ru_on = 1'b0;

    // shift-in by one into rows 32-39 of both banks, zeros below the diagonal
    if (phase == PHASE_PRO) begin
      if (cyc < 7'd8) begin
        row = {1'b0, cyc[2:1]};
        second = cyc[0];
        uop_valid_d = 1'b1;
      end else if (cyc < 7'd16 && cyc[0]) begin
        row = 3'd4 + 3'((cyc - 7'd9) >> 1);
        second = 1'b1;
        uop_valid_d = 1'b1;
      end
      if (uop_valid_d) begin
        if (!second || row >= 3'd4) begin
          if (src_local_q) begin
            uop_d.rd_b = 1'b1;
            uop_d.rd_b_ram = RAM_B_WB1;
            uop_d.rd_b_addr = 6'd40 + {1'b0, src_slot_q, row};
          end else begin
            uop_d.rd_a = 1'b1;
            uop_d.rd_a_ram = RAM_A_WB0;
            uop_d.rd_a_addr = {3'b011, row};
          end
        end
        uop_d.op = OP_ROT;
        uop_d.coef_src = COEF_IMM;
        uop_d.c_imm = C_HALF;
        uop_d.wb_clear = !second || row >= 3'd4;
        for (int l = 0; l < LANES; l++) begin
          uop_d.lane_en[l] = 1'b1;
          uop_d.x_sel[l] = source(src_local_q, {second, 2'(l)});
          uop_d.y_sel[l] = source(src_local_q, {second, 2'(l)});
          uop_d.wb_en[l] = {second, 2'(l)} >= row;
          uop_d.wb_slot[l] = {second, 2'(l)};
        end
        if (second) begin
          uop_d.wr_wb0 = 1'b1;
          uop_d.wr_wb0_addr = {3'b100, row};
          uop_d.wr_wb1 = 1'b1;
          uop_d.wr_wb1_addr = {3'b100, row};
        end
      end

      // V = identity, one row a uop between the shift-in rows
      if (cyc == 7'd10 || cyc == 7'd12 || cyc == 7'd14 || (cyc >= 7'd16 && cyc <= 7'd20)) begin
        row = cyc < 7'd16 ? 3'((cyc - 7'd10) >> 1) : 3'(cyc - 7'd13);
        uop_valid_d = 1'b1;
        uop_d.wb_clear = 1'b1;
        uop_d.wb_ext_en = 1'b1;
        uop_d.wb_ext_slot = row;
        uop_d.wb_ext_data = '{re: V_ONE, im: '0};
        uop_d.wr_vs = 1'b1;
        uop_d.wr_vs_addr = {3'b000, row};
      end
    end

    if (phase == PHASE_STEP) begin
      // Gram of pair n: |a|^2, |c0|^2, |b|^2, |d|^2, then conj(b) a + conj(d) c0
      if (cyc < 7'd8) begin
        pair = cyc[2:1];
        p = cur_p[pair];
        q = cur_q[pair];
        uop_valid_d = 1'b1;
        uop_d.op = OP_MAC_FIRST;
        uop_d.mac_conj = 1'b1;
        uop_d.red_mode = RED_HALVES;
        if (!cyc[0]) begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_WB0;
          uop_d.rd_a_addr = {3'b100, p};
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_WB1;
          uop_d.rd_b_addr = {3'b100, q};
          uop_d.lane_en = '1;
          uop_d.x_sel[0] = source(1'b0, p);
          uop_d.x_sel[1] = source(1'b1, p);
          uop_d.x_sel[2] = source(1'b0, q);
          uop_d.x_sel[3] = source(1'b1, q);
          uop_d.y_sel = uop_d.x_sel;
          uop_d.tag = tag_of(KIND_GRAM_NORMS, pair);
        end else begin
          uop_d.lane_en = 4'b0011;
          uop_d.x_sel[0] = source(1'b0, q);
          uop_d.y_sel[0] = source(1'b0, p);
          uop_d.x_sel[1] = source(1'b1, q);
          uop_d.y_sel[1] = source(1'b1, p);
          uop_d.tag = tag_of(KIND_GRAM_CROSS, pair);
        end
      end

      // x' and y' of pair n from the column rotation of entry n: from column p
      // of the rotated block, or from column q when that is the larger one
      if (cyc >= XY_FIRST && cyc < XY_FIRST + 7'd8 && cyc[0]) begin
        offset = cyc - XY_FIRST;
        pair = offset[2:1];
        p = cur_p[pair];
        q = cur_q[pair];
        uop_valid_d = 1'b1;
        uop_d.rd_a = 1'b1;
        uop_d.rd_a_ram = RAM_A_WB0;
        uop_d.rd_a_addr = {3'b100, p};
        uop_d.rd_b = 1'b1;
        uop_d.rd_b_ram = RAM_B_WB1;
        uop_d.rd_b_addr = {3'b100, q};
        uop_d.lane_en = 4'b0011;
        uop_d.op = OP_ROT;
        uop_d.coef_src = COEF_PARAM;
        uop_d.coef_idx[0] = {2'b00, pair};
        uop_d.coef_idx[1] = {2'b00, pair};
        if (column_q[pair]) begin
          uop_d.s_mode = S_PLAIN;
          uop_d.x_sel[0] = source(1'b1, q);
          uop_d.y_sel[0] = source(1'b1, p);
          uop_d.x_sel[1] = source(1'b0, q);
          uop_d.y_sel[1] = source(1'b0, p);
        end else begin
          uop_d.s_mode = S_NEG_CONJ;
          uop_d.x_sel[0] = source(1'b0, p);
          uop_d.y_sel[0] = source(1'b0, q);
          uop_d.x_sel[1] = source(1'b1, p);
          uop_d.y_sel[1] = source(1'b1, q);
        end
        uop_d.tag = tag_of(KIND_XY, pair);
      end

      // Column update of R, rows p0, q0, p1, ... alternately through port A and
      // B. Each row is read one cycle ahead, in the cycle of the previous row's
      // second uop, so that no read meets the row writes of the odd cycles.
      if (cyc >= CU_READ && cyc <= CU_LAST) begin
        offset = cyc - CU_FIRST;
        m = offset[3:1];
        second = offset[0];
        if (cyc != CU_READ) begin
          port_b = m[0];
          uop_valid_d = 1'b1;
          uop_d.op = OP_ROT;
          uop_d.coef_src = COEF_PARAM;
          uop_d.s_mode = second ? S_PLAIN : S_NEG_CONJ;
          for (int l = 0; l < LANES; l++) begin
            uop_d.lane_en[l] = 1'b1;
            uop_d.coef_idx[l] = 4'(l);
            uop_d.x_sel[l] = source(port_b, second ? cur_q[l] : cur_p[l]);
            uop_d.y_sel[l] = source(port_b, second ? cur_p[l] : cur_q[l]);
            uop_d.wb_en[l] = 1'b1;
            uop_d.wb_slot[l] = second ? cur_q[l] : cur_p[l];
          end
          if (second) begin
            row = m[0] ? cur_q[m[2:1]] : cur_p[m[2:1]];
            uop_d.wr_wb0 = 1'b1;
            uop_d.wr_wb0_addr = {3'b100, row};
            uop_d.wr_wb1 = 1'b1;
            uop_d.wr_wb1_addr = {3'b100, row};
          end
        end
        if (cyc == CU_READ || (second && m != 3'd7)) begin
          m = cyc == CU_READ ? 3'd0 : m + 3'd1;
          row = m[0] ? cur_q[m[2:1]] : cur_p[m[2:1]];
          uop_valid_d = 1'b1;
          if (m[0]) begin
            uop_d.rd_b = 1'b1;
            uop_d.rd_b_ram = RAM_B_WB1;
            uop_d.rd_b_addr = {3'b100, row};
          end else begin
            uop_d.rd_a = 1'b1;
            uop_d.rd_a_ram = RAM_A_WB0;
            uop_d.rd_a_addr = {3'b100, row};
          end
        end
      end

      // Row update of pair n in four uops: row p in two halves, then row q.
      // One idle slot between pairs 1 and 2 keeps the reads off the writes.
      if (cyc >= RU_FIRST && cyc < RU_FIRST + 7'd8) begin
        offset = cyc - RU_FIRST;
        pair = {1'b0, offset[2]};
        part = offset[1:0];
        ru_on = 1'b1;
      end
      if (cyc >= RU_SECOND && cyc < RU_SECOND + 7'd8) begin
        offset = cyc - RU_SECOND;
        pair = {1'b1, offset[2]};
        part = offset[1:0];
        ru_on = 1'b1;
      end
      if (ru_on) begin
        p = cur_p[pair];
        q = cur_q[pair];
        uop_valid_d = 1'b1;
        if (part == 2'd0) begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_WB0;
          uop_d.rd_a_addr = {3'b100, p};
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_WB1;
          uop_d.rd_b_addr = {3'b100, q};
        end
        uop_d.op = OP_ROT;
        uop_d.coef_src = COEF_PARAM;
        // Entry 4+n holds s' as the rotation unit returned it. From column q
        // the row rotation is sl = -conj(s'), so the two sine modes swap.
        uop_d.s_mode = (part[1] ^ column_q[pair]) ? S_NEG_CONJ : S_PLAIN;
        for (int l = 0; l < LANES; l++) begin
          uop_d.lane_en[l] = 1'b1;
          uop_d.coef_idx[l] = {2'b01, pair};
          uop_d.x_sel[l] = source(part[1], {part[0], 2'(l)});
          uop_d.y_sel[l] = source(!part[1], {part[0], 2'(l)});
          uop_d.wb_en[l] = 1'b1;
          uop_d.wb_slot[l] = {part[0], 2'(l)};
        end
        if (part[0]) begin
          row = part[1] ? q : p;
          uop_d.wr_wb0 = 1'b1;
          uop_d.wr_wb0_addr = {3'b100, row};
          uop_d.wr_wb1 = 1'b1;
          uop_d.wr_wb1_addr = {3'b100, row};
        end
      end
    end

    // V update of the previous step, one row every three cycles so that the
    // reads of u_vs never meet its writes
    if ((phase == PHASE_STEP && v_pending) || phase == PHASE_TAIL) begin
      if (v_window && v_phase != 2'd2) begin
        second = v_phase[0];
        uop_valid_d = 1'b1;
        if (!second) begin
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_VS;
          uop_d.rd_b_addr = {3'b000, v_row};
        end
        uop_d.op = OP_ROT;
        uop_d.coef_src = COEF_PARAM;
        uop_d.s_mode = second ? S_PLAIN : S_NEG_CONJ;
        for (int l = 0; l < LANES; l++) begin
          uop_d.lane_en[l] = 1'b1;
          uop_d.coef_idx[l] = 4'(l);
          uop_d.x_sel[l] = source(1'b1, second ? prev_q[l] : prev_p[l]);
          uop_d.y_sel[l] = source(1'b1, second ? prev_p[l] : prev_q[l]);
          uop_d.wb_en[l] = 1'b1;
          uop_d.wb_slot[l] = second ? prev_q[l] : prev_p[l];
        end
        if (second) begin
          uop_d.wr_vs = 1'b1;
          uop_d.wr_vs_addr = {3'b000, v_row};
        end
      end
    end

    // diagonal reads for MAG, through port A while V uses port B
    if (phase == PHASE_TAIL && final_tail && cyc <= MAG_LAST && !cyc[0]) begin
      row = cyc[3:1];
      uop_valid_d = 1'b1;
      uop_d.rd_a = 1'b1;
      uop_d.rd_a_ram = RAM_A_WB0;
      uop_d.rd_a_addr = {3'b100, row};
      capture_d.valid = 1'b1;
      capture_d.index = row;
    end

    // singular values into the row at u_wb0 word 40
    if (mag_resp) begin
      uop_valid_d = 1'b1;
      uop_d.wb_clear = rot_resp.tag.index[2:0] == 3'd0;
      uop_d.wb_ext_en = 1'b1;
      uop_d.wb_ext_slot = rot_resp.tag.index[2:0];
      uop_d.wb_ext_data = '{re: rot_resp.r.re, im: '0};
      if (rot_resp.tag.index[2:0] == 3'd7) begin
        uop_d.wr_wb0 = 1'b1;
        uop_d.wr_wb0_addr = 6'd40;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uop_valid <= 1'b0;
    end else begin
      uop_valid <= uop_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    uop <= uop_d;
  end

  // frame control
  logic last_step;
  logic [2:0] next_step;

  assign last_step = sweep == 2'd3 && step == 3'd6;
  assign next_step = step == 3'd6 ? 3'd0 : step + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      cyc <= '0;
      sweep <= '0;
      step <= '0;
      v_pending <= 1'b0;
      final_tail <= 1'b0;
      yielded <= 1'b0;
      done <= 1'b0;
      src_release <= 1'b0;
      v_row <= '0;
      v_phase <= '0;
    end else begin
      yielded <= 1'b0;
      done <= 1'b0;
      src_release <= phase == PHASE_PRO && cyc == PRO_RELEASE;

      // row counter of the V update
      if (v_window) begin
        if (v_phase == 2'd2) begin
          v_phase <= '0;
          v_row <= v_row + 3'd1;
        end else begin
          v_phase <= v_phase + 2'd1;
        end
      end else begin
        v_phase <= '0;
        v_row <= '0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_PRO;
            cyc <= '0;
            sweep <= '0;
            step <= '0;
            v_pending <= 1'b0;
            final_tail <= 1'b0;
          end
        end

        PHASE_PRO: begin
          cyc <= cyc + 7'd1;
          if (cyc == PRO_LAST) begin
            phase <= PHASE_STEP;
            cyc <= '0;
            cur_p <= p_rows(3'd0);
            cur_q <= q_rows(3'd0);
          end
        end

        PHASE_STEP: begin
          cyc <= cyc + 7'd1;
          if (cyc == FRAME_LAST) begin
            cyc <= '0;
            prev_p <= cur_p;
            prev_q <= cur_q;
            cur_p <= p_rows(next_step);
            cur_q <= q_rows(next_step);
            step <= next_step;
            if (step == 3'd6) begin
              sweep <= sweep + 2'd1;
            end
            v_pending <= 1'b1;
            if (last_step) begin
              phase <= PHASE_TAIL;
              final_tail <= 1'b1;
            end else if (yield_req) begin
              phase <= PHASE_TAIL;
              final_tail <= 1'b0;
            end
          end
        end

        // V update of the last step, and MAG after the final one
        PHASE_TAIL: begin
          cyc <= cyc + 7'd1;
          if (final_tail && cyc == TAIL_FINAL_LAST) begin
            phase <= PHASE_FINISH;
          end
          if (!final_tail && cyc == TAIL_YIELD_LAST) begin
            phase <= PHASE_PAUSE;
          end
        end

        PHASE_PAUSE: begin
          phase <= PHASE_HOLD;
          yielded <= 1'b1;
        end

        PHASE_HOLD: begin
          if (resume) begin
            phase <= PHASE_STEP;
            cyc <= '0;
            v_pending <= 1'b0;
          end
        end

        PHASE_FINISH: begin
          phase <= PHASE_IDLE;
          done <= 1'b1;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // arguments
  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && start) begin
      src_local_q <= src_local;
      src_slot_q <= src_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        capture_pipe[s] <= '0;
      end
    end else begin
      capture_pipe[0] <= capture_d;
      capture_pipe[1] <= capture_pipe[0];
      capture_pipe[2] <= capture_pipe[1];
    end
  end

  // gamma - alpha in two halves: the low 24 bits and the borrow in the cycle of
  // the norms, the high half in the cycle of the GIVENS request
  logic [23:0] diff_low;
  logic        diff_borrow;
  logic [23:0] gamma_high;
  logic [23:0] alpha_high;
  logic [47:0] gram_diff;

  always_ff @(posedge clk) begin
    if (red_valid && red_tag[7:2] == {JOB_SVD, KIND_GRAM_NORMS, 1'b0}) begin
      {diff_borrow, diff_low} <= {1'b0, red_h1.re[23:0]} - {1'b0, red_h0.re[23:0]};
      gamma_high <= red_h1.re[47:24];
      alpha_high <= red_h0.re[47:24];
    end
  end

  assign gram_diff = {gamma_high - alpha_high - 24'(diff_borrow), diff_low};

  // gamma >= alpha: the row rotation comes from column q of the rotated block
  always_ff @(posedge clk) begin
    if (red_valid && red_tag[7:2] == {JOB_SVD, KIND_GRAM_CROSS, 1'b0}) begin
      column_q[red_tag[1:0]] <= !gram_diff[47];
    end
  end

  // rotation requests
  /* verilator lint_off UNUSEDSIGNAL */
  rot_req_t           req_d;
  /* verilator lint_on UNUSEDSIGNAL */
  elem_t              diagonal;
  logic signed [18:0] half_x;
  logic signed [18:0] half_y_im;

  assign half_x = 19'(rot_resp.c) + 19'sd65536;
  assign half_y_im = -19'(rot_resp.s.im);

  assign diagonal = rd_a_q[32*capture_pipe[2].index +: 32];

  always_comb begin
    req_d = '0;
    req_d.tag.job = JOB_SVD;
    req_d.tag.dest = RDEST_NONE;

    // GIVENS(gamma - alpha, 2 conj(beta))
    if (red_valid && red_tag[7:2] == {JOB_SVD, KIND_GRAM_CROSS, 1'b0}) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_GIVENS;
      req_d.tag.index = {2'b00, red_tag[1:0]};
      req_d.x.re = gram_diff;
      req_d.y.re = red_h0.re <<< 1;
      req_d.y.im = red_h0.im <<< 1;
    end

    // half angle GIVENS(65536 + c2, conj(s2)) into entry n
    if (givens_resp) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_GIVENS;
      req_d.tag.dest = RDEST_PARAM;
      req_d.tag.index = rot_resp.tag.index;
      req_d.x.re = 48'(half_x) <<< 14;
      req_d.y.re = 48'(rot_resp.s.re) <<< 14;
      req_d.y.im = 48'(half_y_im) <<< 14;
    end

    // GIVENS(x', y') into entry 4 + n
    if (result_valid && result_tag[7:2] == {JOB_SVD, KIND_XY, 1'b0}) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_GIVENS;
      req_d.tag.dest = RDEST_PARAM;
      req_d.tag.index = {2'b01, result_tag[1:0]};
      req_d.x.re = 48'(lane_result[0].re) <<< 16;
      req_d.x.im = 48'(lane_result[0].im) <<< 16;
      req_d.y.re = 48'(lane_result[1].re) <<< 16;
      req_d.y.im = 48'(lane_result[1].im) <<< 16;
    end

    if (capture_pipe[2].valid) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_MAG;
      req_d.tag.index = {1'b0, capture_pipe[2].index};
      req_d.e = diagonal;
    end
  end

  // Only the fields that an SVD request uses are registers.
  logic     req_valid;
  rot_op_e  req_op;
  rot_tag_t req_tag;
  wide_t    req_x;
  wide_t    req_y;
  elem_t    req_e;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_d.valid;
    end
  end

  always_ff @(posedge clk) begin
    req_op <= req_d.op;
    req_tag <= req_d.tag;
    req_x <= req_d.x;
    req_y <= req_d.y;
    req_e <= req_d.e;
  end

  always_comb begin
    rot_req = '0;
    rot_req.valid = req_valid;
    rot_req.op = req_op;
    rot_req.tag = req_tag;
    rot_req.x = req_x;
    rot_req.y = req_y;
    rot_req.e = req_e;
  end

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

  // The frame assumes four lanes and the latencies of the package.
  lanes_check: assert property (@(posedge clk) LANES == 4 && LAT_ROT == 19 && ST_RESULT == 6);

  // The frame keeps the four request sources apart.
  request_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $onehot0({red_valid && red_tag[7:2] == {JOB_SVD, KIND_GRAM_CROSS, 1'b0}, givens_resp,
              result_valid && result_tag[7:2] == {JOB_SVD, KIND_XY, 1'b0}, capture_pipe[2].valid}));

  // MAG results never meet a timed uop.
  mag_slot_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    mag_resp |-> phase == PHASE_TAIL && cyc > TAIL_V_LAST);
`endif

endmodule
