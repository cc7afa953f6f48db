// Householder QR of one 16x8 channel block into a local factor slot of u_wb1.
// A norm pass over the ingest rows picks the local exponent and a scaling pass
// copies the block into u_wb0. Each of the eight column steps then runs on a
// fixed frame of issue times: the sigma pass, HOUSE_A, HOUSE_B and HU in the
// rotation unit, a dot-product pass whose W row goes to the bank that the step
// writes, and the update pass. Every uop and rotation request leaves from a
// register, and the job can yield between steps and before each update pass.
module job_qr
  import dalby_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // job control
  input  logic         start,
  input  logic         ing_ram,
  input  logic [1:0]   ing_slot,
  input  logic [1:0]   fac_slot,
  input  logic         resume,
  input  logic         yield_req,
  output logic         yielded,
  output logic         ing_release,
  output logic         done,
  output logic [3:0]   local_exp,

  // datapath
  output uop_t         uop,
  output logic         uop_valid,
  output rot_req_t     rot_req,
  input  wide_t        lane_acc [LANES],
  input  logic         result_valid,
  input  logic [7:0]   result_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rot_resp_t    rot_resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] rd_a_q,
  input  logic [255:0] rd_b_q
);

  localparam logic [1:0] JOB_QR = 2'd0;

  // result tags
  localparam logic [7:0] TAG_NONE = 8'h00;
  localparam logic [7:0] TAG_NORM = 8'h01;
  localparam logic [7:0] TAG_SIGMA = 8'h02;
  localparam logic [7:0] TAG_DOT = 8'h03;

  // frame of the norm and scaling passes
  localparam logic [7:0] PRE_SCALE = 8'd40;
  localparam logic [7:0] PRE_RELEASE = 8'd72;
  localparam logic [7:0] PRE_END = 8'd78;

  // last column step: R_77 goes out as soon as HOUSE_A of its 9-row sigma pass returns
  localparam logic [7:0] LAST_EXT = 8'(9 + ST_RESULT + 2 + LAT_ROT);
  localparam logic [7:0] LAST_END = LAST_EXT + 8'd7;

  localparam logic [17:0] C_ONE = 18'sd65536;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PRE,
    PHASE_STEP,
    PHASE_PAUSE,
    PHASE_HOLD,
    PHASE_FINISH
  } phase_e;

  // frame times of one column step, all issue times
  typedef struct packed {
    logic [4:0] rows;
    logic       two_pass;
    logic [7:0] sigma_last;
    logic [7:0] hu_first;
    logic [7:0] hu_last;
    logic [7:0] dot_first;
    logic [7:0] dot_last;
    logic [7:0] ext_first;
    logic [7:0] ext_last;
    logic [7:0] update_first;
    logic [7:0] update_last;
    logic [7:0] frame_last;
  } step_times_t;

  // A step on rows k..15 takes one uop a row for sigma and, for the dot
  // product and the update, one (k >= 3) or two uops a row. HOUSE_A and
  // HOUSE_B each take a trip through the rotation unit, and the HU requests
  // follow every other cycle, as the unit takes no more. HU j leaves at
  // hu_first + 3 + 2j, and u_i is in the u file for a uop issued LAT_ROT - 1
  // cycles after its request. The dot-product pass starts late enough to meet
  // the last u at full rate, which ends it where a pass at half rate would
  // end, and W is ready 7 cycles after its last uop.
  function automatic step_times_t times_of(input logic [2:0] k);
    step_times_t t;
    logic [7:0] rows;
    logic [7:0] uops;
    logic [7:0] ext_count;
    rows = 8'd16 - 8'(k);
    t.rows = rows[4:0];
    t.two_pass = k < 3'd3;
    ext_count = t.two_pass ? 8'd3 - 8'(k) : 8'd7 - 8'(k);
    uops = t.two_pass ? 2 * rows : rows;
    t.sigma_last = rows - 8'd1;
    t.hu_first = rows + 8'(2 * LAT_ROT + 6);
    t.hu_last = t.hu_first + 2 * rows - 8'd2;
    t.dot_first = t.hu_last + 8'(LAT_ROT + 3) - rows;
    t.dot_last = t.dot_first + uops - 8'd1;
    t.ext_first = t.dot_first + uops + 8'd7;
    t.ext_last = t.ext_first + ext_count - 8'd1;
    t.update_first = t.ext_last + 8'd8;
    t.update_last = t.update_first + uops - 8'd1;
    t.frame_last = t.update_last + 8'd7;
    return t;
  endfunction

  // 4-bit crossbar source of element j on port A (0-7) or B (8-15)
  function automatic logic [3:0] source(input logic port_b, input logic [2:0] j);
    return {port_b, j};
  endfunction

  // W_j = toE(-w_j, 15) = satE(rnd(-w, 15)), and with -w = ~w + 1 that is
  // (~w + 2^14 + w[47]) >>> 15. We add the carry into bit 15 to the low 16 bits
  // only and decide the saturation on the top 18 bits, so that no 48-bit sum
  // stands between the lane accumulators and W.
  typedef struct packed {
    logic [32:0] high;
    logic        carry;
  } w_round_t;

  function automatic w_round_t round_negated(input logic signed [47:0] w);
    w_round_t r;
    r.high = ~w[47:15];
    r.carry = {1'b0, ~w[14:0]} + 16'(w[47]) >= 16'd16384;
    return r;
  endfunction

  function automatic logic signed [15:0] saturate(input w_round_t r);
    logic       carry_up;
    logic       fits;
    logic [17:0] top;
    top = r.high[32:15];
    carry_up = r.carry && (&r.high[14:0]);
    if (carry_up) begin
      fits = top == 18'h3ffff || top == 18'h3fffe;
    end else begin
      fits = top == 18'h00000 || top == 18'h3ffff;
    end
    if (!fits) begin
      return top[17] ? -16'sd32768 : 16'sd32767;
    end
    return r.high[15:0] + 16'(r.carry);
  endfunction

  // arguments
  logic       ing_ram_q;
  logic [1:0] ing_slot_q;
  logic [1:0] fac_slot_q;

  // frame state
  phase_e      phase;
  logic [7:0]  cyc;
  logic [2:0]  k;
  logic        resume_mid;
  logic [4:0]  sub;
  logic        half;
  step_times_t times;
  logic        bank_b;

  assign times = times_of(k);
  assign bank_b = k[0];

  // step results kept across a yield
  elem_t              x0_q;
  elem_t              r_kk_q;
  logic signed [16:0] v0_re_q;
  logic signed [16:0] v0_im_q;
  logic [17:0]        yd_q;
  logic [5:0]         qd_q;
  elem_t              w_q [LANES];
  logic [3:0]         exp_therm;

  // read-to-register delay of the captures taken from rd_a_q / rd_b_q
  typedef struct packed {
    logic       valid;
    logic       hu;
    logic       top;
    logic [3:0] row;
  } capture_t;

  capture_t capture_d;
  capture_t capture_pipe [3];

  // exponent and scale
  always_comb begin
    casez (exp_therm)
      4'b1???: local_exp = 4'd4;
      4'b01??: local_exp = 4'd3;
      4'b001?: local_exp = 4'd2;
      4'b0001: local_exp = 4'd1;
      default: local_exp = 4'd0;
    endcase
  end

  logic [17:0] scale_c;
  assign scale_c = C_ONE >> local_exp;

  // uop of the frame time in cyc
  uop_t  uop_d;
  logic  uop_valid_d;
  logic  in_sigma;
  logic  in_hu;
  logic  in_dot;
  logic  in_ext;
  logic  in_update;
  logic  last_step;
  logic  step_uops;

  assign last_step = k == 3'd7;
  assign step_uops = phase == PHASE_STEP;
  assign in_sigma = step_uops && cyc <= times.sigma_last;
  assign in_hu = step_uops && !last_step && cyc >= times.hu_first && cyc <= times.hu_last
              && cyc[0] == times.hu_first[0];
  assign in_dot = step_uops && !last_step && cyc >= times.dot_first && cyc <= times.dot_last;
  assign in_ext = step_uops && !last_step && cyc >= times.ext_first && cyc <= times.ext_last;
  assign in_update = step_uops && !last_step && cyc >= times.update_first && cyc <= times.update_last;

  always_comb begin
    logic [3:0] row;
    logic [3:0] column;
    logic [4:0] scaled;

    uop_d = '0;
    uop_valid_d = 1'b0;
    capture_d = '0;
    row = '0;
    column = '0;
    scaled = cyc[4:0] - PRE_SCALE[4:0];

    // norm pass, columns 0-3 and then 4-7
    if (phase == PHASE_PRE && cyc < 8'd32) begin
      uop_valid_d = 1'b1;
      if (ing_ram_q) begin
        uop_d.rd_b = 1'b1;
        uop_d.rd_b_ram = RAM_B_ING1;
        uop_d.rd_b_addr = {ing_slot_q, cyc[3:0]};
      end else begin
        uop_d.rd_a = 1'b1;
        uop_d.rd_a_ram = RAM_A_ING0;
        uop_d.rd_a_addr = {ing_slot_q, cyc[3:0]};
      end
      uop_d.op = cyc[3:0] == 4'd0 ? OP_MAC_FIRST : OP_MAC;
      uop_d.mac_conj = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        uop_d.lane_en[l] = 1'b1;
        uop_d.x_sel[l] = source(ing_ram_q, {cyc[4], 2'(l)});
        uop_d.y_sel[l] = source(ing_ram_q, {cyc[4], 2'(l)});
      end
      uop_d.tag = cyc[3:0] == 4'd15 ? TAG_NORM : TAG_NONE;
    end

    // scaling pass into u_wb0 rows 0-15, two uops a row
    if (phase == PHASE_PRE && cyc >= PRE_SCALE && cyc < PRE_SCALE + 8'd32) begin
      uop_valid_d = 1'b1;
      if (!scaled[0]) begin
        if (ing_ram_q) begin
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_ING1;
          uop_d.rd_b_addr = {ing_slot_q, scaled[4:1]};
        end else begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_ING0;
          uop_d.rd_a_addr = {ing_slot_q, scaled[4:1]};
        end
      end
      uop_d.op = OP_ROT;
      uop_d.coef_src = COEF_IMM;
      uop_d.c_imm = scale_c;
      for (int l = 0; l < LANES; l++) begin
        uop_d.lane_en[l] = 1'b1;
        uop_d.x_sel[l] = source(ing_ram_q, {scaled[0], 2'(l)});
        uop_d.y_sel[l] = source(ing_ram_q, {scaled[0], 2'(l)});
        uop_d.wb_en[l] = 1'b1;
        uop_d.wb_slot[l] = {scaled[0], 2'(l)};
      end
      if (scaled[0]) begin
        uop_d.wr_wb0 = 1'b1;
        uop_d.wr_wb0_addr = {2'b00, scaled[4:1]};
      end
    end

    // sigma pass on lane 0
    if (in_sigma) begin
      row = 4'(k) + cyc[3:0];
      uop_valid_d = 1'b1;
      if (bank_b) begin
        uop_d.rd_b = 1'b1;
        uop_d.rd_b_ram = RAM_B_WB1;
        uop_d.rd_b_addr = {2'b00, row};
      end else begin
        uop_d.rd_a = 1'b1;
        uop_d.rd_a_ram = RAM_A_WB0;
        uop_d.rd_a_addr = {2'b00, row};
      end
      uop_d.lane_en[0] = 1'b1;
      uop_d.op = cyc == 8'd0 ? OP_MAC_FIRST : OP_MAC;
      uop_d.mac_conj = 1'b1;
      uop_d.x_sel[0] = source(bank_b, k);
      uop_d.y_sel[0] = source(bank_b, k);
      uop_d.tag = cyc == times.sigma_last ? TAG_SIGMA : TAG_NONE;
      if (cyc == 8'd0) begin
        capture_d.valid = 1'b1;
        capture_d.row = row;
      end
    end

    // rows for HU, one every two cycles; u_k comes from v0 and needs no read
    if (in_hu) begin
      row = 4'(k) + sub[3:0];
      capture_d.valid = 1'b1;
      capture_d.hu = 1'b1;
      capture_d.top = sub == 5'd0;
      capture_d.row = row;
      if (sub != 5'd0) begin
        uop_valid_d = 1'b1;
        if (bank_b) begin
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_WB1;
          uop_d.rd_b_addr = {2'b00, row};
        end else begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_WB0;
          uop_d.rd_a_addr = {2'b00, row};
        end
      end
    end

    // dot products w_j = sum conj(u_i) A_ij, lane l on column k+1+4*pass+l
    if (in_dot) begin
      row = 4'(k) + sub[3:0];
      uop_valid_d = 1'b1;
      if (bank_b) begin
        uop_d.rd_b = 1'b1;
        uop_d.rd_b_ram = RAM_B_WB1;
        uop_d.rd_b_addr = {2'b00, row};
      end else begin
        uop_d.rd_a = 1'b1;
        uop_d.rd_a_ram = RAM_A_WB0;
        uop_d.rd_a_addr = {2'b00, row};
      end
      uop_d.op = sub == 5'd0 ? OP_MAC_FIRST : OP_MAC;
      uop_d.mac_conj = 1'b1;
      uop_d.mac_coef = 1'b1;
      uop_d.coef_src = COEF_U;
      for (int l = 0; l < LANES; l++) begin
        column = 4'(k) + 4'd1 + {1'b0, half, 2'b00} + 4'(l);
        uop_d.lane_en[l] = column <= 4'd7;
        uop_d.y_sel[l] = source(bank_b, column[2:0]);
        uop_d.coef_idx[l] = row;
      end
      uop_d.tag = {3'b000, sub} == 8'(times.rows) - 8'd1 ? TAG_DOT : TAG_NONE;

      // W of the first four columns rides on the second pass
      if (times.two_pass && half && sub >= 5'd7 && sub < 5'd11) begin
        column = 4'(sub) - 4'd7;
        uop_d.wb_ext_en = 1'b1;
        uop_d.wb_ext_slot = k + 3'd1 + column[2:0];
        uop_d.wb_ext_data = w_q[column[1:0]];
      end
    end

    // rest of the W row, written to word 16 of the bank this step writes
    if (in_ext) begin
      uop_valid_d = 1'b1;
      uop_d.wb_ext_en = 1'b1;
      uop_d.wb_ext_slot = k + 3'd1 + {times.two_pass, 2'b00} + sub[2:0];
      uop_d.wb_ext_data = w_q[sub[1:0]];
      if (cyc == times.ext_last) begin
        if (bank_b) begin
          uop_d.wr_wb0 = 1'b1;
          uop_d.wr_wb0_addr = 6'd16;
        end else begin
          uop_d.wr_wb1 = 1'b1;
          uop_d.wr_wb1_addr = 6'd16;
        end
      end
    end

    // update A_ij + u_i W_j, rows k+1..15 and then row k into the factor slot
    if (in_update) begin
      row = sub == times.rows - 5'd1 ? 4'(k) : 4'(k) + 4'd1 + sub[3:0];
      uop_valid_d = 1'b1;
      if (!half) begin
        if (bank_b) begin
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_WB1;
          uop_d.rd_b_addr = {2'b00, row};
        end else begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_WB0;
          uop_d.rd_a_addr = {2'b00, row};
        end
      end
      if (cyc == times.update_first) begin
        if (bank_b) begin
          uop_d.rd_a = 1'b1;
          uop_d.rd_a_ram = RAM_A_WB0;
          uop_d.rd_a_addr = 6'd16;
        end else begin
          uop_d.rd_b = 1'b1;
          uop_d.rd_b_ram = RAM_B_WB1;
          uop_d.rd_b_addr = 6'd16;
        end
      end
      uop_d.op = OP_ROT;
      uop_d.s_mode = S_PLAIN;
      uop_d.coef_src = COEF_U;
      for (int l = 0; l < LANES; l++) begin
        column = 4'(k) + 4'd1 + {1'b0, half, 2'b00} + 4'(l);
        uop_d.lane_en[l] = column <= 4'd7;
        uop_d.x_sel[l] = source(bank_b, column[2:0]);
        uop_d.y_sel[l] = source(!bank_b, column[2:0]);
        uop_d.coef_idx[l] = row;
        uop_d.wb_en[l] = column <= 4'd7;
        uop_d.wb_slot[l] = column[2:0];
      end
      if (row == 4'(k) && !half) begin
        uop_d.wb_clear = 1'b1;
        uop_d.wb_ext_en = 1'b1;
        uop_d.wb_ext_slot = k;
        uop_d.wb_ext_data = r_kk_q;
      end
      if (half == times.two_pass) begin
        if (row == 4'(k)) begin
          uop_d.wr_wb1 = 1'b1;
          uop_d.wr_wb1_addr = 6'd40 + {1'b0, fac_slot_q, 3'b000} + 6'(k);
        end else if (bank_b) begin
          uop_d.wr_wb0 = 1'b1;
          uop_d.wr_wb0_addr = {2'b00, row};
        end else begin
          uop_d.wr_wb1 = 1'b1;
          uop_d.wr_wb1_addr = {2'b00, row};
        end
      end
    end

    // last step: row 7 of the factor is R_77 alone
    if (step_uops && last_step && cyc == LAST_EXT) begin
      uop_valid_d = 1'b1;
      uop_d.wb_clear = 1'b1;
      uop_d.wb_ext_en = 1'b1;
      uop_d.wb_ext_slot = 3'd7;
      uop_d.wb_ext_data = r_kk_q;
      uop_d.wr_wb1 = 1'b1;
      uop_d.wr_wb1_addr = 6'd47 + {1'b0, fac_slot_q, 3'b000};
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
  logic frame_end;
  logic mid_point;

  assign frame_end = (phase == PHASE_PRE && cyc == PRE_END)
                  || (phase == PHASE_STEP && !last_step && cyc == times.frame_last)
                  || (phase == PHASE_STEP && last_step && cyc == LAST_END);
  assign mid_point = phase == PHASE_STEP && !last_step && cyc == times.update_first - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      cyc <= '0;
      k <= '0;
      sub <= '0;
      half <= 1'b0;
      resume_mid <= 1'b0;
      yielded <= 1'b0;
      done <= 1'b0;
      ing_release <= 1'b0;
    end else begin
      yielded <= 1'b0;
      done <= 1'b0;
      ing_release <= phase == PHASE_PRE && cyc == PRE_RELEASE;

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_PRE;
            cyc <= '0;
            k <= '0;
          end
        end

        PHASE_PRE, PHASE_STEP: begin
          cyc <= cyc + 8'd1;

          // local row counters of the HU, dot, W and update windows
          if (in_hu || in_ext) begin
            sub <= (cyc == times.hu_last || cyc == times.ext_last) ? 5'd0 : sub + 5'd1;
          end
          if (in_dot) begin
            if (sub == times.rows - 5'd1) begin
              sub <= '0;
              half <= times.two_pass && !half && cyc != times.dot_last;
            end else begin
              sub <= sub + 5'd1;
            end
          end
          if (in_update) begin
            if (half == times.two_pass) begin
              half <= 1'b0;
              sub <= cyc == times.update_last ? 5'd0 : sub + 5'd1;
            end else begin
              half <= 1'b1;
            end
          end

          if (mid_point && yield_req) begin
            phase <= PHASE_PAUSE;
            resume_mid <= 1'b1;
          end

          if (frame_end) begin
            cyc <= '0;
            if (phase == PHASE_PRE) begin
              k <= '0;
            end else begin
              k <= k + 3'd1;
            end
            resume_mid <= 1'b0;
            if (phase == PHASE_STEP && last_step) begin
              phase <= PHASE_FINISH;
            end else if (yield_req) begin
              phase <= PHASE_PAUSE;
            end else begin
              phase <= PHASE_STEP;
            end
          end
        end

        // the last write of the frame is in its ST_WRITE now
        PHASE_PAUSE: begin
          phase <= PHASE_HOLD;
          yielded <= 1'b1;
        end

        PHASE_HOLD: begin
          if (resume) begin
            phase <= PHASE_STEP;
            if (resume_mid) begin
              cyc <= times.update_first;
            end else begin
              cyc <= '0;
            end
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
      ing_ram_q <= ing_ram;
      ing_slot_q <= ing_slot;
      fac_slot_q <= fac_slot;
    end
  end

  // captures from the read register of the step's bank
  logic [255:0] rd_step;
  elem_t        column_k;

  assign rd_step = bank_b ? rd_b_q : rd_a_q;
  assign column_k = rd_step[32*k +: 32];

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

  always_ff @(posedge clk) begin
    if (capture_pipe[2].valid && !capture_pipe[2].hu) begin
      x0_q <= column_k;
    end
  end

  // exponent from the column norms, as a thermometer code of 64 N < 63 2^28 4^e
  logic [3:0] norm_over [LANES];
  logic [3:0] norm_any;
  logic       norm_check;

  always_comb begin
    norm_any = '0;
    for (int l = 0; l < LANES; l++) begin
      norm_any = norm_any | norm_over[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_check <= 1'b0;
    end else begin
      norm_check <= result_valid && result_tag == TAG_NORM;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_tag == TAG_NORM) begin
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < 4; e++) begin
          norm_over[l][e] <= lane_acc[l].re >= (48'sd63 <<< (24 + 2 * e));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && start) begin
      exp_therm <= '0;
    end else if (norm_check) begin
      exp_therm <= exp_therm | norm_any;
    end
  end

  // W conversion in one stage
  always_ff @(posedge clk) begin
    if (result_valid && result_tag == TAG_DOT) begin
      for (int l = 0; l < LANES; l++) begin
        w_q[l].re <= saturate(round_negated(lane_acc[l].re));
        w_q[l].im <= saturate(round_negated(lane_acc[l].im));
      end
    end
  end

  // rotation-unit responses
  logic house_a_resp;
  logic house_b_resp;

  assign house_a_resp = rot_resp.valid && rot_resp.tag.job == JOB_QR && rot_resp.op == ROP_HOUSE_A;
  assign house_b_resp = rot_resp.valid && rot_resp.tag.job == JOB_QR && rot_resp.op == ROP_HOUSE_B;

  always_ff @(posedge clk) begin
    if (house_a_resp) begin
      r_kk_q <= rot_resp.r;
      v0_re_q <= rot_resp.v0_re;
      v0_im_q <= rot_resp.v0_im;
    end
    if (house_b_resp) begin
      yd_q <= rot_resp.yd;
      qd_q <= rot_resp.qd;
    end
  end

  // rotation requests
  /* verilator lint_off UNUSEDSIGNAL */
  rot_req_t req_d;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    req_d = '0;
    req_d.tag.job = JOB_QR;
    req_d.tag.dest = RDEST_NONE;
    if (result_valid && result_tag == TAG_SIGMA) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_HOUSE_A;
      req_d.x.re = lane_acc[0].re;
      req_d.e = x0_q;
    end else if (house_a_resp && !last_step) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_HOUSE_B;
      req_d.x.re = rot_resp.d2;
    end else if (capture_pipe[2].valid && capture_pipe[2].hu) begin
      req_d.valid = 1'b1;
      req_d.op = ROP_HU;
      req_d.tag.dest = RDEST_U;
      req_d.tag.index = capture_pipe[2].row;
      req_d.yd = yd_q;
      req_d.qd = qd_q;
      if (capture_pipe[2].top) begin
        req_d.hu_re = v0_re_q;
        req_d.hu_im = v0_im_q;
      end else begin
        req_d.hu_re = 17'(column_k.re);
        req_d.hu_im = 17'(column_k.im);
      end
    end
  end

  // Only the fields that a QR request uses are registers.
  logic               req_valid;
  rot_op_e            req_op;
  rot_tag_t           req_tag;
  logic signed [47:0] req_x_re;
  elem_t              req_e;
  logic signed [16:0] req_hu_re;
  logic signed [16:0] req_hu_im;
  logic [17:0]        req_yd;
  logic [5:0]         req_qd;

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
    req_x_re <= req_d.x.re;
    req_e <= req_d.e;
    req_hu_re <= req_d.hu_re;
    req_hu_im <= req_d.hu_im;
    req_yd <= req_d.yd;
    req_qd <= req_d.qd;
  end

  always_comb begin
    rot_req = '0;
    rot_req.valid = req_valid;
    rot_req.op = req_op;
    rot_req.tag = req_tag;
    rot_req.x.re = req_x_re;
    rot_req.e = req_e;
    rot_req.hu_re = req_hu_re;
    rot_req.hu_im = req_hu_im;
    rot_req.yd = req_yd;
    rot_req.qd = req_qd;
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

  // The frame times assume four lanes and the latencies of the package.
  lanes_check: assert property (@(posedge clk) LANES == 4 && LAT_ROT == 19 && ST_RESULT == 6);

  // Requests are spaced by the frame, so no two sources meet.
  request_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $onehot0({result_valid && result_tag == TAG_SIGMA, house_a_resp && !last_step,
              capture_pipe[2].valid && capture_pipe[2].hu}));

  // The exponent is final before the scaling pass reads it.
  exponent_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    phase == PHASE_PRE && cyc == PRE_SCALE |-> !norm_check);
`endif

endmodule
