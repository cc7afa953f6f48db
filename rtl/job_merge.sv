// Merge of a chain factor with the local factor of the same group.
// A norm pass over both factors picks the merged exponent, and the 36 Givens
// rotations then run on a fixed frame of FRAME cycles per wave: engine k owns a
// few slots of every frame and rotates row k of Rc with the Rl row of that wave.
// Each engine shifts its Rc row in one frame before its first rotation, and the
// engine below it shifts the Rl row in, so the rotation-parameter loop looks the
// same for the shift-ins as for the rotations.
module job_merge
  import dalby_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // job control
  input  logic        start,
  input  logic [2:0]  chain_slot,
  input  logic [3:0]  chain_exp,
  input  logic [1:0]  local_slot,
  input  logic [3:0]  local_exp,
  output logic        done,
  output logic [3:0]  merged_exp,

  // datapath
  output uop_t        uop,
  output logic        uop_valid,
  output rot_req_t    rot_req,
  input  elem_t       lane_result [LANES],
  input  wide_t       lane_acc [LANES],
  input  logic        result_valid,
  input  logic [7:0]  result_tag
);

  // An engine's next rotation issues one frame after its first Rc uop, and
  // its ST_XBAR must come after the response to the GIVENS that the Rc_kk
  // result of that uop started. The slot map below spans offsets 0 to 24.
  localparam int FRAME = LAT_ROT + ST_RESULT + 1 - ST_XBAR;
  localparam int NORM_STEPS = 20;
  localparam int EXP_WAIT = ST_RESULT + 2;
  localparam int LOOP_LIMIT = 24;
  localparam logic [47:0] NORM_LIMIT = 48'(63) << 22;

  // result tags: job in [7:6], kind in [5:4], engine in [3:1], lane in [0]
  localparam logic [1:0] JOB_MERGE = 2'd1;
  localparam logic [1:0] TAG_NORM = 2'd1;
  localparam logic [1:0] TAG_CRIT_RC = 2'd2;
  localparam logic [1:0] TAG_CRIT_RL = 2'd3;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_NORM,
    KIND_RC_ROT,
    KIND_RL_ROT,
    KIND_RC_SHIFT,
    KIND_RL_SHIFT
  } kind_e;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_NORM,
    PHASE_WAIT,
    PHASE_ROTATE
  } phase_e;

  // arguments
  logic [2:0] chain_slot_q;
  logic [1:0] local_slot_q;
  logic [3:0] chain_exp_q;
  logic [3:0] local_exp_q;
  logic [3:0] base_exp;
  logic [3:0] raised_exp;
  logic [5:0] norm_shift_c;
  logic [5:0] norm_shift_l;
  logic [17:0] c_imm_c [2];
  logic [17:0] c_imm_l [2];

  // step counters
  phase_e     phase;
  logic [4:0] count;
  logic [1:0] pass;
  logic [2:0] row;
  logic [4:0] frame;
  logic [4:0] slot;
  logic       last_step;

  // decode stage
  logic       d1_valid;
  kind_e      d1_kind;
  logic [2:0] d1_base;
  logic [2:0] d1_row_c;
  logic [2:0] d1_row_l;
  logic [3:0] d1_min_j;
  logic       d1_sub;
  logic       d1_first;
  logic       d1_last;
  logic [7:0] d1_tag;

  // exponent
  logic        grow;
  logic        norm_seen;
  logic [47:0] norm_c_q;
  logic [47:0] norm_l_q;
  logic [3:0]  norm_results;

  // Rl element waiting for its Rc partner
  elem_t y_hold;
  logic  y_pending;

  // The slot map and the norm pass are laid out for four lanes.
  if (LANES != 4) begin : g_lanes_check
    $error("job_merge is scheduled for four lanes");
  end

  //--------------------------------------------------------------------------
  // arguments and exponent candidates

  always_comb begin
    base_exp = (chain_exp_q > local_exp_q) ? chain_exp_q : local_exp_q;
    raised_exp = (base_exp == 4'd15) ? 4'd15 : base_exp + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chain_slot_q <= chain_slot;
      local_slot_q <= local_slot;
      chain_exp_q <= chain_exp;
      local_exp_q <= local_exp;
    end
  end

  // Norms are compared in Q28 after the shift to the common exponent, and the
  // lane accumulators hold Q30, hence the extra 2.
  always_ff @(posedge clk) begin
    norm_shift_c <= 6'd2 + {1'b0, base_exp - chain_exp_q, 1'b0};
    norm_shift_l <= 6'd2 + {1'b0, base_exp - local_exp_q, 1'b0};
    c_imm_c[0] <= 18'd1 << (5'd16 - 5'(base_exp - chain_exp_q));
    c_imm_c[1] <= 18'd1 << (5'd16 - 5'(raised_exp - chain_exp_q));
    c_imm_l[0] <= 18'd1 << (5'd16 - 5'(base_exp - local_exp_q));
    c_imm_l[1] <= 18'd1 << (5'd16 - 5'(raised_exp - local_exp_q));
  end

  //--------------------------------------------------------------------------
  // step counters

  assign last_step = phase == PHASE_ROTATE && frame == 5'd17 && slot == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      count <= '0;
      pass <= '0;
      row <= '0;
      frame <= '0;
      slot <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_NORM;
            count <= '0;
            pass <= '0;
            row <= '0;
          end
        end

        PHASE_NORM: begin
          count <= count + 5'd1;
          if (row == 3'd7 - {pass, 1'b0}) begin
            pass <= pass + 2'd1;
            row <= '0;
          end else begin
            row <= row + 3'd1;
          end
          if (count == 5'(NORM_STEPS - 1)) begin
            phase <= PHASE_WAIT;
            count <= '0;
          end
        end

        PHASE_WAIT: begin
          count <= count + 5'd1;
          if (count == 5'(EXP_WAIT - 1)) begin
            phase <= PHASE_ROTATE;
            frame <= '0;
            slot <= 5'(FRAME - 2);
          end
        end

        default: begin
          if (last_step) begin
            phase <= PHASE_IDLE;
          end
          if (slot == 5'(FRAME - 1)) begin
            slot <= '0;
            frame <= frame + 5'd1;
          end else begin
            slot <= slot + 5'd1;
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // decode: which engine owns the slot and what it does in this frame

  logic       slot_hit;
  logic [2:0] engine;
  logic [1:0] sub_index;
  logic [4:0] engine_frame;
  logic signed [5:0] wave_row;
  logic       two_part;
  logic       rc_part;
  logic       is_shift_c;
  logic       is_rotation;
  logic       is_shift_l;
  logic       prologue;
  logic signed [5:0] spill_row;
  logic       spill;

  // Frames are numbered from 2 so that wave t runs in frame t + 2. The Rl uop
  // of engine 7, at offset 24, overruns its frame into slot 0 of the next one,
  // which engine 0 has long left by then.
  always_comb begin
    slot_hit = 1'b1;
    engine = '0;
    sub_index = '0;
    if (slot < 5'd16) begin
      engine = {1'b0, slot[3:2]};
      sub_index = slot[1:0];
    end else if (slot == 5'd16 || slot > 5'd24) begin
      slot_hit = 1'b0;
    end else begin
      engine = 3'd4 + 3'((slot - 5'd17) >> 1);
      sub_index = {1'b0, slot[0] ^ 1'b1};
    end

    spill_row = $signed({1'b0, frame}) - 6'sd10;
    spill = int'(slot) + FRAME == 24 && spill_row >= 6'sd0 && spill_row <= 6'sd7;
    engine_frame = frame;
    if (spill) begin
      engine = 3'd7;
      sub_index = 2'd1;
      engine_frame = frame - 5'd1;
    end

    wave_row = $signed({1'b0, engine_frame}) - 6'sd2 - $signed({3'b0, engine});
    two_part = engine < 3'd4;
    rc_part = two_part ? !sub_index[1] : !sub_index[0];
    is_shift_c = wave_row == -6'sd1;
    is_rotation = wave_row >= 6'sd0 && wave_row <= $signed({3'b0, engine});
    is_shift_l = wave_row == $signed({3'b0, engine}) + 6'sd1 && wave_row <= 6'sd7;
    prologue = frame == 5'd0 && (slot == 5'(FRAME - 2) || slot == 5'(FRAME - 1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= 1'b0;
      if (phase == PHASE_NORM) begin
        d1_valid <= 1'b1;
      end
      if (phase == PHASE_ROTATE) begin
        d1_valid <= prologue || (slot_hit && (is_rotation || (is_shift_c && rc_part) || (is_shift_l && !rc_part)));
      end
    end
  end

  always_ff @(posedge clk) begin
    d1_kind <= KIND_NONE;
    d1_base <= engine;
    d1_row_c <= engine;
    d1_row_l <= wave_row[2:0];
    d1_min_j <= {1'b0, engine};
    d1_sub <= two_part ? sub_index[0] : 1'b0;
    d1_first <= two_part ? !sub_index[0] : 1'b1;
    d1_last <= two_part ? sub_index[0] : 1'b1;
    d1_tag <= '0;

    if (phase == PHASE_NORM) begin
      d1_kind <= KIND_NORM;
      d1_base <= 3'd7 - {pass, 1'b0};
      d1_row_c <= row;
      d1_row_l <= row;
      if (row == 3'd7 - {pass, 1'b0}) begin
        d1_tag <= {JOB_MERGE, TAG_NORM, 4'd0};
      end else if (row == 3'd6 - {pass, 1'b0}) begin
        d1_tag <= {JOB_MERGE, TAG_NORM, 4'd1};
      end
    end else if (prologue) begin
      d1_kind <= KIND_RL_SHIFT;
      d1_base <= '0;
      d1_row_l <= '0;
      d1_min_j <= '0;
      d1_sub <= slot[0] ^ 1'(FRAME);
      d1_first <= !(slot[0] ^ 1'(FRAME));
      d1_last <= slot[0] ^ 1'(FRAME);
      if (!(slot[0] ^ 1'(FRAME))) begin
        d1_tag <= {JOB_MERGE, TAG_CRIT_RL, 3'd0, 1'b1};
      end
    end else if (rc_part) begin
      d1_kind <= is_shift_c ? KIND_RC_SHIFT : KIND_RC_ROT;
      if (sub_index == 2'd0 && (is_shift_c || wave_row < $signed({3'b0, engine}))) begin
        d1_tag <= {JOB_MERGE, TAG_CRIT_RC, engine, 1'b0};
      end
    end else begin
      d1_kind <= is_shift_l ? KIND_RL_SHIFT : KIND_RL_ROT;
      if (is_shift_l) begin
        d1_min_j <= 4'(wave_row);
      end
      if ((two_part ? !sub_index[0] : 1'b1) && engine != 3'd7) begin
        d1_tag <= {JOB_MERGE, TAG_CRIT_RL, engine + 3'd1, 1'b0};
      end
    end
  end

  //--------------------------------------------------------------------------
  // build the micro-operation

  uop_t       next_uop;
  logic [3:0] element [LANES];
  logic       lane_ok [LANES];

  always_comb begin
    next_uop = '0;
    next_uop.op = OP_ROT;
    next_uop.coef_src = COEF_IMM;
    next_uop.tag = d1_tag;

    for (int l = 0; l < LANES; l++) begin
      element[l] = {1'b0, d1_base} + {1'b0, d1_sub, 2'b0} + 4'(l);
      lane_ok[l] = element[l] <= 4'd7 && element[l] >= d1_min_j;
    end

    case (d1_kind)
      KIND_NORM: begin
        next_uop.rd_a = 1'b1;
        next_uop.rd_a_ram = RAM_A_CQ;
        next_uop.rd_a_addr = {chain_slot_q, d1_row_c};
        next_uop.rd_b = 1'b1;
        next_uop.rd_b_ram = RAM_B_WB1;
        next_uop.rd_b_addr = {3'd5 + {1'b0, local_slot_q}, d1_row_l};
        next_uop.op = d1_row_c == 3'd0 ? OP_MAC_FIRST : OP_MAC;
        next_uop.mac_conj = 1'b1;
        next_uop.lane_en = '1;
        // lanes 0 and 2 take the pass's upper column, lanes 1 and 3 the lower
        for (int l = 0; l < LANES; l++) begin
          next_uop.x_sel[l] = {l >= 2, d1_base - 3'(l % 2)};
          next_uop.y_sel[l] = {l >= 2, d1_base - 3'(l % 2)};
        end
      end

      KIND_RC_ROT, KIND_RC_SHIFT: begin
        if (d1_first) begin
          next_uop.rd_a = 1'b1;
          next_uop.wb_clear = 1'b1;
        end
        if (d1_kind == KIND_RC_ROT) begin
          next_uop.rd_a_ram = RAM_A_WB0;
          next_uop.rd_a_addr = {3'd3, d1_row_c};
          next_uop.rd_b = d1_first;
          next_uop.rd_b_ram = RAM_B_WB1;
          next_uop.rd_b_addr = {3'd3, d1_row_l};
          next_uop.coef_src = COEF_PARAM;
          next_uop.s_mode = S_PLAIN;
        end else begin
          next_uop.rd_a_ram = RAM_A_CQ;
          next_uop.rd_a_addr = {chain_slot_q, d1_row_c};
          next_uop.c_imm = c_imm_c[grow];
        end
        for (int l = 0; l < LANES; l++) begin
          next_uop.lane_en[l] = lane_ok[l];
          next_uop.x_sel[l] = element[l];
          next_uop.y_sel[l] = 4'd8 + element[l];
          next_uop.coef_idx[l] = {1'b0, d1_base};
          next_uop.wb_en[l] = lane_ok[l];
          next_uop.wb_slot[l] = element[l][2:0];
        end
        next_uop.wr_wb0 = d1_last;
        next_uop.wr_wb0_addr = {3'd3, d1_row_c};
      end

      KIND_RL_ROT, KIND_RL_SHIFT: begin
        if (d1_first) begin
          next_uop.wb_clear = 1'b1;
        end
        if (d1_kind == KIND_RL_ROT) begin
          next_uop.coef_src = COEF_PARAM;
          next_uop.s_mode = S_NEG_CONJ;
        end else begin
          next_uop.rd_b = d1_first;
          next_uop.rd_b_ram = RAM_B_WB1;
          next_uop.rd_b_addr = {3'd5 + {1'b0, local_slot_q}, d1_row_l};
          next_uop.c_imm = c_imm_l[grow];
        end
        for (int l = 0; l < LANES; l++) begin
          next_uop.lane_en[l] = lane_ok[l];
          next_uop.x_sel[l] = 4'd8 + element[l];
          next_uop.y_sel[l] = element[l];
          next_uop.coef_idx[l] = {1'b0, d1_base};
          next_uop.wb_en[l] = lane_ok[l];
          next_uop.wb_slot[l] = element[l][2:0];
        end
        next_uop.wr_wb1 = d1_last;
        next_uop.wr_wb1_addr = {3'd3, d1_row_l};
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uop_valid <= 1'b0;
    end else begin
      uop_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      uop <= next_uop;
    end
  end

  //--------------------------------------------------------------------------
  // exponent from the column norms

  logic        listening;
  logic        norm_event;
  logic        norm_lower;
  logic [47:0] norm_sum;

  assign norm_event = listening && result_valid && result_tag[7:4] == {JOB_MERGE, TAG_NORM};
  // Every tagged result of ours arrives before the last step, and results
  // of the other jobs are ignored.
  assign listening = phase != PHASE_IDLE;
  assign norm_lower = result_tag[0];
  assign norm_sum = norm_c_q + norm_l_q;

  always_ff @(posedge clk) begin
    if (norm_event) begin
      norm_c_q <= lane_acc[norm_lower ? 1 : 0].re >>> norm_shift_c;
      norm_l_q <= lane_acc[norm_lower ? 3 : 2].re >>> norm_shift_l;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      norm_seen <= 1'b0;
      grow <= 1'b0;
      norm_results <= '0;
    end else begin
      norm_seen <= norm_event;
      if (norm_event) begin
        norm_results <= norm_results + 4'd1;
      end
      if (norm_seen && norm_sum >= NORM_LIMIT) begin
        grow <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // rotation-parameter requests

  logic       crit_rc;
  logic       crit_rl;
  logic [2:0] crit_engine;

  assign crit_rc = listening && result_valid && result_tag[7:4] == {JOB_MERGE, TAG_CRIT_RC};
  assign crit_rl = listening && result_valid && result_tag[7:4] == {JOB_MERGE, TAG_CRIT_RL};
  assign crit_engine = result_tag[3:1];

  always_ff @(posedge clk) begin
    if (crit_rl) begin
      y_hold <= result_tag[0] ? lane_result[0] : lane_result[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      y_pending <= 1'b0;
    end else if (crit_rl) begin
      y_pending <= 1'b1;
    end else if (crit_rc) begin
      y_pending <= 1'b0;
    end
  end

  // The GIVENS leaves in the cycle in which Rc_kk leaves the lane, because
  // its partner Rl_ik always arrives one or two cycles earlier.
  always_comb begin
    rot_req = '0;
    rot_req.valid = crit_rc;
    rot_req.op = ROP_GIVENS;
    rot_req.tag.dest = RDEST_PARAM;
    rot_req.tag.index = {1'b0, crit_engine};
    rot_req.tag.job = JOB_MERGE;
    rot_req.x.re = {{16{lane_result[0].re[15]}}, lane_result[0].re, 16'd0};
    rot_req.x.im = {{16{lane_result[0].im[15]}}, lane_result[0].im, 16'd0};
    rot_req.y.re = {{16{y_hold.re[15]}}, y_hold.re, 16'd0};
    rot_req.y.im = {{16{y_hold.im[15]}}, y_hold.im, 16'd0};
  end

  //--------------------------------------------------------------------------
  // results

  // done follows the last issue by one cycle
  logic [1:0] finish_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_pipe <= '0;
      done <= 1'b0;
    end else begin
      finish_pipe <= {finish_pipe[0], last_step};
      done <= finish_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      merged_exp <= grow ? raised_exp : base_exp;
    end
  end

  //--------------------------------------------------------------------------
  // checks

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

  // Both inputs of every GIVENS must be the values that just left the lanes.
  givens_pair_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    crit_rc |-> y_pending);
  givens_order_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    crit_rl |-> !y_pending);
  exponent_ready_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    d1_valid && (d1_kind == KIND_RC_SHIFT || d1_kind == KIND_RL_SHIFT) |-> norm_results == 4'd8 && !norm_seen);

  // Rotation-parameter loop: the age of the Rc and Rl inputs of each engine's
  // next rotation is counted from the cycle in which they left the lanes to
  // the ST_LANE cycle of the first micro-operation that uses the new
  // cosine and sine.
  logic [5:0] age_rc [8];
  logic [5:0] age_rl [8];
  logic [ST_LANE-1:0] first_pipe;
  logic [2:0] first_engine [ST_LANE];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst || start) begin
        age_rc[k] <= 6'd63;
        age_rl[k] <= 6'd63;
      end else begin
        if (crit_rc && crit_engine == 3'(k)) begin
          age_rc[k] <= 6'd1;
        end else if (age_rc[k] != 6'd63) begin
          age_rc[k] <= age_rc[k] + 6'd1;
        end
        if (crit_rl && crit_engine == 3'(k)) begin
          age_rl[k] <= 6'd1;
        end else if (age_rl[k] != 6'd63) begin
          age_rl[k] <= age_rl[k] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[ST_LANE-2:0], uop_valid && uop.coef_src == COEF_PARAM && uop.rd_a};
    end
    first_engine[0] <= uop.coef_idx[0][2:0];
    for (int s = 1; s < ST_LANE; s++) begin
      first_engine[s] <= first_engine[s-1];
    end
  end

  loop_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    first_pipe[ST_LANE-1] |->
      age_rc[first_engine[ST_LANE-1]] <= 6'(LOOP_LIMIT) && age_rl[first_engine[ST_LANE-1]] <= 6'(LOOP_LIMIT));
`endif

endmodule
