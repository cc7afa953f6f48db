// Job arbiter of the node. It keeps the queues of blocks, chain factors, local
// factors (three slots in u_wb1), the merged factor and the SVD result, pairs
// local and chain factors by tag, and gives the datapath to one job at a time
// in the order send, merge, QR, SVD. A QR or SVD is asked to yield at its next
// step boundary when a job above it is ready, and every switch waits until the
// micro-operation pipeline and the rotation unit have drained.
module sequencer
  import dalby_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // configuration, as the core sees it
  input  logic         cfg_enable,
  input  logic         cfg_first,
  input  logic         cfg_last,

  // oldest complete block
  input  logic         blk_avail,
  input  logic         blk_ram,
  input  logic [1:0]   blk_slot,
  input  logic [7:0]   blk_tag,
  output logic         blk_release,
  input  logic         ingest_idle,
  input  logic         err_block,

  // oldest chain factor
  input  logic         fac_avail,
  input  logic [2:0]   fac_slot,
  input  logic [7:0]   fac_tag,
  input  logic [3:0]   fac_exp,
  output logic         fac_release,
  input  logic         chain_rx_idle,
  input  logic         err_chain,

  // chain transmitter
  input  logic [2:0]   tx_space,
  output logic [7:0]   tx_tag,
  output logic [3:0]   tx_exp,
  input  logic         tx_sent,
  input  logic [7:0]   tx_sent_tag,
  input  logic [3:0]   tx_sent_exp,

  // register file
  output logic [31:0]  groups,
  output logic [31:0]  dropped,
  output logic [11:0]  last_sent,
  output logic         err_tag,
  output logic         idle,

  // datapath
  output uop_t         uop,
  output logic         uop_valid,
  output rot_req_t     rot_req,
  input  elem_t        lane_result [LANES],
  input  wide_t        lane_acc [LANES],
  input  logic         result_valid,
  input  logic [7:0]   result_tag,
  input  wide_t        red_h0,
  input  wide_t        red_h1,
  input  logic         red_valid,
  input  logic [7:0]   red_tag,
  input  rot_resp_t    rot_resp,
  input  logic [255:0] rd_a_q,
  input  logic [255:0] rd_b_q
);

  localparam int LOCAL_SLOTS = 3;
  localparam int FLUSH_DELAY = 4;

  // one-hot, so that the datapath multiplexer is a single AND-OR
  typedef enum logic [3:0] {
    RUN_NONE = 4'b0000,
    RUN_QR = 4'b0001,
    RUN_MERGE = 4'b0010,
    RUN_SVD = 4'b0100,
    RUN_SEND = 4'b1000
  } run_e;

  //--------------------------------------------------------------------------
  // jobs

  logic     qr_start;
  logic     qr_resume;
  logic     qr_yield_req;
  logic     qr_yielded;
  logic     qr_release;
  logic     qr_done;
  logic [3:0] qr_exp;
  uop_t     qr_uop;
  logic     qr_uop_valid;
  rot_req_t qr_rot_req;

  logic     merge_start;
  logic     merge_done;
  logic [3:0] merge_exp;
  uop_t     merge_uop;
  logic     merge_uop_valid;
  rot_req_t merge_rot_req;

  logic     svd_start;
  logic     svd_resume;
  logic     svd_yield_req;
  logic     svd_yielded;
  logic     svd_source_free;
  logic     svd_done;
  uop_t     svd_uop;
  logic     svd_uop_valid;
  rot_req_t svd_rot_req;

  logic     send_start;
  logic     send_done;
  uop_t     send_uop;
  logic     send_uop_valid;

  // arguments, registered with the start pulses
  logic       qr_ing_ram;
  logic [1:0] qr_ing_slot;
  logic [1:0] qr_fac_slot;
  logic [2:0] merge_chain_slot;
  logic [3:0] merge_chain_exp;
  logic [1:0] merge_local_slot;
  logic [3:0] merge_local_exp;
  logic       svd_from_local;
  logic [1:0] svd_local_slot;
  logic       send_from_local;
  logic       send_from_result;
  logic [1:0] send_local_slot;

  // The jobs take a clock while one of them runs and for a while after, so
  // that results still in the pipelines land and every job settles in its
  // waiting state before the gate closes. Starts and resumes are registered
  // with running, so the gate is open in the cycle a job sees them.
  localparam int JOBS_SETTLE = 63;

  run_e       running;
  logic [5:0] jobs_settle;
  logic       jobs_clock_enable;
  logic       jobs_clk;

  always_ff @(posedge clk) begin
    if (rst || running != RUN_NONE) begin
      jobs_settle <= 6'(JOBS_SETTLE);
    end else if (jobs_settle != '0) begin
      jobs_settle <= jobs_settle - 6'd1;
    end
  end

  assign jobs_clock_enable = running != RUN_NONE || jobs_settle != '0;

  clock_gate u_jobs_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (jobs_clock_enable),
    .test_enable (test_enable),
    .gclk        (jobs_clk)
  );

  job_qr u_qr (
    .clk          (jobs_clk),
    .rst          (rst),
    .start        (qr_start),
    .ing_ram      (qr_ing_ram),
    .ing_slot     (qr_ing_slot),
    .fac_slot     (qr_fac_slot),
    .resume       (qr_resume),
    .yield_req    (qr_yield_req),
    .yielded      (qr_yielded),
    .ing_release  (qr_release),
    .done         (qr_done),
    .local_exp    (qr_exp),
    .uop          (qr_uop),
    .uop_valid    (qr_uop_valid),
    .rot_req      (qr_rot_req),
    .lane_acc     (lane_acc),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .rot_resp     (rot_resp),
    .rd_a_q       (rd_a_q),
    .rd_b_q       (rd_b_q)
  );

  job_merge u_merge (
    .clk          (jobs_clk),
    .rst          (rst),
    .start        (merge_start),
    .chain_slot   (merge_chain_slot),
    .chain_exp    (merge_chain_exp),
    .local_slot   (merge_local_slot),
    .local_exp    (merge_local_exp),
    .done         (merge_done),
    .merged_exp   (merge_exp),
    .uop          (merge_uop),
    .uop_valid    (merge_uop_valid),
    .rot_req      (merge_rot_req),
    .lane_result  (lane_result),
    .lane_acc     (lane_acc),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  job_svd u_svd (
    .clk          (jobs_clk),
    .rst          (rst),
    .start        (svd_start),
    .src_local    (svd_from_local),
    .src_slot     (svd_local_slot),
    .resume       (svd_resume),
    .yield_req    (svd_yield_req),
    .yielded      (svd_yielded),
    .src_release  (svd_source_free),
    .done         (svd_done),
    .uop          (svd_uop),
    .uop_valid    (svd_uop_valid),
    .rot_req      (svd_rot_req),
    .lane_result  (lane_result),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .red_h0       (red_h0),
    .red_h1       (red_h1),
    .red_valid    (red_valid),
    .red_tag      (red_tag),
    .rot_resp     (rot_resp),
    .rd_a_q       (rd_a_q)
  );

  job_send u_send (
    .clk         (jobs_clk),
    .rst         (rst),
    .start       (send_start),
    .from_local  (send_from_local),
    .from_result (send_from_result),
    .local_slot  (send_local_slot),
    .done        (send_done),
    .tx_space    (tx_space),
    .uop         (send_uop),
    .uop_valid   (send_uop_valid)
  );

  //--------------------------------------------------------------------------
  // datapath multiplexer

  // The select is a register, so each output is one AND-OR level behind the
  // jobs' own output registers (the merge's rotation request excepted).
  always_comb begin
    uop = ({$bits(uop_t){running[0]}} & qr_uop)
      | ({$bits(uop_t){running[1]}} & merge_uop)
      | ({$bits(uop_t){running[2]}} & svd_uop)
      | ({$bits(uop_t){running[3]}} & send_uop);
    uop_valid = (running[0] && qr_uop_valid) || (running[1] && merge_uop_valid)
      || (running[2] && svd_uop_valid) || (running[3] && send_uop_valid);
    rot_req = ({$bits(rot_req_t){running[0]}} & qr_rot_req)
      | ({$bits(rot_req_t){running[1]}} & merge_rot_req)
      | ({$bits(rot_req_t){running[2]}} & svd_rot_req);
  end

  // Cycles since the last micro-operation and rotation request. A new job
  // may start once neither pipeline holds anything of the previous one.
  logic [4:0] since_uop;
  logic [4:0] since_rot;
  logic       drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_uop <= 5'd31;
      since_rot <= 5'd31;
    end else begin
      since_uop <= uop_valid ? 5'd1 : (since_uop == 5'd31 ? since_uop : since_uop + 5'd1);
      since_rot <= rot_req.valid ? 5'd1 : (since_rot == 5'd31 ? since_rot : since_rot + 5'd1);
    end
  end

  assign drained = since_uop >= 5'(ST_WRITE) && since_rot >= 5'(LAT_ROT);

  //--------------------------------------------------------------------------
  // queues

  // local factors, a ring of three slots in u_wb1 with the oldest at the head
  logic [1:0] local_head;
  logic [1:0] local_tail;
  logic [1:0] local_count;
  logic [LOCAL_SLOTS-1:0] local_ready;
  logic [7:0] local_tag [LOCAL_SLOTS];
  logic [3:0] local_exp [LOCAL_SLOTS];
  logic       local_taken;
  logic       head_done;
  logic [7:0] head_tag;
  logic [3:0] head_exp;

  // QR in progress
  logic       qr_active;
  logic [1:0] qr_slot;

  // merged factor in u_wb0 24-31
  logic       merged_full;
  logic       merged_taken;
  logic [7:0] merged_tag;
  logic [3:0] merged_exp;

  // SVD in progress and its result
  logic       svd_active;
  logic [7:0] svd_tag;
  logic [3:0] svd_exp;
  logic       result_full;
  logic [7:0] result_tag_q;
  logic [3:0] result_exp;

  // send in progress
  logic       send_local;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(LOCAL_SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // head entry, read so that the unused pointer value 3 names no entry
  always_comb begin
    case (local_head)
      2'd1: begin
        head_done = local_ready[1];
        head_tag = local_tag[1];
        head_exp = local_exp[1];
      end
      2'd2: begin
        head_done = local_ready[2];
        head_tag = local_tag[2];
        head_exp = local_exp[2];
      end
      default: begin
        head_done = local_ready[0];
        head_tag = local_tag[0];
        head_exp = local_exp[0];
      end
    endcase
  end

  //--------------------------------------------------------------------------
  // readiness, registered one cycle ahead of the decisions

  logic       head_ready;
  logic [7:0] tag_age;
  logic       chain_older;
  logic       send_ready;
  logic       merge_ready;
  logic       qr_ready;
  logic       svd_ready;
  logic       drop_chain;
  logic       drop_local;
  logic       drop_mismatch;
  logic [2:0] flush_count;
  logic       flushing;
  logic [1:0] settle;

  assign head_ready = local_count != '0 && head_done && !local_taken;
  assign tag_age = head_tag - fac_tag;
  assign chain_older = tag_age != 8'd0 && tag_age <= 8'd128;

  // ENABLE low for a few cycles: the receivers have seen it too, so no new
  // block or chain message can start behind a quiet receiver
  always_ff @(posedge clk) begin
    if (rst || cfg_enable) begin
      flush_count <= '0;
    end else if (flush_count != 3'(FLUSH_DELAY)) begin
      flush_count <= flush_count + 3'd1;
    end
  end

  assign flushing = flush_count == 3'(FLUSH_DELAY);

  // A release reaches the receiver's head one cycle after our register, so
  // the queue heads are compared again only after they have settled.
  logic drop_event;
  logic queues_settled;

  assign drop_event = drop_mismatch || drop_local || drop_chain;
  assign queues_settled = settle == '0 && !drop_event && !fac_release && !blk_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_ready <= 1'b0;
      merge_ready <= 1'b0;
      qr_ready <= 1'b0;
      svd_ready <= 1'b0;
      drop_chain <= 1'b0;
      drop_local <= 1'b0;
      drop_mismatch <= 1'b0;
    end else begin
      // send
      if (cfg_last) begin
        send_ready <= result_full && tx_space != '0;
      end else if (cfg_first) begin
        send_ready <= head_ready && tx_space != '0;
      end else begin
        send_ready <= merged_full && tx_space != '0;
      end

      // merge of the oldest pair with equal tags
      merge_ready <= !cfg_first && head_ready && fac_avail && fac_tag == head_tag && !merged_full
        && running != RUN_MERGE;

      // start a QR or resume the one that yielded
      qr_ready <= qr_active ? running != RUN_QR : blk_avail && local_count != 2'(LOCAL_SLOTS);

      // SVD of the merged factor, or of the local one in a node that is both first and last
      if (svd_active) begin
        svd_ready <= running != RUN_SVD;
      end else if (cfg_first) begin
        svd_ready <= cfg_last && head_ready && !result_full;
      end else begin
        svd_ready <= cfg_last && merged_full && !merged_taken && !result_full;
      end

      // Tag mismatch: drop the older of the pair. In a flush, drop a local
      // factor that no chain factor can reach any more, and a chain factor
      // that no local factor can reach.
      drop_mismatch <= !cfg_first && head_ready && fac_avail && fac_tag != head_tag
        && running != RUN_MERGE && queues_settled;
      drop_local <= !cfg_first && head_ready && !fac_avail && chain_rx_idle && flushing
        && running != RUN_MERGE && queues_settled;
      drop_chain <= !cfg_first && fac_avail && local_count == '0 && !qr_active && !blk_avail
        && ingest_idle && flushing && queues_settled;
    end
  end

  assign qr_yield_req = merge_ready;
  assign svd_yield_req = merge_ready || send_ready;

  //--------------------------------------------------------------------------
  // decisions

  logic local_alloc;
  logic local_free;
  logic chain_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= RUN_NONE;
      qr_start <= 1'b0;
      qr_resume <= 1'b0;
      merge_start <= 1'b0;
      svd_start <= 1'b0;
      svd_resume <= 1'b0;
      send_start <= 1'b0;
    end else begin
      qr_start <= 1'b0;
      qr_resume <= 1'b0;
      merge_start <= 1'b0;
      svd_start <= 1'b0;
      svd_resume <= 1'b0;
      send_start <= 1'b0;

      if (running == RUN_NONE && drained) begin
        if (send_ready) begin
          running <= RUN_SEND;
          send_start <= 1'b1;
        end else if (merge_ready) begin
          running <= RUN_MERGE;
          merge_start <= 1'b1;
        end else if (qr_ready) begin
          running <= RUN_QR;
          qr_start <= !qr_active;
          qr_resume <= qr_active;
        end else if (svd_ready) begin
          running <= RUN_SVD;
          svd_start <= !svd_active;
          svd_resume <= svd_active;
        end
      end

      if ((running == RUN_QR && (qr_done || qr_yielded)) || (running == RUN_MERGE && merge_done)
          || (running == RUN_SVD && (svd_done || svd_yielded)) || (running == RUN_SEND && send_done)) begin
        running <= RUN_NONE;
      end
    end
  end

  // job arguments, kept by the QR and SVD over a yield
  always_ff @(posedge clk) begin
    if (running == RUN_NONE) begin
      merge_chain_slot <= fac_slot;
      merge_chain_exp <= fac_exp;
      merge_local_slot <= local_head;
      merge_local_exp <= head_exp;
      send_from_local <= cfg_first && !cfg_last;
      send_from_result <= cfg_last;
      send_local_slot <= local_head;
    end
    if (running == RUN_NONE && !qr_active) begin
      qr_ing_ram <= blk_ram;
      qr_ing_slot <= blk_slot;
      qr_fac_slot <= local_tail;
    end
    if (running == RUN_NONE && !svd_active) begin
      svd_from_local <= cfg_first;
      svd_local_slot <= local_head;
    end
  end

  //--------------------------------------------------------------------------
  // bookkeeping

  assign local_alloc = qr_start;
  assign local_free = (running == RUN_MERGE && merge_done) || (send_local && send_done)
    || (svd_source_free && svd_from_local) || (drop_mismatch && !chain_older) || drop_local;
  assign chain_free = (running == RUN_MERGE && merge_done) || (drop_mismatch && chain_older) || drop_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_head <= '0;
      local_tail <= '0;
      local_count <= '0;
      local_ready <= '0;
      local_taken <= 1'b0;
      qr_active <= 1'b0;
      merged_full <= 1'b0;
      merged_taken <= 1'b0;
      svd_active <= 1'b0;
      result_full <= 1'b0;
      send_local <= 1'b0;
      settle <= '0;
      blk_release <= 1'b0;
      fac_release <= 1'b0;
      err_tag <= 1'b0;
    end else begin
      blk_release <= qr_release;
      fac_release <= chain_free;
      err_tag <= drop_mismatch;
      settle <= (drop_event || fac_release || blk_release) ? 2'd3 : (settle == '0 ? settle : settle - 2'd1);

      // local factor slots
      local_count <= local_count + 2'(local_alloc) - 2'(local_free);
      if (local_alloc) begin
        local_tail <= next_slot(local_tail);
        local_ready[local_tail] <= 1'b0;
        local_tag[local_tail] <= blk_tag;
      end
      if (local_free) begin
        local_head <= next_slot(local_head);
        local_taken <= 1'b0;
      end

      // QR
      if (qr_start) begin
        qr_active <= 1'b1;
        qr_slot <= local_tail;
      end
      if (running == RUN_QR && qr_done) begin
        qr_active <= 1'b0;
        local_ready[qr_slot] <= 1'b1;
        local_exp[qr_slot] <= qr_exp;
      end

      // merge
      if (running == RUN_MERGE && merge_done) begin
        merged_full <= 1'b1;
        merged_tag <= head_tag;
        merged_exp <= merge_exp;
      end

      // SVD
      if (svd_start) begin
        svd_active <= 1'b1;
        if (svd_from_local) begin
          local_taken <= 1'b1;
          svd_tag <= head_tag;
          svd_exp <= head_exp == 4'd15 ? 4'd15 : head_exp + 4'd1;
        end else begin
          merged_taken <= 1'b1;
          svd_tag <= merged_tag;
          svd_exp <= merged_exp == 4'd15 ? 4'd15 : merged_exp + 4'd1;
        end
      end
      if (svd_source_free && !svd_from_local) begin
        merged_full <= 1'b0;
        merged_taken <= 1'b0;
      end
      if (running == RUN_SVD && svd_done) begin
        svd_active <= 1'b0;
        result_full <= 1'b1;
        result_tag_q <= svd_tag;
        result_exp <= svd_exp;
      end

      // send
      if (send_start) begin
        send_local <= send_from_local;
        if (send_from_result) begin
          tx_tag <= result_tag_q;
          tx_exp <= result_exp;
        end else if (send_from_local) begin
          tx_tag <= head_tag;
          tx_exp <= head_exp;
        end else begin
          tx_tag <= merged_tag;
          tx_exp <= merged_exp;
        end
      end
      if (send_done) begin
        send_local <= 1'b0;
        if (send_from_result) begin
          result_full <= 1'b0;
        end else if (!send_from_local) begin
          merged_full <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // counters and idle

  logic [1:0] drop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      groups <= '0;
      drop_count <= '0;
      dropped <= '0;
      last_sent <= '0;
      idle <= 1'b0;
    end else begin
      groups <= groups + 32'(tx_sent);
      drop_count <= 2'(err_block) + 2'(err_chain) + 2'(drop_event);
      dropped <= dropped + 32'(drop_count);
      if (tx_sent) begin
        last_sent <= {tx_sent_exp, tx_sent_tag};
      end
      idle <= running == RUN_NONE && drained && local_count == '0 && !qr_active && !merged_full
        && !svd_active && !result_full;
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

  one_release_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(local_alloc && local_count == 2'(LOCAL_SLOTS)));
  free_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    local_free |-> local_count != '0);
  jobs_quiet_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !jobs_clock_enable |-> !(qr_uop_valid || merge_uop_valid || svd_uop_valid || send_uop_valid
      || qr_rot_req.valid || merge_rot_req.valid || svd_rot_req.valid || qr_done || merge_done
      || svd_done || send_done || qr_yielded || svd_yielded));
  chain_release_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    chain_free |-> fac_avail);
`endif

endmodule
