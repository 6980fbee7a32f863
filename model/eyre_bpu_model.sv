// Behavioural model of eyre_bpu, cycle-exact at the ports.
module eyre_bpu_model #(
  parameter int UBTB_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         ifu_valid,
  input  logic         ifu_ready,
  output logic [127:0] ifu_target,
  output logic         ifu_squash_valid,
  output logic [6:0]   ifu_squash_idx,
  input  logic         be_redirect_valid,
  input  logic [63:0]  be_redirect,
  input  logic         be_resolve_valid,
  input  logic [95:0]  be_resolve,
  output logic         be_credit,

  // Observation for the bench, counted since reset
  output int           count_s3_override,
  output int           count_s4_override,
  output int           count_redirect,
  output int           count_ignored,
  output int           count_update,
  output int           count_update_changed,      // updates whose write changed a row or an allocation pointer
  output logic         train_decide_now,
  output logic         train_read_now,
  output logic         train_write_now,
  output logic         train_waiting_now,
  output int           queue_count,
  output logic [6:0]   enq_now,
  output logic [6:0]   commit_now,
  output logic [2:0]   stage_valid_now,     // s2, s3, s4
  output logic [2:0][6:0] stage_idx_now,
  output int           count_override_squash,
  output int           count_override_withdraw,
  output logic [6:0]   override_idx_last,
  output int           override_stage_last,
  output logic         override_pending_now,
  output int           count_override_suppressed,
  output int           count_redirect_commit,     // redirect and commit decision in one cycle
  output int           count_restart_commit,
  output int           count_redirect_override_commit,
  output int           count_recovery_cancelled,
  output int           count_restart_kept,        // restart leaving entries for queued commits
  output int           count_restart_outside,
  output int           count_full_after_redirect, // s1 held at 64 entries in the cycle after a redirect
  output logic [126:0] override_bits_last,
  output logic [63:0][119:0] entry_now           // fields of every entry
);

  // TYPES
  typedef logic [46:0] addr_t;
  typedef logic [6:0]  index_t;

  typedef struct packed {
    logic [1:0]  source;
    logic [15:0] mask;
    logic [2:0]  btype;
    logic        taken;
    logic [3:0]  end_pos;
    addr_t       next;
    addr_t       start;
  } fields_t;

  typedef struct packed {
    logic                   valid;
    index_t                 idx;
    fields_t                f;
    logic                   part_btb;
    logic                   ras_en;
    logic [3:0]             part_tage;
    logic [2:0]             part_itt;
    logic [3:0][7:0]        tage_idx;
    logic [3:0][7:0]        tage_tag;
    logic [2:0][7:0]        itt_idx;
    logic [2:0][9:0]        itt_tag;
    logic [1:0][127:0]      btb_row;
    logic [3:0][1:0][63:0]  tage_row;
    logic [2:0][63:0]       itt_row;
  } stage_t;

  typedef enum int {B_DECIDE, B_WAIT, B_WRITE} b_phase_t;

  // Table numbers for sweeps and participation
  localparam int T_BTB = 0;
  localparam int T_TAGE1 = 1;
  localparam int T_ITT1 = 5;

  // STATE
  logic         reset_n = 1'b0;    // rst_n registered once
  logic         red_valid_q;
  logic [63:0]  red_q;
  logic         res_valid_q;
  logic [95:0]  res_q;
  logic         red_valid_prev;
  logic         red_accepted_prev;

  addr_t        fetch_addr;
  logic         run;
  logic [127:0] hist;
  stage_t       s2, s3, s4;

  logic         ub_valid  [UBTB_ENTRIES];
  logic [15:0]  ub_tag    [UBTB_ENTRIES];
  logic [3:0]   ub_end    [UBTB_ENTRIES];
  logic [2:0]   ub_type   [UBTB_ENTRIES];
  logic [1:0]   ub_ctr    [UBTB_ENTRIES];
  addr_t        ub_target [UBTB_ENTRIES];
  int           ub_ptr;

  addr_t        ras [16];
  logic [3:0]   sp;

  fields_t      ftq       [64];
  logic [63:0]  meta      [64][4];
  logic [2:0]   meta_valid[64];    // s2, s3, s4
  index_t       enq, fetch_ptr, commit_ptr;

  logic         out_valid;
  logic [126:0] out_bits;
  logic         squash_valid;
  index_t       squash_idx;
  logic         error_flag;

  logic [95:0]  rq [$];
  logic         b_busy;
  b_phase_t     b_phase;
  logic [95:0]  b_pkt;
  logic [3:0][63:0] b_meta;
  logic [2:0]   b_meta_valid;
  fields_t      b_fields;
  logic [7:0]   b_part;

  int           owed;
  logic         credit_q;

  logic [6:0]   tage_len [4];
  logic [6:0]   itt_len  [3];
  logic [9:0]   enable;          // uBTB, BTB, TAGE T1..T4, ITTAGE T1..T3, return stack
  logic         sweep_on  [8];
  int           sweep_row [8];

  logic [127:0] btb  [2][256];
  logic [63:0]  tage [4][2][256];
  logic [63:0]  itt  [3][256];
  logic [1:0]   btb_alloc [2];

  logic         rec_due;
  logic [63:0]  rec_redirect;
  logic         rec_s4_valid;
  logic [63:0]  rec_s1_word, rec_s4_word;

  // HELPERS
  function automatic logic in_window(index_t x, index_t p, index_t q);
    index_t a = x - p;
    index_t b = q - p;
    return a < b;
  endfunction

  function automatic logic [8:0] fold(logic [127:0] h, int width, logic [6:0] len);
    int n = (len > 64) ? 64 : int'(len);
    logic [8:0] r = '0;
    for (int i = 0; i < n; i++)
      if (h[i]) r[i % width] = ~r[i % width];
    return r;
  endfunction

  function automatic logic [1:0] inc2(logic [1:0] v);
    return (v == 2'd3) ? v : v + 2'd1;
  endfunction

  function automatic logic [1:0] dec2(logic [1:0] v);
    return (v == 2'd0) ? v : v - 2'd1;
  endfunction

  function automatic logic [2:0] inc3(logic [2:0] v);
    return (v == 3'd7) ? v : v + 3'd1;
  endfunction

  function automatic logic [2:0] dec3(logic [2:0] v);
    return (v == 3'd0) ? v : v - 3'd1;
  endfunction

  function automatic logic participates(int tbl);
    return enable[tbl + 1] && !sweep_on[tbl];
  endfunction

  function automatic logic [126:0] target_bits(fields_t f, index_t idx);
    return {f.source, f.mask, f.btype, f.taken, f.end_pos, idx, f.next, f.start};
  endfunction

  // OUTPUTS
  assign scan_out         = '0;
  assign ifu_valid        = out_valid & reset_n;
  assign ifu_target       = {error_flag, out_bits};
  assign ifu_squash_valid = squash_valid & reset_n;
  assign ifu_squash_idx   = squash_idx;
  assign be_credit        = credit_q & reset_n;

  task automatic observe();
    train_decide_now  = b_busy && b_phase == B_DECIDE;
    train_read_now    = b_busy && b_phase == B_WAIT && !red_valid_prev;
    train_write_now   = b_busy && b_phase == B_WRITE;
    train_waiting_now = b_busy && b_phase == B_WAIT;
    queue_count       = rq.size();
    enq_now           = enq;
    commit_now        = commit_ptr;
    stage_valid_now   = {s4.valid, s3.valid, s2.valid};
    stage_idx_now     = {s4.idx, s3.idx, s2.idx};
    for (int i = 0; i < 64; i++)
      entry_now[i] = {ftq[i].source, ftq[i].mask, ftq[i].btype, ftq[i].taken, ftq[i].end_pos, ftq[i].next, ftq[i].start};
    override_pending_now = 1'b0;
    if (s4.valid) begin
      addr_t       next, push_value;
      logic        push, pop;
      logic [63:0] word;
      predict_s4(s4, next, push, pop, push_value, word);
      if (next != s4.f.next) override_pending_now = 1'b1;
    end
    if (s3.valid && s3.part_btb) begin
      fields_t     f;
      logic [63:0] word;
      predict_s3(s3, f, word);
      if (f.end_pos != s3.f.end_pos || f.taken != s3.f.taken || f.next != s3.f.next) override_pending_now = 1'b1;
    end
  endtask

  // RESET
  task automatic do_reset();
    red_valid_prev = 1'b0;
    red_accepted_prev = 1'b0;
    fetch_addr     = '0;
    run            = 1'b0;
    hist           = '0;
    s2             = '0;
    s3             = '0;
    s4             = '0;
    for (int i = 0; i < UBTB_ENTRIES; i++) begin
      ub_valid[i]  = 1'b0;
      ub_tag[i]    = '0;
      ub_end[i]    = '0;
      ub_type[i]   = '0;
      ub_ctr[i]    = '0;
      ub_target[i] = '0;
    end
    ub_ptr = 0;
    for (int i = 0; i < 16; i++) ras[i] = '0;
    sp = '0;
    for (int i = 0; i < 64; i++) meta_valid[i] = '0;
    enq          = '0;
    fetch_ptr    = '0;
    commit_ptr   = '0;
    out_valid    = 1'b0;
    out_bits     = '0;
    squash_valid = 1'b0;
    squash_idx   = '0;
    error_flag   = 1'b0;
    rq.delete();
    b_busy       = 1'b0;
    b_phase      = B_DECIDE;
    owed         = 8;
    credit_q     = 1'b0;
    tage_len[0] = 7'd8;
    tage_len[1] = 7'd16;
    tage_len[2] = 7'd32;
    tage_len[3] = 7'd64;
    itt_len[0]  = 7'd8;
    itt_len[1]  = 7'd16;
    itt_len[2]  = 7'd32;
    enable = '1;
    for (int t = 0; t < 8; t++) begin
      sweep_on[t]  = 1'b1;
      sweep_row[t] = 0;
    end
    btb_alloc[0] = '0;
    btb_alloc[1] = '0;
    rec_due = 1'b0;
    count_s3_override = 0;
    count_s4_override = 0;
    count_redirect    = 0;
    count_ignored     = 0;
    count_update      = 0;
    count_update_changed = 0;
    count_override_squash   = 0;
    count_override_withdraw = 0;
    count_override_suppressed = 0;
    count_redirect_commit = 0;
    count_restart_commit = 0;
    count_restart_kept = 0;
    count_restart_outside = 0;
    count_full_after_redirect = 0;
    override_bits_last = '0;
    count_redirect_override_commit = 0;
    count_recovery_cancelled = 0;
    override_idx_last       = '0;
    override_stage_last     = 0;
  endtask

  // S3 PREDICTION
  task automatic predict_s3(input stage_t st, output fields_t f, output logic [63:0] word);
    addr_t       a    = st.f.start;
    logic [3:0]  s    = a[3:0];
    logic [42:0] line [2];
    logic        found = 1'b0;
    int          best_r = 16;
    logic [2:0]  best_type = '0;
    addr_t       best_target = '0;
    logic        cand_valid [2][4];
    int          cand_r     [2][4];
    logic        cand_taken [2][4];
    logic [2:0]  cand_type  [2][4];
    logic [2:0]  cand_prov  [2][4];
    logic [2:0]  cand_ctr   [2][4];
    logic [3:0]  cand_pos   [2][4];
    int          first_r;
    logic [2:0]  first_type = '0;
    logic [7:0]  first_byte = '0;

    line[0] = a[46:4];
    line[1] = a[46:4] + 43'd1;
    f = st.f;
    word = '0;

    // Candidates
    for (int li = 0; li < 2; li++) begin
      for (int w = 0; w < 4; w++) begin
        logic [31:0] way = st.btb_row[li][32*w +: 32];
        logic [3:0]  p = way[23:20];
        int          r;
        logic        h = line[li][0];
        cand_valid[li][w] = 1'b0;
        cand_taken[li][w] = 1'b0;
        cand_prov[li][w]  = '0;
        cand_ctr[li][w]   = '0;
        cand_type[li][w]  = way[19:17];
        cand_pos[li][w]   = p;
        cand_r[li][w]     = 0;
        if (!way[31] || way[30:24] != line[li][15:9]) continue;
        if (li == 0) begin
          if (p < s) continue;
          r = int'(p) - int'(s);
        end else begin
          if (p >= s) continue;
          r = int'(p) + 16 - int'(s);
        end
        cand_valid[li][w] = 1'b1;
        cand_r[li][w] = r;
        if (way[19:17] == 3'd0) begin
          logic [2:0] prov = '0;
          logic [2:0] ctr  = {1'b0, way[16:15]};
          for (int t = 4; t >= 1; t--) begin
            logic [15:0] entry = st.tage_row[t-1][h][16*p[1:0] +: 16];
            if (st.part_tage[t-1] && entry[15] && entry[14:7] == st.tage_tag[t-1]) begin
              prov = 3'(t);
              ctr  = entry[6:4];
              break;
            end
          end
          cand_prov[li][w]  = prov;
          cand_ctr[li][w]   = ctr;
          cand_taken[li][w] = (prov != 0) ? ctr[2] : ctr[1];
        end else begin
          cand_taken[li][w] = 1'b1;
        end
        if (cand_taken[li][w] && r < best_r) begin
          logic [46:0] branch = {line[li], p};
          best_r      = r;
          best_type   = way[19:17];
          best_target = {branch[46:15], way[14:0]};
          found       = 1'b1;
        end
      end
    end

    // First hit, taken or not
    first_r = 16;
    for (int li = 0; li < 2; li++)
      for (int w = 0; w < 4; w++)
        if (cand_valid[li][w] && cand_r[li][w] < first_r) begin
          first_r = cand_r[li][w];
          first_type = cand_type[li][w];
        end
    if (first_r < 16) first_byte = {1'b1, first_type, 4'(first_r)};

    if (found) begin
      f.end_pos = 4'(best_r);
      f.taken   = 1'b1;
      f.btype   = best_type;
      f.next    = best_target;
    end else begin
      f.end_pos = 4'd15;
      f.taken   = 1'b0;
      f.btype   = 3'd0;
      f.next    = a + 47'd16;
    end
    f.source = 2'd2;
    f.mask = '0;
    for (int li = 0; li < 2; li++)
      for (int w = 0; w < 4; w++)
        if (cand_valid[li][w] && cand_type[li][w] == 3'd0 && cand_r[li][w] <= int'(f.end_pos))
          f.mask[cand_r[li][w]] = 1'b1;

    // Meta slots
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 4; e++) begin
        int sel_li = -1;
        int sel_w = -1;
        int sel_r = 16;
        for (int li = 0; li < 2; li++) begin
          if (line[li][0] != 1'(h)) continue;
          for (int w = 0; w < 4; w++) begin
            if (!cand_valid[li][w] || cand_type[li][w] != 3'd0) continue;
            if (cand_pos[li][w][1:0] != 2'(e)) continue;
            if (cand_r[li][w] > int'(f.end_pos)) continue;
            if (cand_r[li][w] < sel_r) begin
              sel_r = cand_r[li][w];
              sel_li = li;
              sel_w = w;
            end
          end
        end
        if (sel_li >= 0)
          word[8*(4*h+e) +: 7] = {cand_ctr[sel_li][sel_w], cand_prov[sel_li][sel_w], 1'b1};
      end
    end
    for (int j = 0; j < 8; j++) word[8*j+7] = first_byte[j];
  endtask

  // S4 PREDICTION
  task automatic predict_s4(input stage_t st, output addr_t next, output logic push, output logic pop,
                            output addr_t push_value, output logic [63:0] word);
    fields_t     e4 = st.f;
    int          prov = 0;
    logic [63:0] pent = '0;
    next = e4.next;
    push = 1'b0;
    pop = 1'b0;
    push_value = '0;
    for (int tb = 3; tb >= 1; tb--) begin
      logic [63:0] en = st.itt_row[tb-1];
      if (st.part_itt[tb-1] && en[63] && en[62:53] == st.itt_tag[tb-1]) begin
        prov = tb;
        pent = en;
        break;
      end
    end
    if (e4.taken) begin
      if (st.ras_en && e4.btype == 3'd3) begin
        next = ras[sp];
        pop = 1'b1;
      end
      if (st.ras_en && (e4.btype == 3'd2 || e4.btype == 3'd5)) begin
        push = 1'b1;
        push_value = e4.start + 47'(e4.end_pos) + 47'd1;
      end
      if ((e4.btype == 3'd4 || e4.btype == 3'd5) && prov != 0)
        next = pent[49:3];
    end
    word = {2'b00, sp, (prov != 0) ? pent[52:51] : 2'b00, 2'(prov),
            st.itt_tag[2], st.itt_tag[1], st.itt_tag[0],
            st.itt_idx[2], st.itt_idx[1], st.itt_idx[0]};
  endtask

  // TABLE UPDATE
  // Rows that an update may write, and the allocation pointers
  function automatic logic [963:0] update_rows();
    addr_t       a = b_meta[0][46:0];
    logic [42:0] l0 = a[46:4];
    logic [42:0] l1 = a[46:4] + 43'd1;
    logic [963:0] v;
    v[127:0]   = btb[l0[0]][l0[8:1]];
    v[255:128] = btb[l1[0]][l1[8:1]];
    v[259:256] = {btb_alloc[1], btb_alloc[0]};
    for (int tb = 0; tb < 4; tb++)
      for (int h = 0; h < 2; h++)
        v[260 + 64*(2*tb+h) +: 64] = tage[tb][h][b_meta[1][16*tb +: 8]];
    for (int tb = 0; tb < 3; tb++)
      v[772 + 64*tb +: 64] = itt[tb][b_meta[3][8*tb +: 8]];
    return v;
  endfunction

  task automatic table_update();
    logic [95:0]  pkt  = b_pkt;
    logic [3:0]   o    = pkt[10:7];
    logic         t    = pkt[11];
    logic [2:0]   y    = pkt[14:12];
    addr_t        tgt  = pkt[61:15];
    logic [15:0]  m    = pkt[77:62];
    logic [15:0]  k    = pkt[93:78];
    addr_t        a    = b_meta[0][46:0];
    logic [3:0]   s    = a[3:0];
    logic [42:0]  line [2];
    logic [127:0] row [2];
    logic [127:0] row_read [2];
    logic         at_o = 1'b0;

    // BTB
    line[0] = a[46:4];
    line[1] = a[46:4] + 43'd1;
    if (b_part[T_BTB]) begin
      for (int li = 0; li < 2; li++) begin
        row[li] = btb[line[li][0]][line[li][8:1]];
        row_read[li] = row[li];
      end
      for (int li = 0; li < 2; li++) begin
        for (int w = 0; w < 4; w++) begin
          logic [31:0] way = row[li][32*w +: 32];
          logic [3:0]  p = way[23:20];
          int          r;
          if (!way[31] || way[30:24] != line[li][15:9]) continue;
          if (li == 0) begin
            if (p < s) continue;
            r = int'(p) - int'(s);
          end else begin
            if (p >= s) continue;
            r = int'(p) + 16 - int'(s);
          end
          if (r > int'(o)) continue;
          if (r == int'(o) && t) begin
            at_o = 1'b1;
            way[19:17] = y;
            way[14:0]  = tgt[14:0];
            if (y == 3'd0)
              way[16:15] = k[r] ? inc2(way[16:15]) : dec2(way[16:15]);
          end else if (m[r]) begin
            way[19:17] = 3'd0;
            way[16:15] = k[r] ? inc2(way[16:15]) : dec2(way[16:15]);
          end else begin
            way[31] = 1'b0;
          end
          row[li][32*w +: 32] = way;
        end
      end
      if (t && !at_o) begin
        addr_t       ao = a + 47'(o);
        int          li = (ao[46:4] == line[0]) ? 0 : 1;
        logic        bank = line[li][0];
        int          w = -1;
        for (int i = 0; i < 4; i++)
          if (w < 0 && !row_read[li][32*i + 31]) w = i;
        if (w < 0) begin
          w = int'(btb_alloc[bank]);
          btb_alloc[bank] = btb_alloc[bank] + 2'd1;
        end
        row[li][32*w +: 32] = {1'b1, line[li][15:9], ao[3:0], y, (y == 3'd0) ? 2'd2 : 2'd3, tgt[14:0]};
      end
      for (int li = 0; li < 2; li++)
        btb[line[li][0]][line[li][8:1]] = row[li];
    end

    // TAGE
    if (b_meta_valid[0] && b_meta_valid[1]) begin
      logic [63:0] w2 = b_meta[1];
      logic [63:0] w3 = b_meta[2];
      logic [7:0]  ti [4];
      logic [7:0]  tt [4];
      logic [63:0] trow [4][2];
      logic        may [5];
      may[0] = 1'b0;
      for (int tb = 0; tb < 4; tb++) begin
        ti[tb] = w2[16*tb +: 8];
        tt[tb] = w2[16*tb + 8 +: 8];
        may[tb+1] = b_part[T_TAGE1 + tb];
        for (int h = 0; h < 2; h++) trow[tb][h] = tage[tb][h][ti[tb]];
      end
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < 4; e++) begin
          int          rr = -1;
          logic        d;
          logic [7:0]  slot = w3[8*(4*h+e) +: 8];
          logic        used = slot[0];
          int          prov = int'(slot[3:1]);
          logic        ptaken = (prov != 0) ? slot[6] : slot[5];
          logic        mis;
          for (int r = 0; r <= int'(o); r++) begin
            addr_t br = a + 47'(r);
            if (rr < 0 && m[r] && br[4] == 1'(h) && br[1:0] == 2'(e)) rr = r;
          end
          if (rr < 0) continue;
          d = k[rr];
          if (used && prov != 0 && may[prov]) begin
            logic [15:0] en = trow[prov-1][h][16*e +: 16];
            if (en[15] && en[14:7] == tt[prov-1]) begin
              en[6:4] = d ? inc3(en[6:4]) : dec3(en[6:4]);
              en[3:2] = (ptaken == d) ? inc2(en[3:2]) : dec2(en[3:2]);
              trow[prov-1][h][16*e +: 16] = en;
            end
          end
          mis = used ? (ptaken != d) : d;
          if (mis && prov < 4 && may[prov+1]) begin
            logic [15:0] en = trow[prov][h][16*e +: 16];
            if (!en[15] || en[3:2] == 2'd0)
              en = {1'b1, tt[prov], d ? 3'd4 : 3'd3, 2'd0, 2'd0};
            else
              en[3:2] = en[3:2] - 2'd1;
            trow[prov][h][16*e +: 16] = en;
          end
        end
      end
      for (int tb = 0; tb < 4; tb++)
        if (may[tb+1])
          for (int h = 0; h < 2; h++) tage[tb][h][ti[tb]] = trow[tb][h];
    end

    // ITTAGE
    if (b_meta_valid[2] && t && (y == 3'd4 || y == 3'd5)) begin
      logic [63:0] w4 = b_meta[3];
      int          prov = int'(w4[55:54]);
      logic [7:0]  ii [3];
      logic [9:0]  it [3];
      logic        may [4];
      may[0] = 1'b0;
      for (int tb = 0; tb < 3; tb++) begin
        ii[tb] = w4[8*tb +: 8];
        it[tb] = w4[24 + 10*tb +: 10];
        may[tb+1] = b_part[T_ITT1 + tb];
      end
      if (prov != 0 && may[prov]) begin
        logic [63:0] en = itt[prov-1][ii[prov-1]];
        if (en[63] && en[62:53] == it[prov-1]) begin
          if (en[49:3] == tgt) begin
            en[52:51] = inc2(en[52:51]);
            en[50] = 1'b1;
          end else begin
            en[50] = 1'b0;
            if (en[52:51] == 2'd0) en[49:3] = tgt;
            else en[52:51] = en[52:51] - 2'd1;
          end
          itt[prov-1][ii[prov-1]] = en;
        end
      end
      if (b_fields.next != tgt && prov < 3 && may[prov+1]) begin
        logic [63:0] en = itt[prov][ii[prov]];
        if (!en[63] || !en[50])
          en = {1'b1, it[prov], 2'd0, 1'b0, tgt, 3'd0};
        else
          en[50] = 1'b0;
        itt[prov][ii[prov]] = en;
      end
    end
  endtask

  // ONE CYCLE
  task automatic do_cycle();
    // East register decode
    logic        rv       = red_valid_q;
    addr_t       r_target = red_q[46:0];
    index_t      r_e      = red_q[53:47];
    logic        r_taken  = red_q[58];
    logic [1:0]  r_kind   = red_q[63:62];
    logic        red01    = rv && r_kind < 2;
    logic        acc01    = red01 && in_window(r_e, commit_ptr, fetch_ptr);
    logic        restart  = rv && r_kind >= 2;
    logic        red_acc  = acc01 || restart;
    logic        err_set  = red01 && !acc01;

    logic        pop = 1'b0;
    logic        commit_go = 1'b0;
    index_t      commit_after = commit_ptr;
    index_t      restart_point;
    logic        restart_inside;
    logic        train_r = 1'b0;
    logic        train_w = 1'b0;
    b_phase_t    b_phase_next = b_phase;
    logic        cfg_go = 1'b0;
    logic        ub_clear = restart && r_kind == 2'd3;
    logic        ub_write = 1'b0;
    int          ub_sel = 0;
    logic        ub_new_valid = 1'b0;
    logic [3:0]  ub_new_end = '0;
    logic [2:0]  ub_new_type = '0;
    logic [1:0]  ub_new_ctr = '0;
    addr_t       ub_new_target = '0;
    logic [15:0] ub_new_tag = '0;
    logic        ub_advance = 1'b0;
    logic        hold;

    logic        s4_ovr_raw = 1'b0;
    addr_t       s4_next = '0;
    logic        s4_push = 1'b0;
    logic        s4_pop = 1'b0;
    addr_t       s4_push_value = '0;
    logic [63:0] s4_word = '0;
    logic        s3_ovr_raw = 1'b0;
    fields_t     s3_f;
    logic [63:0] s3_word = '0;
    logic [63:0] s2_word = '0;
    logic        ovr4, ovr3, suppressed;
    logic        rec_was_due;
    logic        s1_go;
    fields_t     s1_f;
    stage_t      s1_blk;
    logic        acc;
    index_t      f;
    logic        sq_set = 1'b0;
    index_t      sq_idx_new = squash_idx;
    logic        out_valid_new;
    logic [126:0] out_bits_new = out_bits;
    index_t      fetch_new;
    index_t      enq_new = enq;
    logic [127:0] hist_new = hist;
    addr_t       fetch_addr_new = fetch_addr;
    logic        run_new = run;
    logic [3:0]  sp_new = sp;
    logic        credit_new;
    logic        has_a, a_read, move, queue_full;
    logic [95:0] a_pkt = '0;
    logic [3:0][63:0] a_meta = '0;
    logic [2:0]  a_meta_valid = '0;

    // Training stage B
    if (b_busy) begin
      case (b_phase)
        B_DECIDE: begin
          logic [1:0] tag = b_pkt[95:94];
          if (tag == 2'd1) begin
            cfg_go = 1'b1;
            pop = 1'b1;
          end else begin
            index_t c = b_pkt[6:0];
            if (in_window(c, commit_ptr, fetch_ptr)) begin
              logic [3:0]  o   = b_pkt[10:7];
              logic        t   = b_pkt[11];
              logic [2:0]  y   = b_pkt[14:12];
              addr_t       tgt = b_pkt[61:15];
              fields_t     fe  = ftq[c[5:0]];
              addr_t       a   = b_meta[0][46:0];
              addr_t       n   = t ? tgt : a + 47'(o) + 47'd1;
              logic [15:0] m   = b_pkt[77:62];
              logic [15:0] k   = b_pkt[93:78];
              logic        need;
              int          hit = -1;

              commit_go = 1'b1;
              commit_after = c + 7'd1;
              b_fields = fe;

              // uBTB training
              if (enable[0]) begin
                for (int i = 0; i < UBTB_ENTRIES; i++)
                  if (hit < 0 && ub_valid[i] && ub_tag[i] == a[15:0]) hit = i;
                if (t) begin
                  ub_write = 1'b1;
                  ub_new_valid = 1'b1;
                  ub_new_tag = a[15:0];
                  ub_new_end = o;
                  ub_new_type = y;
                  ub_new_target = tgt;
                  if (hit >= 0) begin
                    ub_sel = hit;
                    if (y != 3'd0) ub_new_ctr = 2'd3;
                    else if (ub_end[hit] == o) ub_new_ctr = inc2(ub_ctr[hit]);
                    else ub_new_ctr = 2'd2;
                  end else begin
                    ub_sel = ub_ptr;
                    ub_new_ctr = (y == 3'd0) ? 2'd2 : 2'd3;
                    ub_advance = 1'b1;
                  end
                end else if (hit >= 0 && ub_end[hit] <= o) begin
                  ub_write = 1'b1;
                  ub_sel = hit;
                  ub_new_tag = ub_tag[hit];
                  ub_new_end = ub_end[hit];
                  ub_new_type = ub_type[hit];
                  ub_new_target = ub_target[hit];
                  if (ub_type[hit] == 3'd0) begin
                    ub_new_valid = 1'b1;
                    ub_new_ctr = dec2(ub_ctr[hit]);
                  end else begin
                    ub_new_valid = 1'b0;
                    ub_new_ctr = ub_ctr[hit];
                  end
                end
              end

              // Update decision: wanted, and some table can change
              need = (fe.end_pos != o) || (fe.taken != t) || (fe.next != n);
              if (b_meta_valid[0] && b_meta_valid[1]) begin
                for (int j = 0; j < 8; j++) begin
                  logic [7:0] slot = b_meta[2][8*j +: 8];
                  if (!slot[0]) continue;
                  if (slot[3:1] != 3'd0) begin
                    if (slot[6:4] != 3'd0 && slot[6:4] != 3'd7) need = 1'b1;
                  end else begin
                    if (slot[5:4] != 2'd0 && slot[5:4] != 2'd3) need = 1'b1;
                  end
                end
              end
              if (b_meta_valid[2] && t && (y == 3'd4 || y == 3'd5) &&
                  b_meta[3][55:54] != 2'd0 && b_meta[3][57:56] != 2'd3)
                need = 1'b1;
              begin
                logic [7:0]  first;
                logic        btb_change;
                logic        tage_change = 1'b0;
                logic        itt_change;
                logic        same_at_o;
                for (int j = 0; j < 8; j++) first[j] = b_meta[2][8*j+7];
                same_at_o = t && first[6:4] == y && (y == 3'd1 || y == 3'd2 || y == 3'd6 || y == 3'd7) &&
                            fe.next[14:0] == tgt[14:0];
                if (!b_meta_valid[1]) btb_change = t;
                else if (first[7] && first[3:0] < o) btb_change = 1'b1;
                else if (first[7] && first[3:0] == o) btb_change = !same_at_o;
                else btb_change = t;
                btb_change = btb_change && participates(T_BTB);
                if (b_meta_valid[0] && b_meta_valid[1]) begin
                  for (int h = 0; h < 2; h++) begin
                    for (int e = 0; e < 4; e++) begin
                      int          rr = -1;
                      logic        d;
                      logic [7:0]  slot = b_meta[2][8*(4*h+e) +: 8];
                      logic        used = slot[0];
                      int          prov = int'(slot[3:1]);
                      logic        ptaken = (prov != 0) ? slot[6] : slot[5];
                      logic        mis;
                      for (int r = 0; r <= int'(o); r++) begin
                        addr_t br = a + 47'(r);
                        if (rr < 0 && m[r] && br[4] == 1'(h) && br[1:0] == 2'(e)) rr = r;
                      end
                      if (rr < 0) continue;
                      d = k[rr];
                      mis = used ? (ptaken != d) : d;
                      if (used && prov != 0 && participates(T_TAGE1 + prov - 1)) tage_change = 1'b1;
                      if (mis && prov < 4 && participates(T_TAGE1 + prov)) tage_change = 1'b1;
                    end
                  end
                end
                begin
                  int prov = int'(b_meta[3][55:54]);
                  itt_change = b_meta_valid[2] && t && (y == 3'd4 || y == 3'd5) &&
                               ((prov != 0 && participates(T_ITT1 + prov - 1)) ||
                                (fe.next != tgt && prov < 3 && participates(T_ITT1 + prov)));
                end
                need = need && (btb_change || tage_change || itt_change);
              end
              if (need) b_phase_next = B_WAIT;
              else pop = 1'b1;
            end else begin
              err_set = 1'b1;
              pop = 1'b1;
            end
          end
        end
        B_WAIT: begin
          if (!red_valid_prev) begin
            train_r = 1'b1;
            for (int tb = 0; tb < 8; tb++) b_part[tb] = participates(tb);
            if (!rv) b_phase_next = B_WRITE;
          end
        end
        B_WRITE: begin
          train_w = 1'b1;
          pop = 1'b1;
        end
      endcase
    end

    // Restart point, checked against the commit pointer after this cycle's commit
    restart_inside = index_t'(r_e - commit_after) <= index_t'(fetch_ptr - commit_after);
    restart_point = restart_inside ? r_e : commit_after;
    if (restart && !restart_inside) err_set = 1'b1;

    // The first block after an accepted redirect may take the 64th slot
    hold = (index_t'(enq - commit_ptr) == 7'd63 && !red_accepted_prev) || (index_t'(enq - commit_ptr) == 7'd64) || train_r || train_w;

    // S4
    if (s4.valid) begin
      predict_s4(s4, s4_next, s4_push, s4_pop, s4_push_value, s4_word);
      s4_ovr_raw = (s4_next != s4.f.next);
    end

    // S3
    s3_f = s3.f;
    if (s3.valid && s3.part_btb) begin
      predict_s3(s3, s3_f, s3_word);
      s3_ovr_raw = (s3_f.end_pos != s3.f.end_pos) || (s3_f.taken != s3.f.taken) || (s3_f.next != s3.f.next);
    end

    // S2
    if (s2.valid)
      for (int tb = 0; tb < 4; tb++) s2_word[16*tb +: 16] = {s2.tage_tag[tb], s2.tage_idx[tb]};

    ovr4 = s4.valid && s4_ovr_raw && !red_acc;
    ovr3 = s3.valid && s3_ovr_raw && !red_acc && !ovr4;
    suppressed = red_acc && ((s4.valid && s4_ovr_raw) || (s3.valid && s3_ovr_raw));

    // S1
    s1_go = run && !red_acc && !ovr4 && !ovr3 && !hold;
    s1_blk = '0;
    s1_f = '0;
    if (s1_go) begin
      addr_t a = fetch_addr;
      int    hit = -1;
      logic [42:0] l0 = a[46:4];
      logic [42:0] l1 = a[46:4] + 43'd1;
      if (enable[0])
        for (int i = 0; i < UBTB_ENTRIES; i++)
          if (hit < 0 && ub_valid[i] && ub_tag[i] == a[15:0]) hit = i;
      s1_f.start = a;
      s1_f.end_pos = 4'd15;
      s1_f.taken = 1'b0;
      s1_f.next = a + 47'd16;
      s1_f.btype = 3'd0;
      s1_f.mask = '0;
      s1_f.source = 2'd0;
      if (hit >= 0) begin
        s1_f.source = 2'd1;
        if (ub_type[hit] == 3'd0) s1_f.mask[ub_end[hit]] = 1'b1;
        if (ub_type[hit] != 3'd0 || ub_ctr[hit] >= 2'd2) begin
          s1_f.end_pos = ub_end[hit];
          s1_f.taken = 1'b1;
          s1_f.next = ub_target[hit];
          s1_f.btype = ub_type[hit];
        end
      end
      s1_blk.valid = 1'b1;
      s1_blk.idx = enq;
      s1_blk.f = s1_f;
      s1_blk.part_btb = participates(T_BTB);
      s1_blk.ras_en = enable[9];
      for (int tb = 0; tb < 4; tb++) begin
        logic [8:0] f8 = fold(hist, 8, tage_len[tb]);
        logic [8:0] f7 = fold(hist, 7, tage_len[tb]);
        s1_blk.part_tage[tb] = participates(T_TAGE1 + tb);
        s1_blk.tage_idx[tb] = a[7:0] ^ a[15:8] ^ f8[7:0];
        s1_blk.tage_tag[tb] = a[23:16] ^ {1'b0, f7[6:0]};
        for (int h = 0; h < 2; h++) s1_blk.tage_row[tb][h] = tage[tb][h][s1_blk.tage_idx[tb]];
      end
      for (int tb = 0; tb < 3; tb++) begin
        logic [8:0] f8 = fold(hist, 8, itt_len[tb]);
        logic [8:0] f9 = fold(hist, 9, itt_len[tb]);
        s1_blk.part_itt[tb] = participates(T_ITT1 + tb);
        s1_blk.itt_idx[tb] = a[7:0] ^ a[15:8] ^ f8[7:0];
        s1_blk.itt_tag[tb] = a[25:16] ^ {1'b0, f9};
        s1_blk.itt_row[tb] = itt[tb][s1_blk.itt_idx[tb]];
      end
      s1_blk.btb_row[0] = btb[l0[0]][l0[8:1]];
      s1_blk.btb_row[1] = btb[l1[0]][l1[8:1]];
    end

    // Fetch address, queue pointers and history
    if (red_acc) begin
      fetch_addr_new = r_target;
      run_new = 1'b1;
    end else if (ovr4) begin
      fetch_addr_new = s4_next;
    end else if (ovr3) begin
      fetch_addr_new = s3_f.next;
    end else if (s1_go) begin
      fetch_addr_new = s1_f.next;
    end

    if (acc01) begin
      int n = int'(index_t'(enq - r_e));
      enq_new = r_e + 7'd1;
      hist_new = {127'(hist >> n), r_taken};
    end else if (restart) begin
      enq_new = restart_point;
      hist_new = '0;
    end else if (ovr4) begin
      int n = int'(index_t'(enq - s4.idx));
      enq_new = s4.idx + 7'd1;
      hist_new = {127'(hist >> n), s4.f.taken};
    end else if (ovr3) begin
      int n = int'(index_t'(enq - s3.idx));
      enq_new = s3.idx + 7'd1;
      hist_new = {127'(hist >> n), s3_f.taken};
    end else if (s1_go) begin
      enq_new = enq + 7'd1;
      hist_new = {hist[126:0], s1_f.taken};
    end

    // Output register, fetch pointer and squash
    acc = out_valid && ifu_ready;
    f = fetch_ptr + 7'(acc);
    fetch_new = f;
    out_valid_new = 1'b0;
    if (red_acc) begin
      fetch_new = acc01 ? r_e + 7'd1 : restart_point;
      sq_set = 1'b1;
      sq_idx_new = fetch_new;
    end else begin
      logic   any_ovr = ovr4 || ovr3;
      index_t x = ovr4 ? s4.idx : s3.idx;
      if (any_ovr) begin
        override_idx_last = x;
        override_stage_last = ovr4 ? 4 : 3;
      end
      if (any_ovr && in_window(x, commit_ptr, f)) begin
        fetch_new = x;
        sq_set = 1'b1;
        sq_idx_new = x;
        count_override_squash++;
      end else if (any_ovr && f == x) begin
        fetch_new = f;
        count_override_withdraw++;
      end else if (in_window(f, commit_ptr, enq)) begin
        out_valid_new = 1'b1;
        out_bits_new = target_bits(ftq[f[5:0]], f);
      end
    end

    // Return stack
    if (restart) begin
      sp_new = '0;
    end else if (rec_due) begin
      logic [3:0] ptr = rec_s4_valid ? rec_s4_word[61:58] : sp;
      logic [1:0] k  = rec_redirect[63:62];
      logic       tk = rec_redirect[58];
      logic [2:0] ty = rec_redirect[61:59];
      logic [3:0] o  = rec_redirect[57:54];
      if (k == 2'd0 && tk && (ty == 3'd2 || ty == 3'd5)) begin
        ptr = ptr + 4'd1;
        ras[ptr] = rec_s1_word[46:0] + 47'(o) + 47'd1;
      end else if (k == 2'd0 && tk && ty == 3'd3) begin
        ptr = ptr - 4'd1;
      end
      sp_new = ptr;
    end else if (s4.valid && !red_acc) begin
      if (s4_pop) sp_new = sp - 4'd1;
      if (s4_push) begin
        sp_new = sp + 4'd1;
        ras[sp_new] = s4_push_value;
      end
    end

    // Recovery reads for the next cycle
    rec_was_due = rec_due;
    rec_due = acc01;
    if (acc01) begin
      rec_redirect = red_q;
      rec_s1_word = meta[r_e[5:0]][0];
      rec_s4_word = meta[r_e[5:0]][3];
      rec_s4_valid = meta_valid[r_e[5:0]][2];
    end

    // Resolve queue, stage A and credits
    queue_full = rq.size() >= 8;
    has_a = rq.size() > (b_busy ? 1 : 0);
    a_read = has_a && !red01;
    move = a_read && (!b_busy || pop);
    if (a_read) begin
      a_pkt = rq[b_busy ? 1 : 0];
      a_meta = {meta[a_pkt[5:0]][3], meta[a_pkt[5:0]][2], meta[a_pkt[5:0]][1], meta[a_pkt[5:0]][0]};
      a_meta_valid = meta_valid[a_pkt[5:0]];
    end
    credit_new = (owed > 0) || pop;
    owed = owed + int'(pop) - int'(credit_new);

    // Meta and FTQ writes
    if (s2.valid && !red_acc && !ovr4 && !ovr3) begin
      meta[s2.idx[5:0]][1] = s2_word;
      meta_valid[s2.idx[5:0]][0] = 1'b1;
    end
    if (s3.valid && s3.part_btb && !red_acc && !ovr4) begin
      meta[s3.idx[5:0]][2] = s3_word;
      meta_valid[s3.idx[5:0]][1] = 1'b1;
    end
    if (s4.valid && !red_acc) begin
      meta[s4.idx[5:0]][3] = s4_word;
      meta_valid[s4.idx[5:0]][2] = 1'b1;
    end
    if (ovr4) begin
      ftq[s4.idx[5:0]].next = s4_next;
      ftq[s4.idx[5:0]].source = 2'd3;
      override_bits_last = target_bits(ftq[s4.idx[5:0]], s4.idx);
      count_s4_override++;
    end else if (ovr3) begin
      ftq[s3.idx[5:0]] = s3_f;
      override_bits_last = target_bits(s3_f, s3.idx);
      count_s3_override++;
    end
    if (s1_go) begin
      ftq[enq[5:0]] = s1_f;
      meta[enq[5:0]][0] = {17'd0, s1_f.start};
      meta_valid[enq[5:0]] = '0;
    end

    // Stage movement
    s4 = '0;
    if (s3.valid && !red_acc && !ovr4) begin
      s4 = s3;
      if (ovr3) s4.f = s3_f;
    end
    if (s2.valid && !red_acc && !ovr4 && !ovr3) s3 = s2;
    else s3 = '0;
    s2 = s1_blk;

    // Table writes
    if (train_w) begin
      logic [963:0] rows_before = update_rows();
      table_update();
      count_update++;
      if (update_rows() != rows_before) count_update_changed++;
    end
    for (int tb = 0; tb < 8; tb++) begin
      if (!sweep_on[tb]) continue;
      if (tb == T_BTB) begin
        btb[0][sweep_row[tb]] = '0;
        btb[1][sweep_row[tb]] = '0;
      end else if (tb < T_ITT1) begin
        tage[tb-1][0][sweep_row[tb]] = '0;
        tage[tb-1][1][sweep_row[tb]] = '0;
      end else begin
        itt[tb-T_ITT1][sweep_row[tb]] = '0;
      end
      if (sweep_row[tb] == 255) sweep_on[tb] = 1'b0;
      else sweep_row[tb]++;
    end

    // uBTB writes
    if (ub_write && !ub_clear) begin
      ub_valid[ub_sel]  = ub_new_valid;
      ub_tag[ub_sel]    = ub_new_tag;
      ub_end[ub_sel]    = ub_new_end;
      ub_type[ub_sel]   = ub_new_type;
      ub_ctr[ub_sel]    = ub_new_ctr;
      ub_target[ub_sel] = ub_new_target;
      if (ub_advance) ub_ptr = (ub_ptr + 1) % UBTB_ENTRIES;
    end

    // Configuration
    if (cfg_go) begin
      tage_len[0] = b_pkt[6:0];
      tage_len[1] = b_pkt[13:7];
      tage_len[2] = b_pkt[20:14];
      tage_len[3] = b_pkt[27:21];
      itt_len[0]  = b_pkt[34:28];
      itt_len[1]  = b_pkt[41:35];
      itt_len[2]  = b_pkt[48:42];
      enable      = b_pkt[58:49];
      if (b_pkt[59]) ub_clear = 1'b1;
      for (int tb = 0; tb < 8; tb++) begin
        if (b_pkt[60 + tb]) begin
          sweep_on[tb] = 1'b1;
          sweep_row[tb] = 0;
        end
      end
    end
    if (ub_clear)
      for (int i = 0; i < UBTB_ENTRIES; i++) ub_valid[i] = 1'b0;

    // Training stages advance
    if (pop) begin
      void'(rq.pop_front());
      b_busy = 1'b0;
      b_phase_next = B_DECIDE;
    end
    b_phase = b_phase_next;
    if (move) begin
      b_busy = 1'b1;
      b_phase = B_DECIDE;
      b_pkt = a_pkt;
      b_meta = a_meta;
      b_meta_valid = a_meta_valid;
    end
    if (res_valid_q) begin
      if (queue_full || res_q[95]) err_set = 1'b1;
      else rq.push_back(res_q);
    end

    // Registers
    if (acc01 || restart) count_redirect++;
    if (suppressed) count_override_suppressed++;
    if (red_acc && commit_go) count_redirect_commit++;
    if (restart && commit_go) count_restart_commit++;
    if (restart && restart_point != commit_after) count_restart_kept++;
    if (restart && !restart_inside) count_restart_outside++;
    if (red_accepted_prev && index_t'(enq - commit_ptr) == 7'd64) count_full_after_redirect++;
    if (suppressed && commit_go) count_redirect_override_commit++;
    if (restart && rec_was_due) count_recovery_cancelled++;
    if (red01 && !acc01) count_ignored++;
    fetch_addr   = fetch_addr_new;
    run          = run_new;
    hist         = hist_new;
    enq          = enq_new;
    fetch_ptr    = fetch_new;
    if (commit_go) commit_ptr = commit_after;
    sp           = sp_new;
    out_valid    = out_valid_new;
    out_bits     = out_bits_new;
    squash_valid = sq_set;
    squash_idx   = sq_idx_new;
    credit_q     = credit_new;
    if (err_set) error_flag = 1'b1;
    red_valid_prev = rv;
    red_accepted_prev = red_acc;
  endtask

  // The logic runs on rst_n delayed by one register. It still acts in the first cycle with rst_n low,
  // and its last reset edge ends the first cycle with rst_n high. The east valid registers take rst_n.
  always @(posedge clk) begin
    if (!reset_n) do_reset();
    else do_cycle();
    red_valid_q = rst_n && be_redirect_valid;
    red_q       = be_redirect;
    res_valid_q = rst_n && be_resolve_valid;
    res_q       = be_resolve;
    reset_n     = rst_n;
    observe();
  end

endmodule
