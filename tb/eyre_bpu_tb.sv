// Self-checking testbench of eyre_bpu against its behavioural model.
module eyre_bpu_tb;
  import bpu_tb_pkg::*;

  // CLOCK AND RESET
  real    period_ns = 1.111;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cyc = 0;
  longint since_reset = 0;
  bit     check_on = 1'b0;
  int     reset_cycles = 4;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (!rst_n) begin
      check_on <= 1'b1;
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;
    end
  end

  // DESIGN AND MODEL
  logic         ifu_ready = 1'b0;
  logic         be_redirect_valid = 1'b0;
  logic [63:0]  be_redirect = '0;
  logic         be_resolve_valid = 1'b0;
  logic [95:0]  be_resolve = '0;

  logic [7:0]   dut_scan_out;
  logic         dut_ifu_valid;
  logic [127:0] dut_ifu_target;
  logic         dut_ifu_squash_valid;
  logic [6:0]   dut_ifu_squash_idx;
  logic         dut_be_credit;

  logic [7:0]   model_scan_out;
  logic         model_ifu_valid;
  logic [127:0] model_ifu_target;
  logic         model_ifu_squash_valid;
  logic [6:0]   model_ifu_squash_idx;
  logic         model_be_credit;

  int           count_s3_override, count_s4_override, count_redirect, count_ignored, count_update;
  int           count_update_changed;
  int           count_override_squash, count_override_withdraw, queue_count, override_stage_last;
  logic         train_decide_now, train_read_now, train_write_now, train_waiting_now;
  logic [6:0]   enq_now, commit_now, override_idx_last;
  logic [2:0]   stage_valid_now;
  logic [2:0][6:0] stage_idx_now;
  logic         override_pending_now;
  int           count_override_suppressed;
  int           count_redirect_commit, count_restart_commit, count_redirect_override_commit, count_recovery_cancelled;
  int           count_restart_kept, count_restart_outside, count_full_after_redirect;
  logic [126:0] override_bits_last;
  logic [63:0][119:0] entry_now;

  eyre_bpu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (dut_scan_out),
    .ifu_valid         (dut_ifu_valid),
    .ifu_ready         (ifu_ready),
    .ifu_target        (dut_ifu_target),
    .ifu_squash_valid  (dut_ifu_squash_valid),
    .ifu_squash_idx    (dut_ifu_squash_idx),
    .be_redirect_valid (be_redirect_valid),
    .be_redirect       (be_redirect),
    .be_resolve_valid  (be_resolve_valid),
    .be_resolve        (be_resolve),
    .be_credit         (dut_be_credit)
  );

  eyre_bpu_model model (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .scan_in                 (8'd0),
    .scan_out                (model_scan_out),
    .ifu_valid               (model_ifu_valid),
    .ifu_ready               (ifu_ready),
    .ifu_target              (model_ifu_target),
    .ifu_squash_valid        (model_ifu_squash_valid),
    .ifu_squash_idx          (model_ifu_squash_idx),
    .be_redirect_valid       (be_redirect_valid),
    .be_redirect             (be_redirect),
    .be_resolve_valid        (be_resolve_valid),
    .be_resolve              (be_resolve),
    .be_credit               (model_be_credit),
    .count_s3_override       (count_s3_override),
    .count_s4_override       (count_s4_override),
    .count_redirect          (count_redirect),
    .count_ignored           (count_ignored),
    .count_update            (count_update),
    .count_update_changed    (count_update_changed),
    .train_decide_now        (train_decide_now),
    .train_read_now          (train_read_now),
    .train_write_now         (train_write_now),
    .train_waiting_now       (train_waiting_now),
    .queue_count             (queue_count),
    .enq_now                 (enq_now),
    .commit_now              (commit_now),
    .stage_valid_now         (stage_valid_now),
    .stage_idx_now           (stage_idx_now),
    .count_override_squash   (count_override_squash),
    .count_override_withdraw (count_override_withdraw),
    .override_idx_last       (override_idx_last),
    .override_stage_last     (override_stage_last),
    .override_pending_now    (override_pending_now),
    .count_override_suppressed (count_override_suppressed),
    .count_redirect_commit   (count_redirect_commit),
    .count_restart_commit    (count_restart_commit),
    .count_redirect_override_commit (count_redirect_override_commit),
    .count_recovery_cancelled (count_recovery_cancelled),
    .count_restart_kept      (count_restart_kept),
    .count_restart_outside   (count_restart_outside),
    .count_full_after_redirect (count_full_after_redirect),
    .override_bits_last      (override_bits_last),
    .entry_now               (entry_now)
  );

  // SCOREBOARD
  int     mismatches;
  longint first_mismatch_cycle;

  bpu_scoreboard scoreboard (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .enable                 (check_on),
    .cycle                  (cyc),
    .dut_ifu_valid          (dut_ifu_valid),
    .dut_ifu_target         (dut_ifu_target),
    .dut_ifu_squash_valid   (dut_ifu_squash_valid),
    .dut_ifu_squash_idx     (dut_ifu_squash_idx),
    .dut_be_credit          (dut_be_credit),
    .model_ifu_valid        (model_ifu_valid),
    .model_ifu_target       (model_ifu_target),
    .model_ifu_squash_valid (model_ifu_squash_valid),
    .model_ifu_squash_idx   (model_ifu_squash_idx),
    .model_be_credit        (model_be_credit),
    .mismatches             (mismatches),
    .first_mismatch_cycle   (first_mismatch_cycle)
  );

  // RESET WINDOW
  // Outputs are sampled at the edge that ends their cycle. The logic takes its reset from a register,
  // so with rst_n low in cycles a to -1 it still drives every output in cycle a, and ifu_target and
  // ifu_squash_idx in cycle a + 1. The valid outputs are gated by that register and drop in cycle a + 1.
  localparam int RECORD_CYCLES = 64;

  int           low_count = 0;
  int           reset_length = 0;
  int           after_reset = -1;        // cycle ending at this edge, -1 until rst_n rises
  longint       reset_first_cycle = 0;
  bit           early_packet = 1'b0;     // resolve packet sent in cycles 0 to 9
  int           window_misses = 0;
  int           resets_seen = 0;
  int           resets_live = 0;         // outputs driven in cycle a
  int           resets_data_late = 0;    // ifu_target or ifu_squash_idx driven in cycle a + 1
  bit           record_valid [RECORD_CYCLES];
  bit           record_squash [RECORD_CYCLES];
  logic [6:0]   record_squash_idx [RECORD_CYCLES];
  logic [127:0] record_target [RECORD_CYCLES];
  bit           record_credit [RECORD_CYCLES];

  function automatic void window_miss(string what);
    window_misses++;
    if (window_misses <= 8)
      miss($sformatf("reset of %0d cycles from cycle %0d: %s", reset_length, reset_first_cycle, what));
  endfunction

  function automatic void expect_valids_low(string when);
    if (dut_ifu_valid !== 1'b0 || dut_ifu_squash_valid !== 1'b0 || dut_be_credit !== 1'b0)
      window_miss($sformatf("%s: ifu_valid %b, ifu_squash_valid %b, be_credit %b, not all low", when, dut_ifu_valid,
                            dut_ifu_squash_valid, dut_be_credit));
  endfunction

  function automatic void expect_data_zero(string when);
    if (dut_ifu_target !== '0 || dut_ifu_squash_idx !== '0)
      window_miss($sformatf("%s: ifu_target %h, ifu_squash_idx %0d, not zero", when, dut_ifu_target,
                            dut_ifu_squash_idx));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_count == 0) begin
        reset_first_cycle = cyc;
        resets_seen++;
      end
      low_count++;
      reset_length = low_count;
      after_reset = -1;
      if (low_count == 1 && (dut_ifu_valid || dut_ifu_squash_valid || dut_be_credit || dut_ifu_target != '0))
        resets_live++;
      if (low_count == 2 && (dut_ifu_target != '0 || dut_ifu_squash_idx != '0)) resets_data_late++;
      if (low_count >= 2) expect_valids_low($sformatf("cycle a+%0d", low_count - 1));
      if (low_count >= 3) expect_data_zero($sformatf("cycle a+%0d", low_count - 1));
    end else begin
      if (low_count > 0) begin
        low_count = 0;
        after_reset = 0;
        early_packet = 1'b0;
      end else if (after_reset >= 0) begin
        after_reset++;
      end

      if (after_reset >= 0 && after_reset < RECORD_CYCLES) begin
        record_valid[after_reset] = dut_ifu_valid;
        record_squash[after_reset] = dut_ifu_squash_valid;
        record_squash_idx[after_reset] = dut_ifu_squash_idx;
        record_target[after_reset] = dut_ifu_target;
        record_credit[after_reset] = dut_be_credit;
      end

      // A one-cycle pulse makes cycle 0 the cycle a + 1, where the data outputs may still be driven
      if (after_reset == 0 && reset_length == 1 && (dut_ifu_target != '0 || dut_ifu_squash_idx != '0))
        resets_data_late++;
      if (after_reset == 0 || after_reset == 1) expect_valids_low($sformatf("cycle %0d", after_reset));
      if ((after_reset == 0 && reset_length >= 2) || after_reset == 1)
        expect_data_zero($sformatf("cycle %0d", after_reset));
      if (after_reset >= 2 && after_reset <= 9 && dut_be_credit !== 1'b1)
        window_miss($sformatf("be_credit %b in cycle %0d", dut_be_credit, after_reset));
      if (after_reset == 10 && !early_packet && dut_be_credit !== 1'b0)
        window_miss("a ninth credit in cycle 10, with no resolve packet sent since reset");
      if (after_reset >= 0 && after_reset <= 9 && be_resolve_valid) early_packet = 1'b1;
    end
  end

  // RUN CONTROL
  string  test_name = "random";
  int     seed = 1;
  longint cycle_limit = 20000;
  string  misses[$];

  // The scoreboard judges a cycle at its closing edge, so the third falling edge lets it judge the second.
  task automatic finish_run();
    repeat (3) @(negedge clk);
    $display("STATS cycles=%0d targets=%0d redirects=%0d restarts=%0d commits=%0d packets=%0d s3_overrides=%0d s4_overrides=%0d updates=%0d ignored=%0d",
             cyc, accepted_total, redirects_sent, restarts_sent, commits_sent, packets_sent,
             count_s3_override, count_s4_override, count_update, count_ignored);
    $display("COVER recovery_cancelled=%0d queue_max=%0d", count_recovery_cancelled, queue_max);
    $display("COVER hold_s2=%0d redirect_s4=%0d back_to_back=%0d redirect_commit=%0d/%0d/%0d/%0d redirect_override=%0d phases=%0d/%0d/%0d/%0d override_squash=%0d override_withdraw=%0d stack_program=%0d credits=%0d..%0d",
             cover_hold_s2, cover_redirect_s4, cover_back_to_back, cover_redirect_commit, count_redirect_commit,
             count_restart_commit, count_redirect_override_commit, count_override_suppressed,
             cover_phase[0], cover_phase[1], cover_phase[2], cover_phase[3], count_override_squash,
             count_override_withdraw, cover_stack_loss, credits_min, credits_max);
    $display("COVER resets=%0d live_in_cycle_a=%0d data_in_cycle_a+1=%0d forced_reads=%0d", resets_seen, resets_live,
             resets_data_late, reset_forced_reads);
    $display("COVER restart_kept=%0d restart_outside=%0d accept_override=%0d/%0d/%0d stale_squashed=%0d full_after_redirect=%0d",
             cover_restart_kept, cover_restart_outside, cover_accept_override, cover_resent, cover_resend_flushed,
             cover_stale_squashed, cover_full_after_redirect);
    if (mismatches > 0)
      misses.push_front($sformatf("%0d port mismatches, first in cycle %0d", mismatches, first_mismatch_cycle));
    if (misses.size() > 0) begin
      foreach (misses[i]) $display("MISS %s", misses[i]);
      $display("BENCH FAIL %s", misses[0]);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail_now(string reason);
    misses.push_back(reason);
    finish_run();
  endtask

  function automatic void miss(string reason);
    misses.push_back(reason);
  endfunction

  // Cycle trace between +trace_from and +trace_to
  longint trace_from = -1;
  longint trace_to = -1;
  always @(negedge clk) begin
    if (cyc >= trace_from && cyc <= trace_to)
      $display("TRACE %0d rst=%b v=%b rdy=%b idx=%0d start=%h next=%h src=%0d sq=%b/%0d cr=%b/%b red=%b/%h res=%b/%h enq=%0d commit=%0d q=%0d B=%b%b%b%b held=%0d credits=%0d pend=%b ov=%0d/%0d red=%0d wait=%b/%0d exec=%b commit_on=%b",
               cyc, rst_n, dut_ifu_valid, ifu_ready, dut_ifu_target[100:94], dut_ifu_target[46:0], dut_ifu_target[93:47],
               dut_ifu_target[126:125], dut_ifu_squash_valid, dut_ifu_squash_idx, dut_be_credit, model_be_credit,
               be_redirect_valid, be_redirect, be_resolve_valid, be_resolve, enq_now, commit_now, queue_count,
               train_decide_now, train_read_now, train_write_now, train_waiting_now, held.size(), credits, override_pending_now, count_s3_override, count_s4_override, count_redirect, wait_squash, wait_idx, exec_on, commit_on);
  end

  // Watchdog: cycle limit, port mismatches and progress
  longint last_progress = 0;
  always @(negedge clk) begin
    if (cyc > cycle_limit) fail_now($sformatf("watchdog at cycle %0d", cyc));
    if (mismatches >= 40) fail_now("too many port mismatches");
    if (expect_progress && cyc - last_progress > 1500)
      fail_now($sformatf("no fetch target accepted since cycle %0d", last_progress));
  end

  // FETCH AND BACKEND STATE
  program_model prog;
  addr_t        arch_pc;
  held_t        held[$];
  int           credits = 0;
  int           credits_min = 8;
  int           credits_max = 0;
  int           sent_since_reset = 0;
  int           credits_lost = 0;        // spent on packets that are dropped at arrival
  bit           wait_squash = 1'b0;
  index_t       wait_idx = '0;
  index_t       bpu_commit = '0;
  bit           expect_progress = 1'b0;

  int           accepted_total = 0;
  int           redirects_sent = 0;
  int           restarts_sent = 0;
  int           commits_sent = 0;
  int           packets_sent = 0;
  int           head_replays_committed = 0;
  int           far_commits = 0;

  // Knobs
  int           ready_mode = 0;           // 0 always, 1 random, 2 bursts
  int           ready_percent = 100;
  int           ready_on = 3;
  int           ready_off = 2;
  int           ready_force = -1;
  int           burst_count = 0;
  int           exec_min = 3;
  int           exec_max = 3;
  int           commit_min = 1;
  int           commit_max = 1;
  bit           exec_on = 1'b1;
  bit           commit_on = 1'b1;
  int           commit_skip_percent = 0;
  int           replay_percent = 0;
  int           replay_head_percent = 0;  // replays before the first branch of a block
  int           forced_type = JUMP;
  bit           idle_noise = 1'b1;
  int           reset_noise = 0;          // while rst_n is low: 0 idle, 1 random packets, 2 the packets below
  bit           noise_redirect_valid = 1'b0;
  logic [63:0]  noise_redirect = '0;
  bit           noise_resolve_valid = 1'b0;
  logic [95:0]  noise_resolve = '0;

  // Requests from the test sequences
  typedef enum int {PICK_OLDEST, PICK_YOUNGEST, PICK_MIDDLE, PICK_NOW, PICK_INDEX, PICK_SAME} pick_t;
  bit           req_valid = 1'b0;
  int           req_kind = 0;
  pick_t        req_pick = PICK_OLDEST;
  bit           req_custom = 1'b0;
  outcome_t     req_out = '0;
  addr_t        req_target = '0;
  index_t       req_index = '0;
  longint       req_sent_cycle = 0;
  index_t       req_sent_idx = '0;
  int           req_offset = -1;         // cycles after the anchor packet, -1 for none
  bit           req_drain = 1'b0;        // restart only once every credit is back
  int           req_restart_index = -1;  // restart index other than the backend's commit point
  int           req_at = -1;             // first cycle after reset in which the request may go out
  longint       anchor_cycle = -1;
  bit           pkt_anchor_q[$];
  logic [63:0]  last_redirect = '0;
  logic [95:0]  pkt_q[$];
  bit           pkt_free_q[$];           // sent without a credit

  // Latency
  bit           lat_on = 1'b0;
  bit           lat_offered = 1'b0;
  bit           lat_check = 1'b1;
  longint       lat_send = 0;
  addr_t        lat_target = '0;
  index_t       lat_idx = '0;
  int           lat_worst = 0;
  int           lat_count = 0;
  int           lat_offer_worst = 0;

  // Workload window log
  bit           log_on = 1'b0;
  longint       log_first = 0;
  bit           log_accept[$];
  bit           log_event[$];
  bit           log_update[$];
  bit           log_update_changed[$];
  bit           log_ready[$];
  int           last_s3 = 0, last_s4 = 0, last_redirect_count = 0, last_update = 0, last_ignored = 0;
  int           last_update_changed = 0;

  // Override penalty
  int           penalty_s3 = -1;
  int           penalty_s4 = -1;
  longint       first_offer [128];
  bit           ready_log [longint];
  index_t       prev_offer_idx = '0;
  bit           prev_offer_valid = 1'b0;
  bit           pen_on = 1'b0;
  int           pen_stage = 0;
  index_t       pen_idx = '0;
  longint       pen_first = 0;
  longint       pen_event = 0;
  longint       last_event_cycle = 0;
  longint       last_hold_cycle = 0;

  // Coverage of corner cases
  int           cover_hold_s2 = 0;
  int           cover_redirect_s4 = 0;
  int           cover_redirect_override = 0;
  int           cover_redirect_commit = 0;
  int           cover_back_to_back = 0;
  int           cover_phase [4];          // decide, read, write, waiting
  int           cover_stack_loss = 0;
  int           reset_forced_reads = 0;
  int           queue_max = 0;
  addr_t        stack_block = '0;
  addr_t        stack_wrong = '0;
  longint       last_red_cycle = -10;

  // Review cases
  int           cover_restart_kept = 0;
  int           cover_restart_outside = 0;
  int           cover_full_after_redirect = 0;
  int           cover_accept_override = 0;
  int           cover_resent = 0;
  int           cover_resend_flushed = 0;
  int           cover_stale_squashed = 0;
  int           last_restart_kept = 0, last_restart_outside = 0, last_full_after_redirect = 0;
  bit           accepted_last = 1'b0;
  index_t       accepted_last_idx = '0;
  bit           resend_on = 1'b0;
  index_t       resend_idx = '0;
  logic [126:0] resend_bits = '0;
  longint       resend_cycle = 0;
  bit           bound_reported = 1'b0;
  int           stale_reported = 0;
  bit           squash_seen = 1'b0;
  index_t       squash_seen_idx = '0;
  logic [6:0]   squash_commit = '0;      // model's commit pointer in the squash cycle
  bit           capture_armed = 1'b0;   // first squash and first acceptance after it
  bit           capture_on = 1'b0;
  bit           captured = 1'b0;
  logic [127:0] captured_target = '0;

  function automatic held_t decode_target(logic [127:0] t);
    held_t h = '0;
    h.start   = t[46:0];
    h.next    = t[93:47];
    h.idx     = t[100:94];
    h.end_pos = t[104:101];
    h.taken   = t[105];
    h.btype   = t[108:106];
    h.mask    = t[124:109];
    h.source  = t[126:125];
    return h;
  endfunction

  // Fields of a held target in the order of the model's entries
  function automatic logic [119:0] held_fields(held_t h);
    return {h.source, h.mask, h.btype, h.taken, h.end_pos, h.next, h.start};
  endfunction

  function automatic bit ready_value();
    if (ready_force >= 0) return ready_force[0];
    case (ready_mode)
      1: return $urandom_range(99) < ready_percent;
      2: begin
        burst_count++;
        if (burst_count >= ready_on + ready_off) burst_count = 0;
        return burst_count < ready_on;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic outcome_t forced_outcome(held_t h);
    outcome_t out = '0;
    addr_t    dest = prog.any_region();
    if (dest == h.next) dest = prog.entry;
    if (dest == h.next) dest = prog.entry + 47'd16;
    out.o = h.end_pos;
    out.t = 1'b1;
    out.y = 3'(forced_type);
    out.target = dest;
    out.next = dest;
    out.mispredicted = 1'b1;
    return out;
  endfunction

  function automatic void latency_start(addr_t target, index_t idx);
    lat_on = 1'b1;
    lat_offered = 1'b0;
    lat_send = cyc;
    lat_target = target;
    lat_idx = idx;
  endfunction

  function automatic void backend_reset();
    held.delete();
    credits = 0;
    credits_lost = 0;
    sent_since_reset = 0;
    wait_squash = 1'b0;
    bpu_commit = '0;
    lat_on = 1'b0;
    req_valid = 1'b0;
    req_at = -1;
    pkt_q.delete();
    pkt_free_q.delete();
    prev_offer_valid = 1'b0;
    pen_on = 1'b0;
    pkt_anchor_q.delete();
    anchor_cycle = -1;
    req_offset = -1;
    last_s3 = 0;
    last_s4 = 0;
    last_redirect_count = 0;
    last_update = 0;
    last_update_changed = 0;
    last_ignored = 0;
    last_restart_kept = 0;
    last_restart_outside = 0;
    last_full_after_redirect = 0;
    accepted_last = 1'b0;
    resend_on = 1'b0;
    capture_on = 1'b0;
    if (prog != null) prog.reset_arch();
  endfunction

  // Drops every held block younger than position i.
  function automatic void drop_after(int i);
    while (held.size() > i + 1) void'(held.pop_back());
  endfunction

  function automatic void send_redirect_for(int i, int kind, outcome_t out, ref logic [63:0] pkt);
    held_t h = held[i];
    h.forced = 1'b1;
    h.out = out;
    held[i] = h;
    drop_after(i);
    pkt = redirect_packet(kind, h.idx, out);
    wait_squash = 1'b1;
    wait_idx = h.idx + 7'd1;
    latency_start(out.next, h.idx + 7'd1);
    req_sent_idx = h.idx;
  endfunction

  // A block is live when no redirect already sent will flush it.
  function automatic bit live(held_t h);
    return !(wait_squash && index_t'(h.idx - wait_idx) < 7'd64);
  endfunction

  // Serves a redirect asked for by a test sequence.
  function automatic bit serve_request(ref logic [63:0] pkt, ref bit restart);
    int i = -1;
    if (req_offset >= 0 && (anchor_cycle < 0 || cyc < anchor_cycle + req_offset)) return 1'b0;
    if (req_at >= 0 && since_reset < req_at) return 1'b0;
    if (req_kind < RESTART && req_pick != PICK_INDEX && req_pick != PICK_SAME && override_pending_now) return 1'b0;
    if (req_kind >= RESTART) begin
      index_t e = (req_restart_index >= 0) ? index_t'(req_restart_index) : bpu_commit;
      if (req_drain && !(sent_since_reset == 0 || credits + credits_lost == 8)) return 1'b0;
      pkt = restart_packet(req_kind, e, req_target);
      held.delete();
      arch_pc = req_target;
      prog.reset_arch();
      wait_squash = 1'b1;
      wait_idx = bpu_commit;
      latency_start(req_target, bpu_commit);
      restart = 1'b1;
      restarts_sent++;
    end else if (req_pick == PICK_INDEX) begin
      outcome_t out = '0;
      out.t = 1'b1;
      out.y = 3'(JUMP);
      out.next = req_target;
      pkt = redirect_packet(req_kind, req_index, out);
    end else if (req_pick == PICK_SAME) begin
      for (int j = 0; j < held.size(); j++)
        if (held[j].idx == req_sent_idx && held[j].forced) i = j;
      if (i < 0) return 1'b0;
      send_redirect_for(i, req_kind, held[i].out, pkt);
    end else begin
      case (req_pick)
        PICK_OLDEST: begin
          for (int j = 0; j < held.size(); j++)
            if (i < 0 && !held[j].executed && !held[j].forced && live(held[j])) i = j;
        end
        PICK_YOUNGEST: begin
          for (int j = 0; j < held.size(); j++)
            if (!held[j].executed && !held[j].forced && live(held[j])) i = j;
          if (i >= 0 && i != held.size() - 1) i = -1;
        end
        PICK_MIDDLE: begin
          int first = -1;
          int last = -1;
          for (int j = 0; j < held.size(); j++)
            if (!held[j].executed && !held[j].forced && live(held[j])) begin
              if (first < 0) first = j;
              last = j;
            end
          if (first >= 0) i = (first + last) / 2;
        end
        default: begin
          if (held.size() > 0 && held[held.size()-1].accept_cycle == cyc && live(held[held.size()-1]))
            i = held.size() - 1;
        end
      endcase
      if (i < 0) return 1'b0;
      send_redirect_for(i, req_kind, req_custom ? req_out : forced_outcome(held[i]), pkt);
    end
    req_valid = 1'b0;
    req_offset = -1;
    req_drain = 1'b0;
    req_restart_index = -1;
    req_at = -1;
    req_sent_cycle = cyc;
    return 1'b1;
  endfunction

  // Positions of a block before its first branch and before its predicted end
  function automatic int branch_free_head(held_t h);
    int limit = (h.end_pos < 4'd15) ? int'(h.end_pos) : 15;
    for (int r = 0; r < limit; r++)
      if (prog.sites.exists(h.start + 47'(r))) return r;
    return limit;
  endfunction

  // Executes the oldest block that is due, and redirects on a misprediction.
  function automatic bit execute_one(ref logic [63:0] pkt);
    int       i = -1;
    int       head = 0;
    held_t    h;
    outcome_t out;
    for (int j = 0; j < held.size(); j++)
      if (i < 0 && !held[j].executed) i = j;
    if (i < 0) return 1'b0;
    h = held[i];
    if (cyc < h.accept_cycle + h.delay) return 1'b0;
    if (h.start != arch_pc) begin
      miss($sformatf("cycle %0d: block %0d starts at %h, the program is at %h", cyc, h.idx, h.start, arch_pc));
      arch_pc = h.start;
    end
    if (!h.forced && replay_head_percent > 0) head = branch_free_head(h);
    if (h.forced) begin
      out = h.out;
      prog.apply_forced(h.start, out);
    end else if (head > 0 && $urandom_range(99) < replay_head_percent) begin
      // The program does not run a block replayed before its first branch, so the block that
      // follows the replay runs its branches once.
      out = fall_through(h.start);
      out.o = 4'($urandom_range(head - 1));
      out.next = h.start + 47'(out.o) + 47'd1;
      h.head_replay = 1'b1;
    end else begin
      out = prog.resolve(h.start, int'(h.end_pos), h.taken, h.next);
    end
    h.out = out;
    h.executed = 1'b1;
    h.exec_cycle = cyc;
    h.delay = $urandom_range(commit_min, commit_max);
    held[i] = h;
    arch_pc = out.next;
    if (h.forced) return 1'b0;
    if (h.head_replay) begin
      send_redirect_for(i, REPLAY, out, pkt);
      return 1'b1;
    end
    if (out.mispredicted) begin
      send_redirect_for(i, MISPREDICT, out, pkt);
      return 1'b1;
    end
    if (replay_percent > 0 && $urandom_range(99) < replay_percent) begin
      send_redirect_for(i, REPLAY, out, pkt);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit commit_one(ref logic [95:0] pkt);
    held_t h;
    if (held.size() == 0 || !held[0].executed) return 1'b0;
    if (cyc < held[0].exec_cycle + held[0].delay) return 1'b0;
    if (commit_skip_percent > 0 && held.size() > 1 && held[1].executed && cyc >= held[1].exec_cycle + held[1].delay
        && $urandom_range(99) < commit_skip_percent)
      void'(held.pop_front());
    h = held.pop_front();
    pkt = commit_packet(h.idx, h.out);
    bpu_commit = h.idx + 7'd1;
    commits_sent++;
    if (h.head_replay) head_replays_committed++;
    if (far_after_conditional(h)) far_commits++;
    return 1'b1;
  endfunction

  // A direct jump or call taken at o into another 64 KB region, after a conditional that was not
  // taken, which s3 predicted from a BTB way holding its type and target bits 15:1
  function automatic bit far_after_conditional(held_t h);
    outcome_t    out = h.out;
    addr_t       at = h.start + 47'(out.o);
    logic [15:0] up_to_o = (16'd2 << out.o) - 16'd1;
    return out.t && (out.y == 3'(JUMP) || out.y == 3'(CALL)) && (out.m & up_to_o) != '0 && out.k == '0 &&
           out.target[46:15] != at[46:15] && h.taken && h.end_pos == out.o && h.btype == out.y &&
           h.next[14:0] == out.target[14:0] && h.next != out.target;
  endfunction

  // Every accepted copy that has not been squashed matches its entry, so a stale copy is
  // always squashed in the cycle after the override that made it stale.
  function automatic void check_accepted();
    if (held.size() > 64 && !bound_reported) begin
      bound_reported = 1'b1;
      miss($sformatf("cycle %0d: %0d targets accepted and not committed", cyc, held.size()));
    end
    foreach (held[i]) begin
      if (held_fields(held[i]) !== entry_now[held[i].idx[5:0]]) begin
        stale_reported++;
        if (stale_reported <= 4)
          miss($sformatf("cycle %0d: accepted copy of entry %0d differs from the entry and was not squashed", cyc, held[i].idx));
      end
      if (!wait_squash && i > 0 && index_t'(held[i].idx - held[i-1].idx) != 7'd1) begin
        stale_reported++;
        if (stale_reported <= 4)
          miss($sformatf("cycle %0d: accepted entries %0d and %0d out of order", cyc, held[i-1].idx, held[i].idx));
      end
    end
  endfunction

  // ONE CYCLE OF FETCH AND BACKEND
  task automatic engine();
    bit           valid = dut_ifu_valid;
    logic [127:0] tgt = dut_ifu_target;
    bit           ready;
    bit           red_sent = 1'b0;
    bit           restart = 1'b0;
    bit           res_sent = 1'b0;
    logic [63:0]  red_pkt = {$urandom, $urandom};
    logic [95:0]  res_pkt = {$urandom, $urandom, $urandom};
    if (!idle_noise) begin
      red_pkt = '0;
      res_pkt = '0;
    end
    if (pkt_anchor_q.size() < pkt_q.size()) pkt_anchor_q.push_back(1'b0);

    // Squash
    if (dut_ifu_squash_valid) begin
      index_t sq = dut_ifu_squash_idx;
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (index_t'(held[i].idx - sq) < 7'd64) begin
          if (held[i].executed) miss($sformatf("cycle %0d: squash %0d of executed block %0d", cyc, sq, held[i].idx));
          if (held_fields(held[i]) !== entry_now[held[i].idx[5:0]]) cover_stale_squashed++;
          held.delete(i);
        end
      end
      if (resend_on && cyc > resend_cycle && index_t'(resend_idx - sq) < 7'd64) begin
        resend_on = 1'b0;
        cover_resend_flushed++;
      end
      if (capture_armed && !squash_seen) begin
        squash_seen = 1'b1;
        squash_seen_idx = sq;
        squash_commit = commit_now;
        capture_on = 1'b1;
      end
      // A squash at or before the redirected block means an override got there
      // first, so the redirect will be ignored and no squash of its own follows.
      if (wait_squash && index_t'(wait_idx - sq) < 7'd64) wait_squash = 1'b0;
    end

    check_accepted();

    // Offers and acceptance
    ready = ready_value();
    ready_log[cyc] = ready;
    accepted_last = 1'b0;
    if (valid) begin
      held_t h = decode_target(tgt);
      if (resend_on && h.idx == resend_idx) begin
        if (tgt[126:0] === resend_bits) cover_resent++;
        else miss($sformatf("cycle %0d: entry %0d sent again after its override without the corrected target", cyc, h.idx));
        resend_on = 1'b0;
      end
      if (!prev_offer_valid || prev_offer_idx != h.idx) first_offer[h.idx] = cyc;
      if (lat_on && !wait_squash && !lat_offered && h.idx == lat_idx) begin
        int l = int'(cyc + 1 - lat_send);
        lat_offered = 1'b1;
        if (l > lat_offer_worst) lat_offer_worst = l;
        if (lat_check && l > 5)
          miss($sformatf("cycle %0d: first target after the redirect of cycle %0d offered after %0d cycles", cyc, lat_send, l));
        if (h.start != lat_target)
          miss($sformatf("cycle %0d: first target after a redirect starts at %h, not %h", cyc, h.start, lat_target));
      end
      if (stack_block != '0 && h.start == stack_block && h.next == stack_wrong && h.source == 2'd3) cover_stack_loss++;
      if (pen_on && h.idx == pen_idx + 7'd1 && cyc > pen_event) begin
        bit clean = last_event_cycle <= pen_event && last_hold_cycle < pen_event - 1;
        for (longint c = pen_first - 8; c <= cyc; c++)
          if (!ready_log.exists(c) || !ready_log[c]) clean = 1'b0;
        if (clean) note_penalty(int'(cyc - pen_first - 1));
        pen_on = 1'b0;
      end
      if (ready) begin
        h.accept_cycle = cyc;
        h.delay = $urandom_range(exec_min, exec_max);
        held.push_back(h);
        accepted_total++;
        last_progress = cyc;
        accepted_last = 1'b1;
        accepted_last_idx = h.idx;
        if (capture_on) begin
          capture_on = 1'b0;
          captured = 1'b1;
          captured_target = tgt;
        end
        if (lat_on && lat_offered && !wait_squash && h.idx == lat_idx) begin
          int l = int'(cyc + 1 - lat_send);
          if (l > lat_worst) lat_worst = l;
          lat_count++;
          lat_on = 1'b0;
        end
      end
    end
    prev_offer_valid = valid;
    prev_offer_idx = tgt[100:94];

    // Redirects
    if (req_valid) red_sent = serve_request(red_pkt, restart);
    if (!red_sent && !wait_squash && exec_on) red_sent = execute_one(red_pkt);
    if (red_sent) begin
      redirects_sent++;
      if (cyc == last_red_cycle + 1) cover_back_to_back++;
      last_red_cycle = cyc;
      last_redirect = red_pkt;
    end

    // Resolve packets
    if (!(req_valid && req_kind >= RESTART && req_drain)) begin
      if (pkt_q.size() > 0 && (credits > 0 || pkt_free_q[0])) begin
        res_pkt = pkt_q.pop_front();
        void'(pkt_free_q.pop_front());
        if (pkt_anchor_q.pop_front()) anchor_cycle = cyc;
        res_sent = 1'b1;
      end else if (commit_on && credits > 0) begin
        res_sent = commit_one(res_pkt);
      end
    end
    if (res_sent) begin
      credits--;
      sent_since_reset++;
      packets_sent++;
      if (red_sent) cover_redirect_commit++;
    end
    if (dut_be_credit) credits++;
    if (credits + credits_lost > 8) miss($sformatf("cycle %0d: backend holds %0d credits", cyc, credits));
    if (credits < credits_min) credits_min = credits;
    if (credits > credits_max) credits_max = credits;

    ifu_ready = ready;
    be_redirect_valid = red_sent;
    be_redirect = red_pkt;
    be_resolve_valid = res_sent;
    be_resolve = res_pkt;
  endtask

  function automatic void note_penalty(int p);
    if (pen_stage == 3 && p > penalty_s3) penalty_s3 = p;
    if (pen_stage == 4 && p > penalty_s4) penalty_s4 = p;
  endfunction

  // Observation of the model once per cycle, for coverage and the workload window
  task automatic observe();
    bit ev = (count_s3_override != last_s3) || (count_s4_override != last_s4) ||
             (count_redirect != last_redirect_count) || (count_ignored != last_ignored);
    bit up = count_update != last_update;
    bit up_changed = count_update_changed != last_update_changed;
    if (train_read_now && stage_valid_now[0]) cover_hold_s2++;

    // Valid entries
    if (index_t'(enq_now - commit_now) > 7'd64 && !bound_reported) begin
      bound_reported = 1'b1;
      miss($sformatf("cycle %0d: %0d valid entries", cyc, index_t'(enq_now - commit_now)));
    end
    cover_restart_kept += count_restart_kept - last_restart_kept;
    cover_restart_outside += count_restart_outside - last_restart_outside;
    cover_full_after_redirect += count_full_after_redirect - last_full_after_redirect;
    last_restart_kept = count_restart_kept;
    last_restart_outside = count_restart_outside;
    last_full_after_redirect = count_full_after_redirect;

    // s3 override of the entry accepted at the same edge: squash now, corrected copy next
    if (resend_on && (count_s3_override != last_s3 || count_s4_override != last_s4) && override_idx_last == resend_idx)
      resend_bits = override_bits_last;
    if (count_s3_override == last_s3 + 1 && count_s4_override == last_s4 && override_stage_last == 3 &&
        accepted_last && accepted_last_idx == override_idx_last) begin
      cover_accept_override++;
      if (!(dut_ifu_squash_valid && dut_ifu_squash_idx == override_idx_last))
        miss($sformatf("cycle %0d: entry %0d accepted as s3 overrode it, and no squash of it followed", cyc, override_idx_last));
      if (resend_on)
        miss($sformatf("cycle %0d: entry %0d was not sent again after its override", cyc, resend_idx));
      resend_on = 1'b1;
      resend_idx = override_idx_last;
      resend_bits = override_bits_last;
      resend_cycle = cyc;
    end
    if (train_read_now || train_write_now) last_hold_cycle = cyc;
    if (queue_count > queue_max) queue_max = queue_count;

    // The redirect sent in the last cycle is in the east register now
    if (be_redirect_valid && be_redirect[63:62] < 2) begin
      index_t e = be_redirect[53:47];
      if (stage_valid_now[2] && stage_idx_now[2] == e) cover_redirect_s4++;
      if (train_decide_now) cover_phase[0]++;
      if (train_read_now) cover_phase[1]++;
      if (train_write_now) cover_phase[2]++;
      if (train_waiting_now && !train_read_now) cover_phase[3]++;
    end
    if (count_s3_override != last_s3 || count_s4_override != last_s4) begin
      // Override at the end of the previous cycle; clean cases give the penalty
      bit clean = 1'b1;
      longint x_first = first_offer[override_idx_last];
      for (longint c = x_first - 8; c < cyc; c++)
        if (!ready_log.exists(c) || !ready_log[c]) clean = 1'b0;
      if (cyc - last_event_cycle < 12) clean = 1'b0;
      if (count_redirect != last_redirect_count) clean = 1'b0;
      if (clean && (count_s3_override - last_s3) + (count_s4_override - last_s4) == 1) begin
        pen_on = 1'b1;
        pen_stage = override_stage_last;
        pen_idx = override_idx_last;
        pen_first = x_first;
        pen_event = cyc;
      end else begin
        pen_on = 1'b0;
      end
    end
    if (ev) last_event_cycle = cyc;
    if (log_on) begin
      log_event.push_back(ev);
      log_update.push_back(up);
      log_update_changed.push_back(up_changed);
    end
    last_s3 = count_s3_override;
    last_s4 = count_s4_override;
    last_redirect_count = count_redirect;
    last_update = count_update;
    last_update_changed = count_update_changed;
    last_ignored = count_ignored;
  endtask

  // Packets while rst_n is low, which the design must drop
  function automatic void drive_reset_noise();
    case (reset_noise)
      1: begin
        ifu_ready = 1'($urandom);
        be_redirect_valid = 1'($urandom);
        be_redirect = {$urandom, $urandom};
        be_resolve_valid = 1'($urandom);
        be_resolve = {$urandom, $urandom, $urandom};
      end
      2: begin
        be_redirect_valid = noise_redirect_valid;
        be_redirect = noise_redirect;
        be_resolve_valid = noise_resolve_valid;
        be_resolve = noise_resolve;
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
      backend_reset();
      ifu_ready = 1'b0;
      be_redirect_valid = 1'b0;
      be_resolve_valid = 1'b0;
      be_redirect = '0;
      be_resolve = '0;
      drive_reset_noise();
    end else begin
      rst_n = 1'b1;
      observe();
      engine();
      if (log_on) begin
        log_accept.push_back(dut_ifu_valid && ifu_ready);
        log_ready.push_back(ifu_ready);
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_dut(int n);
    @(posedge clk);
    reset_cycles = n;
    wait (reset_cycles == 0);
    @(posedge clk);
  endtask

  task automatic reset_for(int length, int noise);
    @(posedge clk);
    reset_noise = noise;
    reset_cycles = length;
    wait (reset_cycles == 0);
    reset_noise = 0;

    // A one-cycle reset ends before any edge has seen rst_n low
    wait (after_reset == -1);
  endtask

  // The first restart goes out in cycle first, the last in cycle last, and ifu_ready is high.
  // Squashes of index 0 follow two cycles after each, and the first target four after the last.
  task automatic check_fetch_start(string what, int first, int last, addr_t target, int count);
    int offer = last + 4;
    wait (!req_valid);
    wait (after_reset >= offer + count);
    for (int c = 1; c < offer; c++) begin
      bit squash = c == first + 2 || c == last + 2;
      if (record_valid[c]) miss($sformatf("%s: ifu_valid in cycle %0d", what, c));
      if (record_squash[c] != squash || (squash && record_squash_idx[c] != 7'd0))
        miss($sformatf("%s: ifu_squash %b/%0d in cycle %0d", what, record_squash[c], record_squash_idx[c], c));
    end
    for (int j = 0; j < count; j++) begin
      logic [127:0] t = record_target[offer + j];
      addr_t        start = target + 47'(16 * j);
      if (!record_valid[offer + j] || t[100:94] != 7'(j) || t[46:0] != start)
        miss($sformatf("%s: cycle %0d offers %b entry %0d at %h, not entry %0d at %h", what, offer + j,
                       record_valid[offer + j], t[100:94], t[46:0], j, start));
      else if (t[127:105] != '0 || t[104:101] != 4'd15 || t[93:47] != start + 47'd16)
        miss($sformatf("%s: entry %0d after reset is not a fall-through block from empty tables (%h)", what, j,
                       t[127:94]));
    end
  endtask

  // Credits from cycle 2 and the error flag tell whether a resolve packet was taken.
  task automatic check_quiet(string what, int last_cycle, bit error, int credits_expected, bit fetching);
    int live = 0;
    wait (after_reset >= last_cycle);
    for (int c = 1; c <= last_cycle; c++) begin
      if (record_credit[c] != (c >= 2 && c < 2 + credits_expected)) begin
        miss($sformatf("%s: be_credit %b in cycle %0d, %0d credits expected from cycle 2", what, record_credit[c], c,
                       credits_expected));
        break;
      end
    end
    if (!fetching) begin
      for (int c = 1; c <= last_cycle; c++) if (record_valid[c] || record_squash[c]) live++;
      if (live > 0) miss($sformatf("%s: %0d cycles with ifu_valid or ifu_squash_valid and no restart", what, live));
    end
    if (record_target[last_cycle][127] != error) miss($sformatf("%s: error flag %b in cycle %0d", what, !error, last_cycle));
  endtask

  // Restarts at a with ifu_ready low and reads the uBTB's answer from the first target.
  task automatic ubtb_probe(addr_t a, bit hit, string when);
    logic [127:0] t;
    ready_force = 0;
    ask_restart(RESTART, a, -1, -1, 1'b1);
    wait (!req_valid);
    cycles(10);
    t = dut_ifu_target;
    if (!dut_ifu_valid || t[46:0] != a || t[100:94] != bpu_commit)
      miss($sformatf("uBTB %s: no target at %h after the restart", when, a));
    else if ((t[126:125] == 2'd1 && t[105] && t[93:47] == a + 47'd16) != hit)
      miss($sformatf("uBTB %s: block %h %0s (source %0d, next %h)", when, a, hit ? "missed" : "hit", t[126:125],
                     t[93:47]));
  endtask

  task automatic redirect(int kind, pick_t pick = PICK_OLDEST, addr_t target = '0);
    @(posedge clk);
    req_kind = kind;
    req_pick = pick;
    req_target = target;
    req_custom = 1'b0;
    req_valid = 1'b1;
    wait (!req_valid);
  endtask

  // Waits for the squash of the last redirect.
  task automatic settle();
    @(posedge clk);
    while (wait_squash) @(posedge clk);
  endtask

  task automatic start_program(program_model p, int kind = RESTART);
    prog = p;
    redirect(kind, PICK_OLDEST, p.entry);
    expect_progress = 1'b1;
  endtask

  task automatic send_packet(logic [95:0] pkt, bit free = 1'b0);
    @(posedge clk);
    pkt_q.push_back(pkt);
    pkt_free_q.push_back(free);
  endtask

  task automatic wait_handled();
    @(posedge clk);
    while (pkt_q.size() > 0 || credits + credits_lost != 8) @(posedge clk);
  endtask

  function automatic logic [95:0] random_config();
    logic [6:0] len [7];
    logic [9:0] en = 10'h3ff;
    logic [8:0] inv = '0;
    for (int i = 0; i < 7; i++) len[i] = 7'($urandom_range(127));
    if ($urandom_range(99) < 30) en = 10'($urandom);
    if ($urandom_range(99) < 20) inv = 9'($urandom);
    return config_packet(len[0], len[1], len[2], len[3], len[4], len[5], len[6], en, inv, 26'($urandom));
  endfunction

  // TESTS
  task automatic test_workload();
    program_model p = workload_program(47'h0000_0040_0000, 40);
    int     best_start = -1, best_len = 0, best_targets = 0, best_updates = 0, best_changed = 0;
    int     trim_head = 8, trim_tail = 24;
    int     n;
    cycle_limit = 7000;
    exec_min = 4;
    exec_max = 4;
    commit_min = 1;
    commit_max = 2;
    idle_noise = 1'b1;
    reset_dut(4);
    start_program(p);
    cycles(700);
    log_on = 1'b1;
    log_first = cyc;
    cycles(5000);
    log_on = 1'b0;

    // Longest quiet stretch with updates in it
    n = log_event.size();
    for (int i = 0; i < n; ) begin
      int j = i;
      while (j < n && !log_event[j]) j++;
      begin
        int s = i + trim_head;
        int e = j - trim_tail;
        if (e - s > 0) begin
          int t = 0, u = 0, c = 0;
          bit all_ready = 1'b1;
          for (int k = s; k < e && k < log_accept.size(); k++) begin
            t += log_accept[k];
            u += log_update[k];
            c += log_update_changed[k];
            all_ready &= log_ready[k];
          end
          if (all_ready && u > 0 && e - s > best_len) begin
            best_start = s;
            best_len = e - s;
            best_targets = t;
            best_updates = u;
            best_changed = c;
          end
        end
      end
      i = j + 1;
    end
    if (best_start < 0) begin
      miss("no quiet window with table updates");
    end else begin
      $display("window from cycle %0d, %0d cycles", log_first + best_start, best_len);
      $display("FIGURE cycles %0d", best_len);
      $display("FIGURE targets %0d", best_targets);
      $display("FIGURE updates %0d", best_updates);
      $display("FIGURE updates_changed %0d", best_changed);
    end
    if (cover_hold_s2 == 0) miss("no table update with a block in s2");
  endtask

  task automatic latency_trial(int kind, int offset);
    int          e1 = -1;
    logic [95:0] pkt;
    // Drain training, then make one block need an update
    commit_on = 1'b1;
    exec_on = 1'b1;
    cycles(40);
    commit_on = 1'b0;
    wait_handled();
    settle();
    redirect(MISPREDICT, PICK_OLDEST);
    e1 = req_sent_idx;
    settle();
    while (1) begin
      bit done = 1'b0;
      foreach (held[i]) if (held[i].idx == 7'(e1) && held[i].executed) done = 1'b1;
      if (done) break;
      @(posedge clk);
    end
    exec_on = 1'b0;
    cycles(4);

    // Commit it alone, with the redirect a given number of cycles after it
    @(posedge clk);
    while (held.size() > 0 && held[0].idx != 7'(e1)) void'(held.pop_front());
    pkt = commit_packet(held[0].idx, held[0].out);
    bpu_commit = held[0].idx + 7'd1;
    void'(held.pop_front());
    anchor_cycle = -1;
    pkt_q.push_back(pkt);
    pkt_free_q.push_back(1'b0);
    pkt_anchor_q.push_back(1'b1);
    commits_sent++;
    // A restart at offset 0 waits for the commit to be handled; later ones pass it in the queue
    if (kind >= RESTART && offset == 0) wait_handled();
    req_kind = kind;
    req_pick = PICK_OLDEST;
    req_target = prog.any_region();
    req_custom = 1'b0;
    req_offset = (kind < RESTART) ? offset : offset - 1;
    req_valid = 1'b1;
    wait (!req_valid);
    settle();
    cycles(8);
  endtask

  task automatic test_latency();
    program_model p;
    cycle_limit = 9000;
    exec_min = 3;
    exec_max = 3;
    reset_dut(3);

    // Restart in the first cycle after reset
    p = random_program(47'h0000_1234_0000, 5, 10, 0, 0);
    prog = p;
    req_kind = RESTART;
    req_target = p.entry;
    req_valid = 1'b1;
    expect_progress = 1'b1;
    wait (!req_valid);
    if (since_reset != 0) miss($sformatf("first restart sent in cycle %0d after reset", since_reset));
    settle();
    cycles(400);

    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 8; offset++)
        latency_trial(kind, offset);
    for (int kind = 2; kind < 4; kind++)
      for (int offset = 0; offset < 4; offset++)
        latency_trial(kind, offset);
    commit_on = 1'b1;
    exec_on = 1'b1;
    cycles(100);

    $display("redirect latency: %0d measured, worst capture %0d, worst offer %0d", lat_count, lat_worst, lat_offer_worst);
    $display("FIGURE redirect_latency %0d", lat_worst);
    if (lat_worst > 5) miss($sformatf("redirect latency %0d cycles", lat_worst));
    if (lat_count < 20) miss("too few redirect latencies measured");
    if (cover_phase[0] == 0 || cover_phase[1] == 0 || cover_phase[2] == 0)
      miss($sformatf("redirects did not meet every training phase: decide %0d read %0d write %0d",
                     cover_phase[0], cover_phase[1], cover_phase[2]));
  endtask

  task automatic test_overrides();
    program_model p = random_program(47'h0000_0777_0000, 4, 9, 0, 0, 0, 20, 1'b1);
    cycle_limit = 9000;
    exec_min = 3;
    exec_max = 6;
    commit_min = 1;
    commit_max = 4;
    reset_dut(2);
    start_program(p);
    cycles(1200);

    // Streaming, uBTB invalidated now and then: penalties
    for (int i = 0; i < 6; i++) begin
      send_packet(default_config(9'h001));
      cycles(150);
    end

    // Ready toggling around overrides
    ready_mode = 1;
    ready_percent = 50;
    for (int i = 0; i < 4; i++) begin
      send_packet(default_config(9'h001));
      cycles(120);
    end
    ready_mode = 2;
    ready_on = 1;
    ready_off = 1;
    for (int i = 0; i < 3; i++) begin
      send_packet(default_config(9'h001));
      cycles(100);
    end
    ready_on = 2;
    ready_off = 3;
    for (int i = 0; i < 3; i++) begin
      send_packet(default_config(9'h001));
      cycles(100);
    end
    ready_mode = 0;

    // Redirect naming the block being accepted, which is in s4 when the redirect acts
    for (int i = 0; i < 12; i++) begin
      cycles($urandom_range(10, 30));
      redirect($urandom_range(1), PICK_NOW);
      settle();
    end

    // Back-to-back redirects: a young block, then an older one or the same one
    exec_min = 6;
    exec_max = 10;
    for (int i = 0; i < 10; i++) begin
      cycles($urandom_range(15, 40));
      redirect(MISPREDICT, PICK_YOUNGEST);
      if (i % 2 == 0) redirect(REPLAY, PICK_SAME);
      else redirect($urandom_range(1), PICK_OLDEST);
      settle();
    end

    // A restart right after a misprediction cancels its return-stack recovery
    for (int i = 0; i < 6; i++) begin
      commit_on = 1'b0;
      wait_handled();
      forced_type = (i % 2) ? RET : CALL;
      redirect(MISPREDICT, PICK_YOUNGEST);
      redirect(i % 3 == 0 ? FLUSH : RESTART, PICK_OLDEST, p.any_region());
      forced_type = JUMP;
      settle();
      commit_on = 1'b1;
      cycles($urandom_range(30, 60));
    end

    // Redirects while s3 overrides nearly every block
    exec_min = 3;
    exec_max = 5;
    for (int i = 0; i < 10; i++) begin
      send_packet(default_config(9'h001));
      cycles($urandom_range(3, 8));
      redirect($urandom_range(1), PICK_OLDEST);
      settle();
      cycles(20);
    end
    cycles(300);

    $display("override penalties: s3 %0d, s4 %0d", penalty_s3, penalty_s4);
    if (penalty_s3 >= 0) $display("FIGURE override_penalty_s3 %0d", penalty_s3);
    if (penalty_s4 >= 0) $display("FIGURE override_penalty_s4 %0d", penalty_s4);
    if (penalty_s3 != 2) miss($sformatf("s3 override penalty %0d, not 2", penalty_s3));
    if (penalty_s4 != 3) miss($sformatf("s4 override penalty %0d, not 3", penalty_s4));
    if (count_override_squash == 0) miss("no override of an accepted entry");
    if (count_override_withdraw == 0) miss("no override of the entry being loaded");
    if (cover_redirect_s4 == 0) miss("no redirect named a block in s4");
    if (cover_back_to_back == 0) miss("no back-to-back redirects");
    if (cover_redirect_commit == 0) miss("no redirect and commit in one cycle");
    if (count_override_suppressed == 0) miss("no redirect in a cycle with an override");
    if (count_recovery_cancelled == 0) miss("no restart over a return-stack recovery");
  endtask

  task automatic fill_queue();
    exec_on = 1'b0;
    commit_on = 1'b0;
    ready_mode = 0;
    @(posedge clk);
    while (index_t'(enq_now - commit_now) != 7'd63 || held.size() == 0 || wait_squash) @(posedge clk);
    cycles(20);
    if (index_t'(enq_now - commit_now) != 7'd63) miss("the queue did not stay full");
  endtask

  task automatic test_queue();
    program_model p = random_program(47'h0000_0abc_0000, 6, 12, 0, 0);
    int ignored_before;
    cycle_limit = 9000;
    exec_min = 3;
    exec_max = 5;
    reset_dut(2);
    start_program(p);
    cycles(900);

    // Full queue, redirect naming the youngest entry: the first new block takes the 64th slot
    fill_queue();
    redirect(MISPREDICT, PICK_YOUNGEST);
    settle();
    cycles(30);
    if (index_t'(enq_now - commit_now) != 7'd64) miss("first block after the redirect of the youngest entry did not take the 64th slot");
    exec_on = 1'b1;
    commit_on = 1'b1;
    cycles(200);

    // Full queue, redirect naming the oldest entry and one in the middle
    fill_queue();
    redirect(REPLAY, PICK_OLDEST);
    settle();
    exec_on = 1'b1;
    commit_on = 1'b1;
    cycles(150);
    fill_queue();
    redirect(MISPREDICT, PICK_MIDDLE);
    settle();
    exec_on = 1'b1;
    commit_on = 1'b1;
    cycles(200);

    // Full queue across the wrap of the index
    while (!(commit_now >= 7'd96 && commit_now < 7'd112)) @(posedge clk);
    fill_queue();
    if (!(enq_now < commit_now)) miss("queue window does not cross the wrap");

    // Accesses outside the queue, each ignored and flagged
    ignored_before = count_ignored;
    req_index = enq_now;
    redirect(MISPREDICT, PICK_INDEX, p.entry);
    cycles(3);
    req_index = commit_now - 7'd1;
    redirect(REPLAY, PICK_INDEX, p.entry);
    cycles(3);
    req_index = commit_now + 7'd64;
    redirect(MISPREDICT, PICK_INDEX, p.entry);
    cycles(3);
    send_packet(commit_packet(enq_now + 7'd3, '0));
    send_packet(commit_packet(commit_now - 7'd2, '0));
    cycles(10);
    if (count_ignored - ignored_before != 3) miss("redirects outside the queue were not all ignored");
    exec_on = 1'b1;
    commit_on = 1'b1;
    cycles(300);

    // Restart in the cycle of a commit decision: the flush point follows the commit
    commit_on = 1'b0;
    wait_handled();
    settle();
    @(posedge clk);
    while (held.size() == 0 || !held[0].executed) @(posedge clk);
    exec_on = 1'b0;
    anchor_cycle = -1;
    pkt_q.push_back(commit_packet(held[0].idx, held[0].out));
    pkt_free_q.push_back(1'b0);
    pkt_anchor_q.push_back(1'b1);
    bpu_commit = held[0].idx + 7'd1;
    void'(held.pop_front());
    commits_sent++;
    req_kind = FLUSH;
    req_target = p.entry;
    req_offset = 2;
    req_valid = 1'b1;
    wait (!req_valid);
    settle();
    if (count_restart_commit == 0) miss("no restart in the cycle of a commit decision");
    exec_on = 1'b1;
    commit_on = 1'b1;
    cycles(100);

    // A full resolve queue, with a pop at the edge of a dropped arrival
    commit_on = 1'b0;
    wait_handled();
    queue_max = 0;
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          req_index = commit_now + 7'd100;
          redirect(REPLAY, PICK_INDEX, p.entry);
        end
      end
      begin
        cycles(1);
        @(posedge clk);
        for (int i = 0; i < 20; i++) begin
          pkt_q.push_back(default_config());
          pkt_free_q.push_back(1'b1);
        end
      end
    join
    cycles(60);
    if (queue_max != 8) miss("resolve queue never full");
    if (credits_max != 8) miss("credits never reached eight");
    commit_on = 1'b1;
    cycles(200);
  endtask

  task automatic test_credits();
    program_model p = random_program(47'h0000_0def_0000, 7, 12, 10, 5);
    program_model stack_program = new();
    addr_t x = 47'h0000_0555_0000;
    cycle_limit = 12000;
    exec_min = 3;
    exec_max = 8;
    commit_min = 1;
    commit_max = 6;
    reset_dut(2);
    start_program(p);
    cycles(800);

    // Eight packets back to back while replays hold the meta read port, then none
    commit_on = 1'b0;
    wait_handled();
    exec_on = 1'b0;
    cycles(10);
    credits_min = 8;
    redirect(REPLAY, PICK_OLDEST);
    @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      pkt_q.push_back(default_config());
      pkt_free_q.push_back(1'b0);
    end
    for (int i = 0; i < 10; i++) redirect(REPLAY, PICK_SAME);
    settle();
    wait_handled();
    cycles(40);
    exec_on = 1'b1;
    commit_on = 1'b1;
    if (credits_min != 0) miss("credits never reached zero");

    // Configuration changes with blocks in flight
    for (int i = 0; i < 12; i++) begin
      send_packet(random_config());
      cycles($urandom_range(60, 200));
    end
    send_packet(default_config(9'h1ff));
    cycles(400);

    // History lengths changed while older blocks wait for training
    for (int i = 0; i < 6; i++) begin
      commit_on = 1'b0;
      cycles(20);
      send_packet(config_packet(7'($urandom_range(1, 70)), 7'($urandom_range(1, 70)), 7'($urandom_range(1, 70)),
                                7'($urandom_range(1, 127)), 7'($urandom_range(1, 70)), 7'($urandom_range(1, 70)),
                                7'($urandom_range(1, 127)), 10'h3ff, 9'h000));
      commit_on = 1'b1;
      cycles(200);
    end

    // Return-stack pointer recovery: a wrong-path call overwrites a live entry
    stack_program.entry = x;
    stack_program.regions.push_back(x);
    stack_program.add(x + 47'h005, site(CALL, x + 47'h100));
    stack_program.add(x + 47'h00d, site(CALL, x + 47'h200));
    stack_program.add(x + 47'h012, site(JUMP, x));
    stack_program.add(x + 47'h103, site(COND, x + 47'h110, PHASE, 6));
    stack_program.add(x + 47'h106, site(RET, x));
    stack_program.add(x + 47'h112, site(RET, x));
    stack_program.add(x + 47'h203, site(RET, x));
    stack_block = x + 47'h110;
    stack_wrong = x + 47'h00e;
    commit_on = 1'b1;
    exec_min = 4;
    exec_max = 4;
    send_packet(default_config());
    wait_handled();
    start_program(stack_program, FLUSH);
    cycles(1500);
    if (cover_stack_loss == 0) miss("no return predicted from an overwritten return-stack entry");

    // Calls and returns high in the address space
    start_program(workload_program(47'h5a80_0777_0000, 40), FLUSH);
    cycles(1000);
  endtask

  // TRAINING TIMING
  localparam int SWEEP_LAST = 256;    // last cycle of the sweep after reset
  localparam int TRAIN_DECIDE = 3;    // cycles from a commit's send to its decision in stage B

  // RESET TRIAL EVENTS
  localparam int EVENT_LIMIT = 1000;       // cycles for any event but a table read
  localparam int READ_PATIENCE = 300;      // cycles for a table read before one is forced
  localparam int FORCED_READ_LIMIT = 100;  // cycles from the forced misprediction to its read

  function automatic bit reset_event(int kind);
    case (kind)
      0: return be_redirect_valid;
      1: return train_read_now;
      2: return be_resolve_valid;
      3: return dut_ifu_valid && ifu_ready;
      4: return dut_ifu_squash_valid;
      default: return queue_count >= 2;
    endcase
  endfunction

  function automatic string reset_event_name(int kind);
    case (kind)
      0: return "redirect";
      1: return "table read";
      2: return "resolve packet";
      3: return "accepted target";
      4: return "squash";
      default: return "second queued packet";
    endcase
  endfunction

  task automatic await_reset_event(int kind, int limit, output bit seen);
    int waited = 0;
    while (!reset_event(kind) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = reset_event(kind);
  endtask

  // A misprediction names a block accepted two or more cycles before.
  function automatic bit settled_block_held();
    foreach (held[i])
      if (!held[i].executed && !held[i].forced && live(held[i]) && held[i].accept_cycle + 2 <= cyc) return 1'b1;
    return 1'b0;
  endfunction

  // A learned loop wants no update, so the read may never come. The forced jump differs from the
  // entry's next and the BTB takes part after the sweep, so its commit must read the tables.
  task automatic force_table_read(output bit seen);
    while (since_reset <= SWEEP_LAST || !settled_block_held()) @(posedge clk);
    redirect(MISPREDICT);
    reset_forced_reads++;
    await_reset_event(1, FORCED_READ_LIMIT, seen);
  endtask

  task automatic test_reset();
    program_model p = random_program(47'h0000_0246_0000, 6, 10, 0, 3);
    int           lengths [3] = '{1, 2, 3};
    cycle_limit = 16000;
    exec_min = 3;
    exec_max = 7;
    replay_percent = 2;
    reset_dut(3);
    start_program(p);
    cycles(700);

    // Resets in mid-traffic, each after a chosen event, and a restart in cycle 0, 1 or 2
    for (int i = 0; i < 18; i++) begin
      int    length = lengths[i % 3];
      int    start = $urandom_range(0, 2);
      int    kind = (i / 2) % 2 ? FLUSH : RESTART;
      addr_t target = p.any_region();
      string what;
      bit    seen;
      if (i % 3 == 2) length = $urandom_range(3, 8);
      what = $sformatf("reset %0d of %0d cycles", i, length);
      cycles($urandom_range(40, 250));

      // Error flag set, so that the reset must clear it
      if (i % 4 == 1) begin
        req_index = enq_now + 7'd8;
        redirect(MISPREDICT, PICK_INDEX, p.entry);
        cycles(8);
        if (!dut_ifu_target[127]) miss($sformatf("%s: error flag not set before it", what));
      end

      await_reset_event(i % 6, (i % 6 == 1) ? READ_PATIENCE : EVENT_LIMIT, seen);
      if (!seen && i % 6 == 1) begin
        force_table_read(seen);
        if (!seen)
          miss($sformatf("%s: no table read within %0d cycles of a forced misprediction", what, FORCED_READ_LIMIT));
      end else if (!seen) begin
        miss($sformatf("%s: no %s within %0d cycles", what, reset_event_name(i % 6), EVENT_LIMIT));
      end
      cycles($urandom_range(0, 2));

      // Half of the resets see packets while rst_n is low, and half keep the backend
      // quiet until cycle 11 so that the credit count after reset is exact
      if (i % 2 == 0) commit_on = 1'b0;
      reset_for(length, (i / 3) % 2);
      ask_restart(kind, target);
      req_at = start;
      wait (!req_valid);
      if (since_reset != start) miss($sformatf("%s: restart sent in cycle %0d, not %0d", what, since_reset, start));
      check_fetch_start(what, start, start, target, 3);
      wait (after_reset >= 11);
      commit_on = 1'b1;
      settle();
      cycles($urandom_range(150, 350));
    end

    // Packet tags 2 and 3 are dropped on arrival, and their credits with them
    wait_handled();
    send_packet({2'd2, 94'h12345});
    cycles(20);
    send_packet({2'd3, 94'h54321});
    credits_lost = 2;
    cycles(60);

    // A stale commit in the first cycle after reset is ignored and flagged
    @(posedge clk);
    reset_cycles = 2;
    wait (reset_cycles == 0);
    req_kind = RESTART;
    req_target = p.entry;
    req_valid = 1'b1;
    pkt_q.push_back(commit_packet(7'd17, '0));
    pkt_free_q.push_back(1'b1);
    wait (!req_valid);
    settle();
    cycles(400);
  endtask

  // Accesses in the first cycles after reset. Fetch and commit stay off, so that every
  // output after reset comes from these accesses alone.
  task automatic test_reset_restart();
    addr_t        x = 47'h0000_0488_0000;
    addr_t        y = x + 47'h2000;
    program_model p = new();
    int           lengths [4] = '{1, 2, 3, 6};
    int           trial = 0;
    cycle_limit = cyc + 12000;
    p.entry = x;
    p.regions.push_back(x);
    p.regions.push_back(y);
    prog = p;
    exec_on = 1'b0;
    commit_on = 1'b0;
    ready_force = 1;

    // One restart in cycle 0, 1 or 2, with random packets while rst_n is low
    foreach (lengths[i]) begin
      for (int start = 0; start < 3; start++) begin
        string what = $sformatf("restart in cycle %0d after a reset of %0d cycles", start, lengths[i]);
        reset_for(lengths[i], 1);
        ask_restart(trial % 2 ? FLUSH : RESTART, x);
        req_at = start;
        check_fetch_start(what, start, start, x, 4);
        check_quiet(what, 40, 1'b0, 8, 1'b1);
        trial++;
      end
    end

    // Two restarts in the first three cycles: the second one decides
    for (int i = 0; i < 3; i++) begin
      int    first = (i == 2) ? 1 : 0;
      int    second = (i == 0) ? 1 : 2;
      string what = $sformatf("restarts in cycles %0d and %0d after reset", first, second);
      reset_for(lengths[i], 1);
      ask_restart(RESTART, x);
      req_at = first;
      wait (!req_valid);
      ask_restart(FLUSH, y);
      req_at = second;
      check_fetch_start(what, first, second, y, 3);
    end

    // A restart, a misprediction, a stale commit or a packet of tag 2 while rst_n is low
    // is dropped, and a packet in cycle 0 is taken
    for (int i = 0; i < 8; i++) begin
      bit          low = i < 4;
      logic [95:0] packet = (i % 2) ? {2'd2, 94'h3a5} : commit_packet(7'd17, '0);
      string       what;
      noise_redirect_valid = low && i != 3;
      noise_redirect = restart_packet(i % 3 == 0 ? MISPREDICT : i % 3 == 1 ? RESTART : FLUSH, 7'(i), y);
      noise_resolve_valid = low;
      noise_resolve = packet;
      what = $sformatf("%0s %0s", (i % 2) ? "packet of tag 2" : "stale commit", low ? "while rst_n is low" : "in cycle 0");
      reset_for(lengths[i % 4], 2);
      if (!low) begin
        pkt_q.push_back(packet);
        pkt_free_q.push_back(1'b1);
      end
      check_quiet(what, 40, !low, (!low && i % 2 == 0) ? 9 : 8, 1'b0);
    end
    noise_redirect_valid = 1'b0;
    noise_resolve_valid = 1'b0;
    ready_force = -1;
  endtask

  // Tables take part from the cycle after their sweep after reset. A commit decided in the sweep
  // makes no update, as no table taking part could change; one decided in the first cycle after
  // it reads the tables in the next cycle and writes the BTB.
  task automatic test_reset_sweep();
    addr_t        x = 47'h0000_0599_0000;
    program_model p = new();
    cycle_limit = cyc + 4000;
    p.entry = x;
    p.regions.push_back(x);
    for (int i = 0; i < 3; i++) begin
      int           decide = SWEEP_LAST - 1 + i;
      bit           swept = decide <= SWEEP_LAST;
      string        what = $sformatf("commit decided in cycle %0d after reset", decide);
      int           updates, changed;
      int           decided = -1;
      int           held_cycles = 0;
      int           gaps = 0;
      bit           written;
      logic [127:0] t;
      reset_dut(2);
      exec_on = 1'b0;
      commit_on = 1'b0;

      // ifu_ready stays high from the restart on, so that a hold of s1 shows as missing offers
      prog = p;
      expect_progress = 1'b1;
      ready_force = 1;
      ask_restart(RESTART, x);
      req_at = decide - TRAIN_DECIDE - 24;
      wait (!req_valid);

      // Entry 0 ends with a jump that the tables do not know
      wait (since_reset == decide - TRAIN_DECIDE);
      updates = count_update;
      changed = count_update_changed;
      commit_through(7'd0, jump_at(15, x + 47'd16));
      while (since_reset < decide + 8) begin
        @(negedge clk);
        if (train_decide_now && decided < 0) decided = int'(since_reset);
        if (train_read_now || train_write_now) held_cycles++;
        if (since_reset > decide && !dut_ifu_valid) gaps++;
      end
      wait_handled();
      if (decided != decide) miss($sformatf("%s: stage B decided in cycle %0d", what, decided));

      // No update in the sweep
      if (swept && (count_update != updates || held_cycles > 0 || gaps > 0))
        miss($sformatf("%s, in the sweep: updates %0d, s1 held %0d cycles, %0d cycles with no offer", what,
                       count_update - updates, held_cycles, gaps));

      // One update after it
      if (!swept && (count_update - updates != 1 || count_update_changed - changed != 1 || held_cycles != 2 ||
                     gaps != 2))
        miss($sformatf("%s, after the sweep: updates %0d, changing a row %0d, s1 held %0d cycles, %0d cycles with no offer",
                       what, count_update - updates, count_update_changed - changed, held_cycles, gaps));

      // The uBTB now predicts the jump, and s3 keeps it only if the BTB was written
      ready_force = 0;
      ask_restart(RESTART, x, -1, -1, 1'b1);
      wait (!req_valid);
      cycles(12);
      t = dut_ifu_target;
      written = t[126:125] == 2'd1 && t[105];
      if (!dut_ifu_valid || t[46:0] != x || t[100:94] != 7'd1)
        miss($sformatf("sweep trial %0d: no target of entry 1 at %h after the restart", i, x));
      else if (written && swept)
        miss($sformatf("%s: BTB written, though the sweep ran in that cycle", what));
      else if (!written && !swept)
        miss($sformatf("%s: BTB not written by the table read in cycle %0d (source %0d)", what, decide + 1,
                       t[126:125]));
      ready_force = -1;
    end
  endtask

  // Allocations fill the uBTB in turn, and the one after the last entry replaces the first.
  task automatic test_ubtb_size();
    addr_t        x = 47'h0000_05aa_0000;
    addr_t        y = x + 47'h1000;
    logic [127:0] t;
    program_model p = new();
    index_t       last = 7'(UBTB_ENTRIES - 1);
    cycle_limit = cyc + 20000;
    p.entry = x;
    p.regions.push_back(x);
    p.regions.push_back(y);
    reset_dut(2);
    exec_on = 1'b0;
    commit_on = 1'b0;
    start_program(p);

    // uBTB alone, so that the first target after a restart shows the uBTB's answer
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h001, 9'h000));
    accept_through(last);
    for (int i = 0; i < UBTB_ENTRIES; i++) commit_through(7'(i), jump_at(15, x + 47'(16 * (i + 1))));
    wait_handled();
    for (int i = 0; i < UBTB_ENTRIES; i++) ubtb_probe(x + 47'(16 * i), 1'b1, "filled");

    // One allocation more
    ubtb_probe(y, 1'b0, "filled");
    ready_force = 1;
    @(posedge clk);
    while (held.size() == 0) @(posedge clk);
    ready_force = 0;
    commit_through(held[0].idx, jump_at(15, y + 47'd16));
    wait_handled();
    ubtb_probe(x, 1'b0, "one allocation after full");
    for (int i = 1; i < UBTB_ENTRIES; i++) ubtb_probe(x + 47'(16 * i), 1'b1, "one allocation after full");
    ubtb_probe(y, 1'b1, "one allocation after full");
    ready_force = -1;

    // uBTB counter across a type change, in every entry. Each of 24 conditionals at position 7 falls
    // to counter 0, and a jump at position 7 of a block 128 KB away, with the same tag, refreshes its
    // entry with counter 3. The conditional's own refresh and one not-taken commit after it must then
    // leave the entry taken.
    for (int step = 0; step < 7; step++) begin
      for (int k = 0; k < UBTB_ENTRIES; k++) begin
        addr_t    cond_block = x + 47'h3000 + 47'(16 * k);
        addr_t    jump_block = cond_block + 47'h1_0000;
        addr_t    at = (step == 3) ? jump_block : cond_block;
        addr_t    next = '0;                         // taken prediction on arrival, 0 for none
        outcome_t out = not_taken(cond_block, 16'h0080);
        if (step == 0 || step == 4) out = taken_at(7, COND, cond_block + 47'h40, 16'h0080, 16'h0080);
        if (step == 3) out = jump_at(7, jump_block + 47'h40);
        if (step == 1 || step >= 5) next = cond_block + 47'h40;
        if (step == 4) next = jump_block + 47'h40;
        if (step < 6) visit_block(at, out, t);
        else probe_block(at, t);
        expect_target($sformatf("uBTB type change, step %0d at %h", step, at), t, step > 0, next, 7);
      end
    end
    ready_force = -1;

    // uBTB counters written while s1 looks up the same entry. Each round flushes the uBTB and
    // allocates five entries, so over 48 rounds the loop block takes every entry twice.
    exec_on = 1'b1;
    commit_on = 1'b1;
    exec_min = 3;
    exec_max = 5;
    commit_min = 1;
    commit_max = 3;
    prog = self_loop_program(47'h0000_05ab_0000);
    send_packet(default_config());
    wait_handled();
    for (int round = 0; round < 48; round++) begin
      req_drain = 1'b1;
      start_program(prog, FLUSH);
      settle();
      cycles(200);
    end
  endtask

  task automatic test_learn();
    program_model p = learning_program(47'h0000_0341_0000);
    addr_t        table_base = 47'h0000_0370_0000;
    addr_t        indirect_block = table_base + 47'h100;
    logic [127:0] t;
    cycle_limit = 62000;
    exec_min = 3;
    exec_max = 5;
    commit_min = 1;
    commit_max = 3;
    reset_dut(2);
    start_program(p);
    cycles(16000);

    // Short histories, then long ones, on the trained tables
    send_packet(config_packet(7'd3, 7'd5, 7'd9, 7'd17, 7'd4, 7'd9, 7'd17, 10'h3ff, 9'h000));
    cycles(7000);
    send_packet(config_packet(7'd100, 7'd90, 7'd80, 7'd70, 7'd120, 7'd110, 7'd100, 10'h3ff, 9'h000));
    cycles(7000);

    // Chosen TAGE slots and ITTAGE T3 tags, on cleared tables
    send_packet(default_config(9'h1ff));
    wait_handled();
    start_program(update_program(47'h0000_0362_0000), FLUSH);
    cycles(3000);

    // uBTB counters in every entry, over fills from different loop points.
    // TAGE is off, so that the BTB bias soon predicts the rare position 7 branch
    // not taken and no block is cut there.
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c3, 9'h000));
    start_program(ubtb_program(47'h0000_0365_0000), FLUSH);
    cycles(2500);
    for (int i = 0; i < 2; i++) begin
      send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c3, 9'h001));
      cycles(2500 + 23 * i);
    end

    // Every BTB way with a taken conditional in each TAGE slot of its bank, TAGE still off, so that
    // the way's bias decides. The program starts once the BTB sweep is over, and its rows lie apart
    // from those of the uBTB program, so the ways fill in program order.
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c3, 9'h002));
    wait_handled();
    cycles(260);
    start_program(row_program(47'h0000_036c_1000), FLUSH);
    cycles(1500);

    // ITTAGE tags that differ in one folded bit, on each table in turn
    for (int i = 0; i < 3; i++) begin
      logic [2:0][6:0] length = {7'd8, 7'd8, 7'd8};
      length[i] = 7'd48;
      send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, length[0], length[1], length[2], 10'h3ff, 9'h1ff));
      wait_handled();
      start_program(tag_program(47'h0000_0368_0000, 22), FLUSH);
      cycles(2500);
    end

    // ITTAGE T2 trained at length 16 must keep providing at length 40, since the history bits
    // that the longer length adds are zero. T3 is off, so that T2 is the provider.
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h2ff, 9'h1c0));
    wait_handled();
    start_program(history_program(47'h0000_036e_0000), FLUSH);
    cycles(2000);
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd40, 7'd32, 10'h2ff, 9'h000));
    cycles(1000);

    // Tables trained by chosen commits, on a swept BTB and ITTAGE. Every block below starts at a line
    // boundary and is reached by a restart, so its history is zero. uBTB and TAGE are off, so the
    // target offered after s3 and s4 shows the BTB and ITTAGE alone.
    exec_on = 1'b0;
    commit_on = 1'b0;
    settle();
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c2, 9'h1c2));
    wait_handled();
    cycles(260);

    // BTB replacement. Nine blocks with a jump at position 15 share one row in each bank. The first
    // four take the invalid ways and the next five the way at the allocation pointer, so the last four
    // must stay, one block in each way.
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 9; i++) begin
        addr_t a = table_base + 47'(bank * 'h30 + i * 'h2000);
        visit_block(a, jump_at(15, a + 47'h40), t);
        expect_target($sformatf("BTB bank %0d, block %0d on arrival", bank, i), t, 0);
      end
      for (int i = 0; i < 9; i++) begin
        addr_t a = table_base + 47'(bank * 'h30 + i * 'h2000);
        probe_block(a, t);
        expect_target($sformatf("BTB bank %0d, block %0d after nine allocations", bank, i), t, (i >= 5) ? 2 : 0,
                      (i >= 5) ? a + 47'h40 : '0);
      end
    end

    // BTB way order. Conditionals at positions 6, 5 and 4 of one block are taken first in that order,
    // so ways 0 to 2 of the bank hold them backwards. With every bias at 2 the branch at 4 must end
    // the block.
    for (int bank = 0; bank < 2; bank++) begin
      addr_t a = table_base + 47'(bank ? 'h70 : 'h40);
      for (int r = 6; r >= 4; r--) begin
        visit_block(a, taken_at(r, COND, a + 47'('h200 + r * 'h10), 16'(16'hfff0 & ((32'd2 << r) - 1)),
                                16'(32'd1 << r)), t);
        expect_target($sformatf("BTB way order, bank %0d, before the commit taken at %0d", bank, r), t,
                      (r < 6) ? 2 : 0, (r < 6) ? a + 47'('h210 + r * 'h10) : '0, r + 1);
      end
      probe_block(a, t);
      expect_target($sformatf("BTB way order, bank %0d", bank), t, 2, a + 47'h240, 4);
    end

    // The same across a line boundary. Two blocks take ways 0 and 1 of a row, a block entered at line
    // position 14 puts its jump at position 15 into way 2, and a jump at the start of the next line
    // takes way 0 of the other bank. The first block then holds both, at r = 1 and r = 2, and must end
    // at 1.
    for (int bank = 0; bank < 2; bank++) begin
      addr_t line = table_base + 47'('h400 + bank * 'h50);
      for (int i = 1; i <= 2; i++) visit_block(line + 47'(i * 'h2000), jump_at(15, line + 47'(i * 'h2000 + 'h40)), t);
      visit_block(line + 47'd14, jump_at(1, line + 47'h100), t);
      expect_target($sformatf("BTB way order across lines, bank %0d first, before the commit", bank), t, 0);
      visit_block(line + 47'h10, jump_at(0, line + 47'h200), t);
      probe_block(line + 47'd14, t);
      expect_target($sformatf("BTB way order across lines, bank %0d first", bank), t, 2, line + 47'h100, 1);
    end

    // ITTAGE T3 counter at its top. With the BTB off each commit of the indirect jump is a misprediction
    // and trains ITTAGE: T1, T2 and T3 are allocated in turn, T3's counter reaches 3 at the sixth commit,
    // and the seventh finds it there. A commit with another target must then only decrement it, so T3
    // still gives the first target once the BTB knows the jump.
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c0, 9'h000));
    wait_handled();
    for (int i = 0; i < 7; i++) visit_block(indirect_block, taken_at(9, IJUMP, indirect_block + 47'h300), t);
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c2, 9'h000));
    wait_handled();
    visit_block(indirect_block, taken_at(9, IJUMP, indirect_block + 47'h500), t);
    probe_block(indirect_block, t);
    expect_target("ITTAGE T3 after one commit with another target", t, 3, indirect_block + 47'h300, 9);
    ready_force = -1;
  endtask

  // Blocks replayed before their first branch are committed with nothing up to the replay
  // position, so no table may be updated for them. The loop has no returns and no counter that
  // stays weak: a return mispredicted after a replay would update a BTB way that already holds it.
  task automatic test_replay_nochange();
    program_model p = replay_program(47'h0000_0046_0000);
    int updates_first, changed_first, replays_first;
    int updates, changed, replays;
    int far_first, far;
    cycle_limit = cyc + 5000;
    exec_min = 3;
    exec_max = 5;
    commit_min = 1;
    commit_max = 3;
    reset_dut(2);
    start_program(p);
    cycles(1000);

    // Replays on the learned loop
    replay_head_percent = 15;
    updates_first = count_update;
    changed_first = count_update_changed;
    replays_first = head_replays_committed;
    cycles(3000);
    updates = count_update - updates_first;
    changed = count_update_changed - changed_first;
    replays = head_replays_committed - replays_first;
    replay_head_percent = 0;
    cycles(100);

    $display("replays committed before the first branch of their block: %0d", replays);
    $display("table updates: %0d", updates);
    $display("table updates that changed an entry: %0d", changed);
    if (replays == 0) miss("no block replayed before its first branch was committed");
    if (updates != changed) miss($sformatf("%0d of %0d table updates changed no entry", updates - changed, updates));

    // Far direct branches after a never-taken conditional. Once the BTB holds them, each commit is
    // mispredicted, but its conditional has no BTB way and so no TAGE slot, and none may make an update.
    cycle_limit = cyc + 3000;
    start_program(far_program(47'h0000_0047_0000), FLUSH);
    cycles(300);
    updates_first = count_update;
    changed_first = count_update_changed;
    far_first = far_commits;
    cycles(1500);
    updates = count_update - updates_first;
    changed = count_update_changed - changed_first;
    far = far_commits - far_first;

    $display("commits of far branches after a never-taken conditional, mispredicted by s3: %0d", far);
    $display("table updates on the far branches: %0d", updates);
    $display("table updates on the far branches that changed an entry: %0d", changed);
    if (far < 20) miss($sformatf("%0d commits of far branches after a never-taken conditional, fewer than 20", far));
    if (updates > 0)
      miss($sformatf("%0d table updates for far branches after a never-taken conditional, %0d changing an entry",
                     updates, changed));
  endtask

  // Two conditionals 0x10000 halfwords apart, each at position 4 of a block that starts a line in
  // bank 1. Reached by restarts, with zero history, they share every TAGE row and entry 0 of half 1
  // and differ in their tags. The first takes T3's entry and earns a useful bit there, which its next
  // misprediction must take back. Only then may the second, mispredicted by T2, replace it.
  task automatic test_tage_useful();
    addr_t        first = 47'h0000_0392_0010;
    addr_t        second = first + 47'h1_0000;
    logic [15:0]  conditional = 16'h0010;
    logic [127:0] t;
    cycle_limit = cyc + 4000;
    reset_dut(2);
    prog = new();
    prog.entry = first;
    prog.regions.push_back(first);
    prog.regions.push_back(second);
    exec_on = 1'b0;
    commit_on = 1'b0;

    // uBTB and T4 off
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3de, 9'h000));
    wait_handled();
    wait (since_reset > SWEEP_LAST);

    // First branch into T1, T2 and T3
    visit_block(first, taken_at(4, COND, first + 47'h40, conditional, conditional), t);
    expect_target("first branch, new", t, 0);
    visit_block(first, not_taken(first, conditional), t);
    expect_target("first branch from T1", t, 2, first + 47'h40, 4);
    visit_block(first, taken_at(4, COND, first + 47'h40, conditional, conditional), t);
    expect_target("first branch from T2", t, 0);

    // T3 right, then wrong
    visit_block(first, taken_at(4, COND, first + 47'h40, conditional, conditional), t);
    expect_target("first branch from T3", t, 2, first + 47'h40, 4);
    visit_block(first, not_taken(first, conditional), t);
    expect_target("first branch from T3 again", t, 2, first + 47'h40, 4);

    // Second branch into T1 and T2, with T2 right once
    visit_block(second, taken_at(4, COND, second + 47'h40, conditional, conditional), t);
    expect_target("second branch, new", t, 0);
    visit_block(second, not_taken(second, conditional), t);
    expect_target("second branch from T1", t, 2, second + 47'h40, 4);
    visit_block(second, not_taken(second, conditional), t);
    expect_target("second branch from T2", t, 0);

    // T2 wrong, its counter still below 4
    visit_block(second, taken_at(4, COND, second + 47'h40, conditional, conditional), t);
    expect_target("second branch from T2 again", t, 0);
    probe_block(second, t);
    expect_target("second branch after T3's entry was replaced", t, 2, second + 47'h40, 4);
    ready_force = -1;
  endtask

  // The branch at position 3 of a block entered at line position 13 of bank 1 lies in the next line,
  // at line position 0 of bank 0, so it pairs with TAGE slot 0 of half 0. The BTB learns it with TAGE
  // off, so no TAGE entry matches it and its bias of 2 predicts it taken. The uBTB learns it as well
  // and offers it taken before s3 looks. With ifu_ready held high s1 runs one block ahead of fetch,
  // and each cycle in which an update holds s1 is a cycle without a target.
  task automatic tage_part_trial(string what, addr_t x, logic [9:0] prediction_enables, logic [9:0] enables,
                                 outcome_t out, int updates_expected);
    addr_t  target = x + 47'h40;
    longint deadline = cyc + 600;
    int     updates, overrides;
    int     gaps = 0;
    held_t  h;

    // Prediction
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, prediction_enables, 9'h000));
    wait_handled();
    ready_force = 0;
    ask_restart(RESTART, x, -1, -1, 1'b1);
    while ((req_valid || wait_squash) && cyc < deadline) @(posedge clk);
    ready_force = 1;
    while (held.size() == 0 && cyc < deadline) @(posedge clk);
    if (held.size() == 0) begin
      ready_force = 0;
      miss($sformatf("tage_part %s: block %h not accepted after its restart", what, x));
      return;
    end
    h = held[0];
    if (h.start != x || h.source != 2'd1 || !h.taken || h.end_pos != 4'd3 || h.next != target)
      miss($sformatf("tage_part %s: block %h offered at %h source %0d taken %b end %0d next %h, not from the uBTB taken at 3 to %h",
                     what, x, h.start, h.source, h.taken, h.end_pos, h.next, target));
    cycles(2);
    updates = count_update;
    overrides = count_s3_override + count_s4_override;

    // Configuration ahead of the commit
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, enables, 9'h000));
    commit_through(h.idx, out);
    repeat (16) begin
      @(negedge clk);
      if (!dut_ifu_valid) gaps++;
    end
    ready_force = 0;

    // Checks
    if (pkt_q.size() > 0 || credits + credits_lost != 8)
      miss($sformatf("tage_part %s: configuration and commit not handled within 16 cycles", what));
    if (count_s3_override + count_s4_override != overrides)
      miss($sformatf("tage_part %s: an override while the stream was timed", what));
    if (count_update - updates != updates_expected)
      miss($sformatf("tage_part %s: the model made %0d updates for the commit, not %0d", what, count_update - updates,
                     updates_expected));
    if (gaps > 2 * updates_expected)
      miss($sformatf("tage_part %s: %0d cycles without a target after the commit with ifu_ready high, not %0d, so s1 was held for an update that no table taking part can take",
                     what, gaps, 2 * updates_expected));
    else if (gaps < 2 * updates_expected)
      miss($sformatf("tage_part %s: %0d cycles without a target after the commit with ifu_ready high, not %0d, so the update did not hold s1 in R and W",
                     what, gaps, 2 * updates_expected));
  endtask

  // Commits after a configuration packet that leaves the BTB, or the BTB and TAGE T1, out of the
  // decision, and one predicted with the BTB off and decided with it on. No table that takes part in
  // B's first cycle has anything to write, so no update is made.
  task automatic test_tage_part();
    addr_t        x = 47'h0000_0394_001d;
    addr_t        target = x + 47'h40;
    logic [15:0]  conditional = 16'h0008;
    logic [127:0] t;
    cycle_limit = cyc + 4000;
    reset_dut(2);
    prog = new();
    prog.entry = x;
    prog.regions.push_back(x);
    exec_on = 1'b0;
    commit_on = 1'b0;

    // BTB way with bias 2, TAGE off
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3c3, 9'h000));
    wait_handled();
    wait (since_reset > SWEEP_LAST);
    visit_block(x, taken_at(3, COND, target, conditional, conditional), t);
    expect_target("tage_part: branch, new", t, 0);

    // Case A, BTB off: predicted right by the base
    tage_part_trial("case A", x, 10'h3ff, 10'h3fd, taken_at(3, COND, target, conditional, conditional), 0);

    // Case B, BTB and T1 off: mispredicted by the base
    tage_part_trial("case B", x, 10'h3ff, 10'h3f9, not_taken(x, conditional), 0);

    // Control with the BTB taking part. It runs after cases A and B because its update raises the bias
    // to 3, and the block then wants no update for a taken commit.
    tage_part_trial("BTB taking part", x, 10'h3ff, 10'h3ff, taken_at(3, COND, target, conditional, conditional), 1);

    // Case C, BTB off at the prediction and on at the decision. With no s3 word TAGE cannot change and
    // the BTB can only for a taken commit, so the uBTB's taken conditional that falls through makes no
    // update.
    tage_part_trial("case C", x, 10'h3fd, 10'h3ff, not_taken(x, conditional), 0);

    // Control for case C, taken at a jump after the conditional. The BTB allocates the jump.
    tage_part_trial("case C taken", x, 10'h3fd, 10'h3ff, taken_at(9, JUMP, x + 47'h200, conditional), 1);
    ready_force = -1;
  endtask

  // The BTB invalidation starts a sweep of 256 cycles, and the block is predicted in it, so s3 writes no
  // word for it. The commit goes out once the sweep is over, with ifu_ready low and the queue full, so
  // a hold of s1 cannot show. Its credit is paid TRAIN_DECIDE + 1 cycles after the send when the packet
  // is popped at the decision, and two cycles later when R and W follow.
  task automatic btb_sweep_trial(string what, addr_t x, outcome_t out, int updates_expected);
    addr_t  target = x + 47'h40;
    longint deadline = cyc + 800;
    longint sweep_end;
    int     credit_cycle = -1;
    int     updates, overrides;
    held_t  h;

    // Prediction in the sweep
    send_packet(default_config(9'h002));
    wait_handled();
    sweep_end = cyc + 256;
    overrides = count_s3_override + count_s4_override;
    ready_force = 0;
    ask_restart(RESTART, x, -1, -1, 1'b1);
    while ((req_valid || wait_squash) && cyc < deadline) @(posedge clk);
    ready_force = 1;
    while (held.size() == 0 && cyc < deadline) @(posedge clk);
    ready_force = 0;
    if (held.size() == 0) begin
      miss($sformatf("btb_sweep_part %s: block %h not accepted after its restart", what, x));
      return;
    end
    h = held[0];
    if (h.accept_cycle >= sweep_end)
      miss($sformatf("btb_sweep_part %s: block %h accepted in cycle %0d, after the sweep", what, x, h.accept_cycle));
    if (h.start != x || h.source != 2'd1 || !h.taken || h.end_pos != 4'd3 || h.next != target)
      miss($sformatf("btb_sweep_part %s: block %h offered at %h source %0d taken %b end %0d next %h, not from the uBTB taken at 3 to %h",
                     what, x, h.start, h.source, h.taken, h.end_pos, h.next, target));

    // Commit after the sweep
    while (cyc < sweep_end + 8) @(posedge clk);
    updates = count_update;
    commit_through(h.idx, out);
    for (int n = 0; n < 16 && credit_cycle < 0; n++) begin
      @(negedge clk);
      if (dut_be_credit) credit_cycle = n;
    end
    cycles(2);

    // Checks
    if (pkt_q.size() > 0 || credits + credits_lost != 8)
      miss($sformatf("btb_sweep_part %s: commit not handled within 16 cycles", what));
    if (count_s3_override + count_s4_override != overrides)
      miss($sformatf("btb_sweep_part %s: an override, so the BTB took part in the prediction", what));
    if (count_update - updates != updates_expected)
      miss($sformatf("btb_sweep_part %s: the model made %0d updates for the commit, not %0d", what,
                     count_update - updates, updates_expected));
    if (credit_cycle != TRAIN_DECIDE + 1 + 2 * updates_expected)
      miss($sformatf("btb_sweep_part %s: credit %0d cycles after the commit, not %0d, so %0s", what, credit_cycle,
                     TRAIN_DECIDE + 1 + 2 * updates_expected,
                     updates_expected ? "the update did not run R and W" : "an update was made that no table taking part can take"));
  endtask

  // Commits of blocks that the uBTB predicted while the BTB swept, decided after the sweep. Neither the
  // BTB nor TAGE has an s3 word to judge by, so only a taken commit counts the BTB as able to change.
  task automatic test_btb_sweep_part();
    addr_t        x = 47'h0000_0396_001d;
    logic [15:0]  conditional = 16'h0008;
    logic [127:0] t;
    cycle_limit = cyc + 3000;

    // Blocks that an earlier test left accepted are still held until the reset, so nothing may
    // execute them in the cycles before it.
    exec_on = 1'b0;
    commit_on = 1'b0;
    reset_dut(2);
    prog = new();
    prog.entry = x;
    prog.regions.push_back(x);

    // uBTB entry with counter 3, every other table off
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h001, 9'h000));
    wait_handled();
    visit_block(x, taken_at(3, COND, x + 47'h40, conditional, conditional), t);
    visit_block(x, taken_at(3, COND, x + 47'h40, conditional, conditional), t);
    expect_target("btb_sweep_part: branch from the uBTB", t, 1, x + 47'h40, 3);

    // Predicted taken, falls through
    btb_sweep_trial("case D", x, not_taken(x, conditional), 0);

    // Predicted taken, taken at a jump after it
    btb_sweep_trial("case D taken", x, taken_at(9, JUMP, x + 47'h200, conditional), 1);
    ready_force = -1;
  endtask

  task automatic test_random();
    // Seeds pick a layout: short learnable blocks, functions on shared BTB rows, or a
    // program small enough that its taken blocks stay in the uBTB
    int           stride = (seed % 3 == 0) ? 'h2000 : 0;
    bit           dense = (seed % 3 == 2);
    bit           compact = (seed % 3 == 1);
    program_model p = random_program(47'h0000_0100_0000 + 47'(seed) * 47'h0004_0000,
                                     compact ? $urandom_range(3, 4) : $urandom_range(5, 8),
                                     dense ? 24 : compact ? $urandom_range(6, 8) : $urandom_range(8, 16),
                                     dense ? 0 : 15, 5, stride, dense ? 7 : 28, dense);
    cycle_limit = 40000;
    exec_min = 3;
    exec_max = 10;
    commit_min = 1;
    commit_max = 8;
    commit_skip_percent = 10;
    replay_percent = 3;
    ready_mode = 1;
    ready_percent = 80;
    reset_dut($urandom_range(1, 4));
    start_program(p);
    for (int i = 0; i < 110; i++) begin
      int roll = $urandom_range(99);
      cycles($urandom_range(50, 300));
      if (roll < 20) send_packet(random_config());
      else if (roll < 28) begin
        req_drain = $urandom_range(1);
        redirect($urandom_range(2, 3), PICK_OLDEST, p.any_region());
      end
      else if (roll < 43) redirect($urandom_range(1), PICK_NOW);
      else if (roll < 53) redirect($urandom_range(1), PICK_YOUNGEST);
      else if (roll < 58) redirect($urandom_range(1), PICK_MIDDLE);
      else if (roll < 70) begin
        ready_mode = $urandom_range(2);
        ready_percent = $urandom_range(30, 100);
        ready_on = $urandom_range(1, 6);
        ready_off = $urandom_range(1, 4);
      end else if (roll < 80) begin
        commit_on = 1'b0;
        cycles($urandom_range(20, 80));
        commit_on = 1'b1;
      end else if (roll < 84) begin
        send_packet(default_config());
      end
      settle();
    end
    cycles(200);
  endtask

  // DIRECTED SEQUENCES
  // Accepts targets up to the one of index last, then holds ifu_ready low.
  task automatic accept_through(index_t last);
    ready_force = 1;
    @(posedge clk);
    while (!(held.size() > 0 && held[held.size()-1].idx == last)) @(posedge clk);
    ready_force = 0;
  endtask

  // Queues a commit of entry c, which frees every older entry as well.
  task automatic commit_through(index_t c, outcome_t out, bit anchor = 1'b0);
    while (held.size() > 0 && index_t'(c - held[0].idx) < 7'd64) void'(held.pop_front());
    while (pkt_anchor_q.size() < pkt_q.size()) pkt_anchor_q.push_back(1'b0);
    if (anchor) anchor_cycle = -1;
    pkt_q.push_back(commit_packet(c, out));
    pkt_free_q.push_back(1'b0);
    pkt_anchor_q.push_back(anchor);
    bpu_commit = c + 7'd1;
    commits_sent++;
  endtask

  function automatic outcome_t fall_through(addr_t a);
    outcome_t out = '0;
    out.o = 4'd15;
    out.next = a + 47'd16;
    return out;
  endfunction

  function automatic outcome_t jump_at(int o, addr_t dest);
    outcome_t out = '0;
    out.o = 4'(o);
    out.t = 1'b1;
    out.y = 3'(JUMP);
    out.target = dest;
    out.next = dest;
    out.mispredicted = 1'b1;
    return out;
  endfunction

  function automatic outcome_t taken_at(int o, int y, addr_t dest, logic [15:0] m = '0, logic [15:0] k = '0);
    outcome_t out = jump_at(o, dest);
    out.y = 3'(y);
    out.m = m;
    out.k = k;
    return out;
  endfunction

  function automatic outcome_t not_taken(addr_t a, logic [15:0] m);
    outcome_t out = fall_through(a);
    out.m = m;
    return out;
  endfunction

  // Restarts at a with ifu_ready low and returns the target offered once s3 and s4 have acted on it.
  task automatic probe_block(addr_t a, output logic [127:0] t);
    ready_force = 0;
    ask_restart(RESTART, a, -1, -1, 1'b1);
    wait (!req_valid);
    cycles(12);
    t = dut_ifu_target;
    if (!dut_ifu_valid || t[46:0] != a || t[100:94] != bpu_commit)
      miss($sformatf("probe of %h: no target of entry %0d after the restart", a, bpu_commit));
  endtask

  // A probed target with the given source, ending in a taken branch at end_pos with the given next
  // address, or not taken at 15 when next is 0
  function automatic void expect_target(string what, logic [127:0] t, int source, addr_t next = '0, int end_pos = 15);
    bit    taken = next != '0;
    addr_t expected = taken ? next : t[46:0] + 47'd16;
    if (t[126:125] != 2'(source) || t[105] != taken || t[104:101] != 4'(taken ? end_pos : 15) || t[93:47] != expected)
      miss($sformatf("%s: source %0d taken %b end %0d next %h, not source %0d taken %b end %0d next %h", what,
                     t[126:125], t[105], t[104:101], t[93:47], source, taken, taken ? end_pos : 15, expected));
  endfunction

  // Probes block a, then accepts it and commits it with the outcome out.
  task automatic visit_block(addr_t a, outcome_t out, output logic [127:0] t);
    probe_block(a, t);
    ready_force = 1;
    @(posedge clk);
    while (held.size() == 0) @(posedge clk);
    ready_force = 0;
    commit_through(held[0].idx, out);
    wait_handled();
  endtask

  // Asks for a restart without waiting, so that it can follow an anchor packet.
  function automatic void ask_restart(int kind, addr_t target, int index = -1, int offset = -1, bit drain = 1'b0);
    req_kind = kind;
    req_pick = PICK_OLDEST;
    req_target = target;
    req_custom = 1'b0;
    req_restart_index = index;
    req_offset = offset;
    req_drain = drain;
    req_valid = 1'b1;
  endfunction

  function automatic void arm_capture();
    capture_armed = 1'b1;
    squash_seen = 1'b0;
    captured = 1'b0;
    capture_on = 1'b0;
  endfunction

  task automatic wait_capture(string what, int limit = 80);
    longint deadline = cyc + limit;
    while (!(squash_seen && captured) && cyc < deadline) @(posedge clk);
    capture_armed = 1'b0;
    if (!squash_seen) miss($sformatf("%s: no squash", what));
    else if (!captured) miss($sformatf("%s: no target accepted after the squash", what));
  endtask

  // Restarts at target once the queue has drained, and checks the uBTB's answer for it.
  task automatic ubtb_check(addr_t target, bit hit, addr_t next);
    string what = $sformatf("restart at %h", target);
    ready_force = 0;
    cycles(2);
    arm_capture();
    ask_restart(RESTART, target, -1, -1, 1'b1);
    wait (!req_valid);
    ready_force = 1;
    wait_capture(what);
    if (!captured) return;
    if (hit && !(captured_target[126:125] == 2'd1 && captured_target[105] && captured_target[104:101] == 4'd15 &&
                 captured_target[93:47] == next))
      miss($sformatf("%s: the queued commit did not train the uBTB on it (source %0d next %h)", what,
                     captured_target[126:125], captured_target[93:47]));
    if (!hit && captured_target[126:125] != 2'd0)
      miss($sformatf("%s: a commit meant for an older entry trained the uBTB on this block", what));
  endtask

  // Entries 10 to 19 accepted and 0 to 9 committed. Commits of 10 and last go out, and a restart
  // follows them while they still wait in the resolve queue.
  task automatic restart_trial(program_model p, addr_t handler, addr_t other, int offset, index_t last);
    addr_t  x = p.entry;
    int     kept = cover_restart_kept;
    int     ignored;
    int     updates;
    index_t first = last + 7'd1;
    string  what = $sformatf("restart %0d cycles after the commit of %0d", offset, last);

    reset_dut(2);
    exec_on = 1'b0;
    commit_on = 1'b0;
    ready_force = 1;
    start_program(p);
    accept_through(7'd19);
    commit_through(7'd9, fall_through(x + 47'd144));
    wait_handled();
    cycles(2);
    if (commit_now != 7'd10) miss($sformatf("%s: commit pointer %0d before the trial", what, commit_now));

    // Wait for the BTB to take part after its sweep, since no update is made before. Both jumps are
    // new to it, so each commit makes an update and the second waits behind the first.
    wait (since_reset > SWEEP_LAST);
    updates = count_update;
    commit_through(7'd10, jump_at(15, x + 47'd176), 1'b1);
    commit_through(last, jump_at(15, x + 47'(16 * (int'(last) + 1))));
    arm_capture();
    ask_restart(RESTART, handler, -1, offset + 1);
    wait (!req_valid);
    ready_force = 1;
    wait_capture(what);
    if (squash_seen_idx != first) miss($sformatf("%s: squash from %0d, not %0d", what, squash_seen_idx, first));
    if (captured && (captured_target[100:94] != first || captured_target[46:0] != handler))
      miss($sformatf("%s: first new block %0d at %h, not %0d at %h", what, captured_target[100:94],
                     captured_target[46:0], first, handler));
    if (offset == 0 && squash_commit != 7'd10) miss($sformatf("%s: a commit was handled before the restart", what));
    if (cover_restart_kept == kept) miss($sformatf("%s: the restart kept no entry", what));
    wait_handled();
    if (count_update - updates != 2)
      miss($sformatf("%s: %0d table updates for the commits of 10 and %0d, not 2", what, count_update - updates, last));

    if (offset == 0 && last == 7'd11) begin
      // The queued commits free 10 and 11, and the handler's blocks stay
      cycles(2);
      if (commit_now != 7'd12 || index_t'(enq_now - commit_now) < 7'd2)
        miss($sformatf("%s: commit pointer %0d and enqueue pointer %0d once the commits are handled", what,
                       commit_now, enq_now));

      // A misprediction of the first handler block is accepted
      ignored = count_ignored;
      arm_capture();
      @(posedge clk);
      req_kind = MISPREDICT;
      req_pick = PICK_OLDEST;
      req_custom = 1'b1;
      req_out = jump_at(15, other);
      req_valid = 1'b1;
      wait (!req_valid);
      req_custom = 1'b0;
      wait_capture("misprediction of the first handler block");
      if (req_sent_idx != 7'd12 || squash_seen_idx != 7'd13 || count_ignored != ignored ||
          captured_target[46:0] != other)
        miss($sformatf("misprediction of handler block %0d: squash %0d, %0d ignored, resumed at %h", req_sent_idx,
                       squash_seen_idx, count_ignored - ignored, captured_target[46:0]));

      // The uBTB learnt the blocks of entries 10 and 11, and neither handler block
      ubtb_check(x + 47'd160, 1'b1, x + 47'd176);
      ubtb_check(x + 47'd176, 1'b1, x + 47'd192);
      ubtb_check(handler, 1'b0, '0);
      ubtb_check(handler + 47'd16, 1'b0, '0);
    end

    exec_on = 1'b1;
    commit_on = 1'b1;
    ready_force = -1;
    cycles(150);
    if (dut_ifu_target[127]) miss($sformatf("%s: error flag set", what));
  endtask

  // Restart index beyond fetch, behind commit, or naming the entry committed in the same cycle.
  // Case 3 is case 0 with the commit pointer at 20, so that the flush point has bit 4 set.
  task automatic outside_trial(program_model p, addr_t handler, int which);
    addr_t  x = p.entry;
    int     outside = cover_restart_outside;
    index_t kept = (which == 3) ? 7'd20 : 7'd10;
    index_t e = kept + 7'd11;
    index_t expected = kept;
    string  what = $sformatf("restart outside the window, case %0d", which);

    reset_dut(2);
    exec_on = 1'b0;
    commit_on = 1'b0;
    ready_force = 1;
    start_program(p);
    accept_through(kept + 7'd9);
    commit_through(kept - 7'd1, fall_through(x + 47'(16 * (int'(kept) - 1))));
    wait_handled();
    cycles(4);
    if (dut_ifu_target[127]) miss($sformatf("%s: error flag set before it", what));

    arm_capture();
    if (which == 0 || which == 3) begin
      ask_restart(RESTART, handler, e);
    end else if (which == 1) begin
      e = 7'd9;
      ask_restart(FLUSH, handler, e);
    end else begin
      commit_through(7'd10, fall_through(x + 47'd160), 1'b1);
      e = 7'd10;
      expected = 7'd11;
      ask_restart(RESTART, handler, e, 2);
    end
    wait (!req_valid);
    ready_force = 1;
    wait_capture(what);
    if (squash_seen_idx != expected || (captured && captured_target[100:94] != expected))
      miss($sformatf("%s: index %0d flushed from %0d, first new block %0d, not %0d", what, e, squash_seen_idx,
                     captured_target[100:94], expected));
    if (captured && !captured_target[127]) miss($sformatf("%s: error flag clear", what));
    if (cover_restart_outside == outside) miss($sformatf("%s: the model saw no restart outside", what));
    if (which == 2 && count_restart_commit == 0) miss($sformatf("%s: no commit decision in the restart cycle", what));
    exec_on = 1'b1;
    commit_on = 1'b1;
    ready_force = -1;
    cycles(100);
  endtask

  task automatic test_restart_queued();
    addr_t        x = 47'h0000_0515_0000;
    addr_t        handler = x + 47'h1000;
    addr_t        other = x + 47'h2000;
    program_model p = new();
    cycle_limit = cyc + 9000;
    p.entry = x;
    p.regions.push_back(x);
    p.regions.push_back(handler);
    p.regions.push_back(other);
    p.add(x + 47'd175, site(JUMP, x + 47'd176));
    p.add(x + 47'd191, site(JUMP, x + 47'd192));

    // Commits of 10 and 11 queued, and the restart 0 to 3 cycles after the second
    for (int offset = 0; offset < 4; offset++) restart_trial(p, handler, other, offset, 7'd11);

    // Everything accepted is committed, so the index equals the fetch pointer
    restart_trial(p, handler, other, 0, 7'd19);

    for (int which = 0; which < 4; which++) outside_trial(p, handler, which);
    if (cover_restart_kept < 5) miss("too few restarts kept entries for queued commits");
  endtask

  task automatic test_accept_override();
    addr_t        w = 47'h0000_0626_0000;
    program_model p = new();
    int           seen;
    cycle_limit = cyc + 9000;
    p.entry = w;
    p.regions.push_back(w);
    p.add(w + 47'h003, site(JUMP, w + 47'h040));
    p.add(w + 47'h045, site(JUMP, w + 47'h080));
    p.add(w + 47'h08a, site(JUMP, w + 47'h0c4));
    p.add(w + 47'h0d3, site(JUMP, w + 47'h100));
    p.add(w + 47'h10c, site(JUMP, w));
    exec_min = 3;
    exec_max = 5;
    commit_min = 1;
    commit_max = 3;
    reset_dut(2);
    start_program(p);

    // With the uBTB off every block leaves s1 not taken, and s3 corrects it in the cycle of its offer
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3fe, 9'h000));
    cycles(700);
    seen = cover_accept_override;
    cycles(1200);
    $display("accept_override: %0d in 1200 cycles with ifu_ready high", cover_accept_override - seen);
    if (cover_accept_override - seen < 200) miss("fewer than 200 s3 overrides of an entry being accepted");

    // Ready toggling, so that overrides also meet withdrawn and waiting entries
    ready_mode = 1;
    ready_percent = 60;
    cycles(800);
    ready_mode = 2;
    ready_on = 1;
    ready_off = 1;
    cycles(600);
    ready_mode = 0;

    // uBTB on again, flushed by each restart: the first block is corrected as it is accepted
    send_packet(config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3ff, 9'h000));
    cycles(200);
    seen = cover_accept_override;
    for (int i = 0; i < 10; i++) begin
      req_drain = 1'b1;
      redirect(FLUSH, PICK_OLDEST, w);
      settle();
      cycles(80);
    end
    if (cover_accept_override - seen < 10) miss("restarts with the uBTB flushed gave too few overrides on acceptance");
    cycles(100);
    if (cover_resent + cover_resend_flushed + int'(resend_on) != cover_accept_override)
      miss($sformatf("%0d overrides on acceptance, %0d sent again with the corrected target, %0d flushed",
                     cover_accept_override, cover_resent, cover_resend_flushed));
    if (cover_stale_squashed < cover_accept_override) miss("fewer stale copies squashed than overrides on acceptance");
  endtask

  task automatic test_full_twice();
    addr_t        x = 47'h0000_0737_0000;
    program_model p = new();
    index_t       oldest;
    addr_t        resume;
    int           full;
    longint       deadline;
    bit           reported;
    cycle_limit = cyc + 12000;
    p.entry = x;
    p.regions.push_back(x);
    p.regions.push_back(x + 47'h4000);
    exec_min = 3;
    exec_max = 5;
    reset_dut(2);
    start_program(p);
    cycles(300);

    for (int trial = 0; trial < 3; trial++) begin
      // A load miss stalls commit, and the queue fills to 63
      fill_queue();
      wait_handled();
      cycles(10);
      full = cover_full_after_redirect;

      // The youngest mispredicts: nothing is flushed and the next block takes the 64th slot
      redirect(MISPREDICT, PICK_YOUNGEST);
      settle();

      // That block mispredicts too, before any commit
      // No latency for this one: its first block waits for two commits
      redirect(MISPREDICT, PICK_YOUNGEST);
      lat_on = 1'b0;
      resume = held[held.size()-1].out.next;
      if (held.size() != 64) miss($sformatf("trial %0d: %0d blocks held at the second redirect", trial, held.size()));
      settle();

      // 64 entries: s1 stays held and nothing is offered
      reported = 1'b0;
      repeat (40) begin
        @(negedge clk);
        if (!reported && (index_t'(enq_now - commit_now) != 7'd64 || dut_ifu_valid)) begin
          reported = 1'b1;
          miss($sformatf("trial %0d, cycle %0d: %0d valid entries, ifu_valid %b while the queue is full", trial, cyc,
                         index_t'(enq_now - commit_now), dut_ifu_valid));
        end
      end
      if (cover_full_after_redirect == full) miss($sformatf("trial %0d: no cycle at 64 entries after a redirect", trial));

      // One commit leaves 63, still full; the second lets fetch go on at the new target
      exec_on = 1'b1;
      @(posedge clk);
      while (!(held.size() > 1 && held[1].executed)) @(posedge clk);
      oldest = held[0].idx;
      commit_through(held[0].idx, held[0].out);
      cycles(30);
      if (index_t'(enq_now - commit_now) != 7'd63 || dut_ifu_valid)
        miss($sformatf("trial %0d: %0d valid entries after one commit, ifu_valid %b", trial,
                       index_t'(enq_now - commit_now), dut_ifu_valid));
      commit_through(held[0].idx, held[0].out);
      deadline = cyc + 40;
      while (!(held.size() > 0 && held[held.size()-1].idx == oldest + 7'd64) && cyc < deadline) @(posedge clk);
      if (held.size() == 0 || held[held.size()-1].idx != oldest + 7'd64 || held[held.size()-1].start != resume)
        miss($sformatf("trial %0d: fetch did not resume at %h with entry %0d", trial, resume, oldest + 7'd64));
      commit_on = 1'b1;
      cycles(200);

      // The forced jumps are not in the program, so the tables forget them before the next fill
      send_packet(default_config(9'h003));
      cycles(300);
    end
    if (cover_full_after_redirect < 3) miss("s1 was not held at 64 entries after a redirect three times");
  endtask

  task automatic defaults();
    ready_mode = 0;
    ready_percent = 100;
    ready_on = 3;
    ready_off = 2;
    ready_force = -1;
    exec_min = 3;
    exec_max = 3;
    commit_min = 1;
    commit_max = 1;
    exec_on = 1'b1;
    commit_on = 1'b1;
    commit_skip_percent = 0;
    replay_percent = 0;
    replay_head_percent = 0;
    forced_type = JUMP;
    idle_noise = 1'b1;
    stack_block = '0;
    stack_wrong = '0;
    expect_progress = 1'b0;
  endtask

  task automatic run_test(string name);
    defaults();
    case (name)
      "workload":        test_workload();
      "latency":         test_latency();
      "overrides":       test_overrides();
      "queue":           test_queue();
      "credits":         test_credits();
      "reset":           test_reset();
      "reset_restart":   test_reset_restart();
      "reset_sweep":     test_reset_sweep();
      "ubtb_size":       test_ubtb_size();
      "learn":           test_learn();
      "replay_nochange": test_replay_nochange();
      "tage_useful":     test_tage_useful();
      "tage_part":       test_tage_part();
      "btb_sweep_part":  test_btb_sweep_part();
      "random":          test_random();
      "restart_queued":  test_restart_queued();
      "accept_override": test_accept_override();
      "full_twice":      test_full_twice();
      default:           miss($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int from = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    for (int i = 0; i < 128; i++) first_offer[i] = 0;
    for (int i = 0; i < 4; i++) cover_phase[i] = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Tests named in a list run in turn, each from its own reset
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    finish_run();
  end

endmodule
