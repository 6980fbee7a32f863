// Packet encoders and synthetic programs of the eyre_bpu testbench.
package bpu_tb_pkg;

  typedef logic [46:0] addr_t;
  typedef logic [6:0]  index_t;

  localparam int UBTB_ENTRIES = 24;    // default of the design's parameter

  // BRANCH TYPES
  localparam int COND  = 0;
  localparam int JUMP  = 1;
  localparam int CALL  = 2;
  localparam int RET   = 3;
  localparam int IJUMP = 4;
  localparam int ICALL = 5;

  // REDIRECT KINDS
  localparam int MISPREDICT = 0;
  localparam int REPLAY     = 1;
  localparam int RESTART    = 2;
  localparam int FLUSH      = 3;

  typedef enum int {ALWAYS, NEVER, LOOP, PHASE, RANDOM, FOLLOW} behaviour_t;

  typedef struct packed {
    logic [3:0]  o;
    logic        t;
    logic [2:0]  y;
    addr_t       target;
    logic [15:0] m;
    logic [15:0] k;
    addr_t       next;
    logic        mispredicted;
  } outcome_t;

  typedef struct packed {
    index_t      idx;
    addr_t       start;
    addr_t       next;
    logic [3:0]  end_pos;
    logic        taken;
    logic [2:0]  btype;
    logic [15:0] mask;
    logic [1:0]  source;
    logic        executed;
    logic        forced;
    logic        head_replay;
    outcome_t    out;
    longint      accept_cycle;
    longint      exec_cycle;
    int          delay;
  } held_t;

  // PACKETS
  function automatic logic [63:0] redirect_packet(int kind, index_t e, outcome_t out);
    return {2'(kind), out.y, out.t, out.o, e, out.next};
  endfunction

  // A restart names the first entry that no commit already sent covers
  function automatic logic [63:0] restart_packet(int kind, index_t e, addr_t target);
    return {2'(kind), 8'd0, e, target};
  endfunction

  function automatic logic [95:0] commit_packet(index_t c, outcome_t out);
    return {2'd0, out.k, out.m, out.target, out.y, out.t, out.o, c};
  endfunction

  function automatic logic [95:0] config_packet(logic [6:0] tage1, logic [6:0] tage2, logic [6:0] tage3,
                                                logic [6:0] tage4, logic [6:0] itt1, logic [6:0] itt2,
                                                logic [6:0] itt3, logic [9:0] enables, logic [8:0] invalidate,
                                                logic [25:0] spare = '0);
    return {2'd1, spare, invalidate, enables, itt3, itt2, itt1, tage4, tage3, tage2, tage1};
  endfunction

  function automatic logic [95:0] default_config(logic [8:0] invalidate = '0);
    return config_packet(7'd8, 7'd16, 7'd32, 7'd64, 7'd8, 7'd16, 7'd32, 10'h3ff, invalidate);
  endfunction

  // BRANCH SITE
  class branch_site;
    int         kind;
    addr_t      target;
    addr_t      targets[$];
    behaviour_t how;
    int         period;
    int         percent;
    int         count;
    int         select_period;
    branch_site source;          // FOLLOW and indirect selection: another branch's last direction
    bit         invert;
    bit         last;

    function new(int kind, addr_t target, behaviour_t how = ALWAYS, int period = 1, int percent = 50);
      this.kind = kind;
      this.target = target;
      this.how = how;
      this.period = (period < 1) ? 1 : period;
      this.percent = percent;
      this.count = 0;
      this.select_period = 1;
      this.source = null;
      this.invert = 1'b0;
      this.last = 1'b0;
    endfunction

    function bit decide();
      bit taken;
      case (how)
        ALWAYS: taken = 1'b1;
        NEVER:  taken = 1'b0;
        LOOP:   taken = (count % period) != period - 1;
        PHASE:  taken = ((count / period) % 2) == 0;
        FOLLOW: begin
          bit followed = 1'b0;
          if (source != null) followed = source.last;
          taken = followed ^ invert;
        end
        default: taken = $urandom_range(99) < percent;
      endcase
      count++;
      last = taken;
      return taken;
    endfunction

    function addr_t pick();
      addr_t chosen = target;
      int    which = (count / select_period);
      if (source != null) begin
        bit followed = source.last;
        which = followed ? 1 : 0;
      end
      if (targets.size() > 0) chosen = targets[which % targets.size()];
      count++;
      return chosen;
    endfunction
  endclass

  function automatic branch_site site(int kind, addr_t target, behaviour_t how = ALWAYS, int period = 1);
    branch_site b = new(kind, target, how, period);
    return b;
  endfunction

  // PROGRAM
  class program_model;
    branch_site sites[addr_t];
    addr_t      stack[$];
    addr_t      entry;
    addr_t      regions[$];

    function void add(addr_t at, branch_site site);
      sites[at] = site;
    endfunction

    function void reset_arch();
      stack.delete();
    endfunction

    // Executes a fetch block from its start up to the first taken branch or to
    // the predicted end, whichever comes first.
    function outcome_t resolve(addr_t a, int pend, bit ptaken, addr_t pnext);
      outcome_t out = '0;
      for (int r = 0; r < 16; r++) begin
        addr_t at = a + 47'(r);
        if (sites.exists(at)) begin
          branch_site b = sites[at];
          bit     taken = 1'b1;
          addr_t  dest = b.target;
          case (b.kind)
            COND: taken = b.decide();
            RET: begin
              if (stack.size() > 0) dest = stack.pop_back();
            end
            CALL: stack.push_back(at + 47'd1);
            IJUMP: dest = b.pick();
            ICALL: begin
              dest = b.pick();
              stack.push_back(at + 47'd1);
            end
            default: ;
          endcase
          if (b.kind == COND) begin
            out.m[r] = 1'b1;
            out.k[r] = taken;
          end
          if (taken) begin
            out.o = 4'(r);
            out.t = 1'b1;
            out.y = 3'(b.kind);
            out.target = dest;
            out.next = dest;
            out.mispredicted = !(ptaken && pend == r && pnext == dest);
            if (stack.size() > 32) void'(stack.pop_front());
            return out;
          end
        end
        if (ptaken && pend == r) begin
          out.o = 4'(r);
          out.next = a + 47'(r) + 47'd1;
          out.mispredicted = 1'b1;
          return out;
        end
      end
      out.o = 4'd15;
      out.next = a + 47'd16;
      out.mispredicted = ptaken || pnext != out.next;
      return out;
    endfunction

    // Applies the call and return effect of an outcome decided by the bench.
    function void apply_forced(addr_t a, outcome_t out);
      if (out.t && (out.y == 3'd2 || out.y == 3'd5)) stack.push_back(a + 47'(out.o) + 47'd1);
      if (out.t && out.y == 3'd3 && stack.size() > 0) void'(stack.pop_back());
    endfunction

    function addr_t any_region();
      return regions[$urandom_range(regions.size() - 1)];
    endfunction
  endclass

  // RANDOM PROGRAM
  // Functions call only functions of a higher number, so every call returns and
  // the return stack depth stays below the number of functions.
  // A stride of 0x2000 halfwords puts every function on the same BTB rows.
  function automatic program_model random_program(addr_t base, int funcs, int blocks, int far_percent,
                                                  int odd_type_percent, int stride = 0, int max_len = 28,
                                                  bit learnable = 1'b0);
    program_model p = new();
    addr_t start [][];
    addr_t at = base;
    branch_site last_cond = null;
    start = new[funcs];
    for (int f = 0; f < funcs; f++) begin
      start[f] = new[blocks];
      if (stride > 0) at = base + 47'(f * stride + $urandom_range(0, 15));
      else if (f > 0 && $urandom_range(99) < far_percent) at = at + 47'h10000;
      for (int b = 0; b < blocks; b++) begin
        start[f][b] = at;
        at = at + 47'($urandom_range(2, max_len));
      end
      at = at + 47'($urandom_range(0, 40));
      p.regions.push_back(start[f][0]);
    end
    p.entry = start[0][0];

    for (int f = 0; f < funcs; f++) begin
      for (int b = 0; b < blocks; b++) begin
        addr_t      site_at = (b + 1 < blocks) ? start[f][b+1] - 47'd1 : start[f][b] + 47'd1;
        int         roll = $urandom_range(99);
        branch_site s;
        if (b == blocks - 1) begin
          if (f == 0) s = new(JUMP, start[0][0]);
          else s = new(RET, start[0][0]);
        end else if (roll < 45) begin
          if ($urandom_range(99) < 20) begin
            s = new(COND, start[f][$urandom_range(b)], LOOP, $urandom_range(2, 5));
          end else if (learnable) begin
            int pick = $urandom_range(3);
            s = new(COND, start[f][$urandom_range(b + 1, blocks - 1)], LOOP, $urandom_range(2, 4));
            if (pick == 1) begin
              s.how = PHASE;
              s.period = $urandom_range(3, 12);
            end else if (pick == 2 && last_cond != null) begin
              s.how = FOLLOW;
              s.source = last_cond;
              s.invert = $urandom_range(1);
            end else if (pick == 3) begin
              s.how = NEVER;
            end
            last_cond = s;
          end else begin
            behaviour_t how = behaviour_t'($urandom_range(4));
            if (how == LOOP) how = ALWAYS;
            s = new(COND, start[f][$urandom_range(b + 1, blocks - 1)], how, $urandom_range(3, 40),
                    $urandom_range(5, 95));
          end
        end else if (roll < 55) begin
          s = new(JUMP, start[f][$urandom_range(b + 1, blocks - 1)]);
          if ($urandom_range(99) < odd_type_percent) s.kind = $urandom_range(6, 7);
        end else if (roll < 75 && f + 1 < funcs) begin
          s = new(CALL, start[$urandom_range(f + 1, funcs - 1)][0]);
        end else if (roll < 82 && f + 1 < funcs) begin
          s = new(ICALL, start[$urandom_range(f + 1, funcs - 1)][0]);
          repeat ($urandom_range(1, 3)) s.targets.push_back(start[$urandom_range(f + 1, funcs - 1)][0]);
          s.select_period = $urandom_range(1, 4);
        end else if (roll < 90) begin
          s = new(IJUMP, start[f][$urandom_range(b + 1, blocks - 1)]);
          repeat ($urandom_range(1, 3)) s.targets.push_back(start[f][$urandom_range(b + 1, blocks - 1)]);
          s.select_period = $urandom_range(1, 4);
        end else if (f > 0 && roll < 94) begin
          s = new(RET, start[0][0]);
        end else begin
          s = new(COND, start[f][$urandom_range(b + 1, blocks - 1)], NEVER);
        end
        p.add(site_at, s);
      end
    end
    return p;
  endfunction

  // WORKLOAD PROGRAM
  // A loop of fixed branches, with three conditionals that change direction
  // together every `phase` iterations so that training keeps running.
  function automatic program_model workload_program(addr_t w, int phase);
    program_model p = new();
    branch_site   s;
    p.entry = w;
    p.regions.push_back(w);

    p.add(w + 47'h007, site(COND, w + 47'h040, ALWAYS));
    p.add(w + 47'h04b, site(CALL, w + 47'h400));
    p.add(w + 47'h05f, site(COND, w + 47'h080, PHASE, phase));
    p.add(w + 47'h065, site(JUMP, w + 47'h080));
    s = new(IJUMP, w + 47'h0c0);
    p.add(w + 47'h089, s);
    p.add(w + 47'h0c2, site(COND, w + 47'h0f0, NEVER));
    p.add(w + 47'h0ce, site(CALL, w + 47'h500));
    p.add(w + 47'h0d3, site(COND, w + 47'h100, PHASE, phase));
    p.add(w + 47'h0e0, site(JUMP, w + 47'h100));
    p.add(w + 47'h10f, site(COND, w + 47'h140, ALWAYS));
    p.add(w + 47'h141, site(JUMP, w));

    p.add(w + 47'h406, site(COND, w + 47'h420, PHASE, phase));
    p.add(w + 47'h410, site(RET, w));
    p.add(w + 47'h423, site(RET, w));

    p.add(w + 47'h508, site(ICALL, w + 47'h600));
    p.add(w + 47'h50b, site(RET, w));
    p.add(w + 47'h605, site(RET, w));
    return p;
  endfunction

  // REPLAY PROGRAM
  // A loop of jumps with never-taken conditionals on the way and one block without a branch.
  // Once the BTB holds the jumps no commit of the loop wants an update, and every block has
  // positions before its first branch.
  function automatic program_model replay_program(addr_t x);
    program_model p = new();
    p.entry = x;
    p.regions.push_back(x);
    p.add(x + 47'h00c, site(JUMP, x + 47'h047));
    p.add(x + 47'h04a, site(COND, x + 47'h060, NEVER));
    p.add(x + 47'h055, site(JUMP, x + 47'h093));
    p.add(x + 47'h0a1, site(JUMP, x + 47'h0c0));
    p.add(x + 47'h0c9, site(COND, x + 47'h0e0, NEVER));
    p.add(x + 47'h0ce, site(JUMP, x + 47'h118));
    p.add(x + 47'h127, site(JUMP, x + 47'h200));
    p.add(x + 47'h21b, site(JUMP, x));
    return p;
  endfunction

  // FAR PROGRAM
  // Two blocks, each with a never-taken conditional ahead of a direct call or jump into the other
  // block's 64 KB region. The BTB keeps target bits 15:1 only, so s3 mispredicts both branches on
  // every pass, and once the BTB holds them their commits give no table anything to change.
  function automatic program_model far_program(addr_t z);
    program_model p = new();
    addr_t        f = z + 47'h1_0040;
    p.entry = z;
    p.regions.push_back(z);
    p.regions.push_back(f);
    p.add(z + 47'h003, site(COND, z + 47'h020, NEVER));
    p.add(z + 47'h009, site(CALL, f));
    p.add(f + 47'h002, site(COND, f + 47'h020, NEVER));
    p.add(f + 47'h00b, site(JUMP, z));
    return p;
  endfunction

  // Branch k of the grid sits at block position k mod 16, in bank k / 16.
  function automatic addr_t grid_branch(addr_t x, int k);
    return x + 47'h800 + 47'(k * 'h40 + 'h20 + (k / 16) * 'h10 + (k * 5) % 16);
  endfunction

  // LEARNING PROGRAM
  // Tight loops whose exits need 8 to 64 blocks of history, on both banks;
  // conditionals sharing TAGE slots; a function called from two sites; and two
  // indirect jumps that differ only in address bit 22, reached from the same
  // histories, so that their ITTAGE entries differ by tag alone.
  function automatic program_model learning_program(addr_t x);
    program_model p = new();
    addr_t        y = x + 47'h20_0000;
    branch_site   alternate, chance, loop3, s;
    p.entry = x;
    p.regions.push_back(x);

    // Loops
    p.add(x + 47'h005, site(COND, x + 47'h000, LOOP, 6));
    p.add(x + 47'h024, site(COND, x + 47'h020, LOOP, 13));
    p.add(x + 47'h048, site(COND, x + 47'h040, LOOP, 23));
    p.add(x + 47'h07c, site(COND, x + 47'h070, LOOP, 45));
    s = site(COND, x + 47'h090, RANDOM);
    s.percent = 92;
    p.add(x + 47'h090, s);
    p.add(x + 47'h0b6, site(COND, x + 47'h0b0, LOOP, 13));
    p.add(x + 47'h0b8, site(JUMP, x + 47'h100));

    // One slot, three conditionals, then a jump to either indirect section
    alternate = site(COND, x + 47'h10d, LOOP, 2);
    chance = site(COND, x + 47'h10d, RANDOM);
    chance.percent = 40;
    s = site(COND, x + 47'h10d, FOLLOW);
    s.source = chance;
    s.invert = 1'b1;
    p.add(x + 47'h101, alternate);
    p.add(x + 47'h105, chance);
    p.add(x + 47'h109, s);
    s = site(IJUMP, x + 47'h110);
    s.targets.push_back(x + 47'h110);
    s.targets.push_back(y + 47'h110);
    s.source = chance;
    p.add(x + 47'h10d, s);

    // Twin indirect sections
    for (int twin = 0; twin < 2; twin++) begin
      addr_t b = twin ? y : x;
      s = site(IJUMP, b + 47'h120);
      s.targets.push_back(twin ? b + 47'h130 : b + 47'h120);
      s.targets.push_back(twin ? b + 47'h120 : b + 47'h130);
      s.source = alternate;
      p.add(b + 47'h113, s);
      p.add(b + 47'h122, site(IJUMP, x + 47'h150));
      p.add(b + 47'h140, site(IJUMP, x + 47'h150));
    end

    // Calls from two sites, one of them indirect
    s = site(ICALL, x + 47'h300);
    s.targets.push_back(x + 47'h300);
    s.targets.push_back(x + 47'h380);
    s.source = chance;
    p.add(x + 47'h154, s);
    loop3 = site(COND, x + 47'h170, LOOP, 3);
    p.add(x + 47'h15b, loop3);
    p.add(x + 47'h160, site(CALL, x + 47'h300));
    p.add(x + 47'h162, site(JUMP, x + 47'h170));
    p.add(x + 47'h173, site(JUMP, grid_branch(x, 0)));

    // One alternating conditional per block, at every block position in both banks
    for (int k = 0; k < 32; k++) begin
      addr_t at = grid_branch(x, k);
      addr_t n = (k == 31) ? x : grid_branch(x, k + 1) - 47'((k + 1) % 16);
      p.add(at, site(COND, n, LOOP, 2));
      p.add(at - 47'(k % 16) + 47'h010, site(JUMP, n));
    end

    s = site(COND, x + 47'h310, FOLLOW);
    s.source = loop3;
    p.add(x + 47'h302, s);
    p.add(x + 47'h308, site(RET, x));
    p.add(x + 47'h311, site(RET, x));
    p.add(x + 47'h383, site(RET, x));
    return p;
  endfunction

  // UPDATE PROGRAM
  // Two indirect jumps 0x800 apart, reached with histories that differ only in
  // bit 19, share their ITTAGE T3 row, and their T3 tags differ only in bit 1.
  // Bit 20 picks their common targets, so that T1 and T2 fail and T3 takes over.
  // Then TAGE slots whose pairing needs the half bit and the first branch of a slot.
  function automatic program_model update_program(addr_t y);
    program_model p = new();
    branch_site   first, second, s;
    p.entry = y;
    p.regions.push_back(y);

    // History selectors, each falling through to the next block either way
    second = site(COND, y + 47'h010, PHASE, 2);
    first = site(COND, y + 47'h020, LOOP, 2);
    p.add(y + 47'h00f, second);
    p.add(y + 47'h01f, first);

    // Eighteen blocks without branches, then the dispatch by the first selector
    s = site(IJUMP, y + 47'h200);
    s.targets.push_back(y + 47'h200);
    s.targets.push_back(y + 47'ha00);
    s.source = first;
    p.add(y + 47'h14f, s);

    // Twin indirect jumps on one T3 row, targets by the second selector
    for (int twin = 0; twin < 2; twin++) begin
      s = site(IJUMP, y + 47'h240);
      s.targets.push_back(y + 47'h240);
      s.targets.push_back(y + 47'h260);
      s.source = second;
      p.add(y + 47'h203 + 47'(twin * 'h800), s);
    end
    p.add(y + 47'h241, site(JUMP, y + 47'h296));
    p.add(y + 47'h261, site(JUMP, y + 47'h296));

    // Block at slot 6 of bank 1: position 9 is line position 15 of bank 1,
    // position 13 is line position 3 of bank 0, so both use TAGE entry 3
    p.add(y + 47'h29f, site(COND, y + 47'h2c0, NEVER));
    p.add(y + 47'h2a3, site(COND, y + 47'h2d1, ALWAYS));

    // Block at slot 1 of bank 1: position 4 is the first branch of TAGE slot 5
    p.add(y + 47'h2d5, site(COND, y + 47'h2e1, LOOP, 3));
    p.add(y + 47'h2e1, site(JUMP, y));
    return p;
  endfunction

  // TAG PROGRAM
  // Twin indirect jumps reached with histories that differ only in bit b, which is
  // the first selector's direction. The twins lie 1 << (8 + b % 8) halfwords apart, so
  // that they share their ITTAGE rows and their tags differ only in bit b % 9. The
  // second selector, one bit older, picks their common targets. Nothing else in the
  // loop changes direction, so the rest of the history is the same for both twins.
  function automatic program_model tag_program(addr_t y, int b);
    program_model p = new();
    branch_site   first, second, s;
    addr_t        dispatch = y + 47'h020 + 47'((b - 1) * 16);
    p.entry = y;
    p.regions.push_back(y);

    second = site(COND, y + 47'h010, PHASE, 2);
    first = site(COND, y + 47'h020, LOOP, 2);
    p.add(y + 47'h00f, second);
    p.add(y + 47'h01f, first);

    s = site(IJUMP, y + 47'h400);
    s.targets.push_back(y + 47'h400);
    s.targets.push_back(y + 47'h400 + (47'd1 << (8 + b % 8)));
    s.source = first;
    p.add(dispatch + 47'h00f, s);

    for (int twin = 0; twin < 2; twin++) begin
      s = site(IJUMP, y + 47'h440);
      s.targets.push_back(y + 47'h440);
      s.targets.push_back(y + 47'h460);
      s.source = second;
      p.add(y + 47'h403 + 47'(twin) * (47'd1 << (8 + b % 8)), s);
    end
    p.add(y + 47'h441, site(JUMP, y));
    p.add(y + 47'h461, site(JUMP, y));
    return p;
  endfunction

  // uBTB PROGRAM
  // A clock block, UBTB_ENTRIES - 2 blocks that each hold conditionals at
  // positions 7 and 15, both going to the next block, and a jump back: one taken
  // block per uBTB entry. Per entry the commits repeat (7 T) (15 T) (15 N) (15 T)
  // (15 N): a taken end that moves, and increments from 1 between decrements.
  function automatic program_model ubtb_program(addr_t z);
    program_model p = new();
    branch_site   clock, s;
    p.entry = z;
    p.regions.push_back(z);
    clock = site(COND, z + 47'd16, LOOP, 5);
    p.add(z + 47'd15, clock);
    for (int k = 1; k <= UBTB_ENTRIES - 2; k++) begin
      addr_t a = z + 47'(k * 16);
      s = site(COND, a + 47'd16, FOLLOW);
      s.source = clock;
      s.invert = 1'b1;
      p.add(a + 47'd7, s);
      p.add(a + 47'd15, site(COND, a + 47'd16, LOOP, 2));
    end
    p.add(z + 47'((UBTB_ENTRIES - 1) * 16), site(JUMP, z));
    return p;
  endfunction

  // BTB ROW PROGRAM
  // Four blocks share each BTB row, four rows in each bank, and each block ends in an always-taken
  // conditional. The blocks of a row take its ways in turn, and the branch in way k of row r sits at
  // line position 4k + (k + r) % 4, so that every way of a bank meets each of its four TAGE slots.
  function automatic program_model row_program(addr_t x);
    program_model p = new();
    addr_t        start [32];
    p.entry = x;
    p.regions.push_back(x);
    for (int i = 0; i < 32; i++) start[i] = x + 47'((i % 4) * 'h2000 + (i / 4 % 4) * 'h20 + (i / 16) * 'h10);
    for (int i = 0; i < 32; i++) begin
      int way = i % 4;
      int row = i / 4 % 4;
      p.add(start[i] + 47'(4 * way + (way + row) % 4), site(COND, start[(i + 1) % 32], ALWAYS));
    end
    return p;
  endfunction

  // SELF-LOOP PROGRAM
  // Three jumps, then a block that loops on itself three times in six. Each exit comes back through
  // a jump, so s1 looks the block up in most cycles while its uBTB counter crosses the taken threshold.
  function automatic program_model self_loop_program(addr_t z);
    program_model p = new();
    addr_t        loop = z + 47'h100;
    p.entry = z;
    p.regions.push_back(z);
    p.add(z + 47'h003, site(JUMP, z + 47'h040));
    p.add(z + 47'h047, site(JUMP, z + 47'h080));
    p.add(z + 47'h08b, site(JUMP, loop));
    p.add(loop + 47'h00f, site(COND, loop, PHASE, 3));
    p.add(loop + 47'h011, site(JUMP, loop));
    return p;
  endfunction

  // HISTORY PROGRAM
  // Forty blocks without branches, a selector, ten more and an indirect jump whose target the
  // selector picks. The jump sees the selector at history bit 10, out of reach of ITTAGE T1, and
  // zeros in bits 11 to 50, so its T2 index and tag stay the same for any T2 length from 11 to 50.
  function automatic program_model history_program(addr_t y);
    program_model p = new();
    branch_site   selector, s;
    p.entry = y;
    p.regions.push_back(y);
    selector = site(COND, y + 47'h290, LOOP, 2);
    p.add(y + 47'h28f, selector);
    s = site(IJUMP, y + 47'h400);
    s.targets.push_back(y + 47'h400);
    s.targets.push_back(y + 47'h500);
    s.source = selector;
    p.add(y + 47'h333, s);
    p.add(y + 47'h401, site(JUMP, y));
    p.add(y + 47'h501, site(JUMP, y));
    return p;
  endfunction

endpackage
