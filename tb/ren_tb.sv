// Rename unit testbench

`timescale 1ns/1ps

module ren_tb;
  import ren_pkg::*;

  localparam int NID = 16384;
  localparam int NPART = 4096;
  localparam int NPREG = 512;
  localparam int NCKPT = 64;
  localparam int NO_ID = -1;
  localparam int FAR = 32'h3fffffff;

  // Lower bounds on the port-to-port round trip, kept below the pipeline of the
  // plan so that a correct design never trips them: the last issue tag of a
  // register to its reuse on dsp_, and a commit to the reuse of its register.
  localparam int TAG_REUSE_GAP = 7;
  localparam int FREE_REUSE_GAP = 4;

  localparam int RP_TIMEOUT = 800;
  localparam int MAX_ERRORS = 200;
  localparam int STALL_LIMIT = 4000;

  // instruction states
  localparam int ST_NONE = 0;
  localparam int ST_PRES = 1;
  localparam int ST_PIPE = 2;
  localparam int ST_DISP = 3;
  localparam int ST_DONE = 4;
  localparam int ST_SQUASH = 5;

  // register port addresses
  localparam int A_CONTROL = 0;
  localparam int A_LIMIT = 1;
  localparam int A_STATUS = 2;
  localparam int A_RELEASES = 3;
  localparam int A_PARITY = 4;
  localparam int A_RENAMED = 5;
  localparam int A_MISPREDICTS = 6;
  localparam int A_FLUSHES = 7;

  // decode modes
  localparam int DEC_OFF = 0;
  localparam int DEC_RANDOM = 1;
  localparam int DEC_SCRIPT = 2;
  localparam int DEC_LEAK = 3;
  localparam int DEC_CMAP = 4;

  // committed-map round sizes
  localparam int CM_AREGS = 30;
  localparam int CM_CAP = 14;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real core_period = 0.937;

  // unit ports
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic [DEC_W-1:0] dec_group = '0;
  logic dsp_valid;
  logic dsp_ready = 1'b0;
  logic [DSP_W-1:0] dsp_group;
  logic [ISS_W-1:0] iss_tag = '0;
  logic [CMT_W-1:0] cmt_prev = '0;
  logic cmt_flush = 1'b0;
  logic bru_valid = 1'b0;
  logic bru_mispredict = 1'b0;
  logic [CKPT_W-1:0] bru_ckpt = '0;
  logic rp_req = 1'b0;
  logic rp_ack;
  logic rp_write = 1'b0;
  logic [RP_ADDR_W-1:0] rp_addr = '0;
  logic [RP_DATA_W-1:0] rp_wdata = '0;
  logic [RP_DATA_W-1:0] rp_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ren_top dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_group      (dec_group),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_group      (dsp_group),
    .iss_tag        (iss_tag),
    .cmt_prev       (cmt_prev),
    .cmt_flush      (cmt_flush),
    .bru_valid      (bru_valid),
    .bru_mispredict (bru_mispredict),
    .bru_ckpt       (bru_ckpt),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // stimulus knobs, chances in permille
  typedef struct {
    int full;
    int hole;
    int br;
    int max_br;
    int mx;
    int dst;
    int src;
    int hot;
    int hot_n;
    int heavy;
    int parity;
    int bubble;
    int issue;
    int commit;
    int commit_max;
    int commit_gap;
    int resolve;
    int resolve_min;
    int mis;
    int flush;
    int idle_flush;
    int ready;
    int ready_burst;
    int s4_align;
  } knobs_t;

  knobs_t kn;

  // run state
  string test_name = "workload";
  int seed = 1;
  int cyc = 0;
  int errors = 0;
  logic [63:0] rng = 64'h1;
  logic [63:0] rng_seq = 64'h2;

  // sequence controls
  int dec_mode = DEC_OFF;
  bit hold_issue = 1'b0;
  bit hold_commit = 1'b0;
  bit hold_resolve = 1'b0;
  int commit_limit_id = FAR;
  int ready_force = -1;
  int req_issue [$];
  int req_commit_upto = NO_ID;
  int req_commit_count = 0;
  bit req_commit_same = 1'b0;
  int req_lane_first = -1;
  int req_resolve = 0;
  int req_resolve_id = NO_ID;
  bit req_flush = 1'b0;
  bit fixed_latency = 1'b0;
  bit rec_fixed = 1'b0;
  bit meas_lat = 1'b0;
  bit meas_rec = 1'b0;
  logic [SLOTS*DEC_SLOT_W-1:0] script_q [$];
  int script_done = 0;
  int script_first_id = 0;
  int leak_arch = 0;

  // instruction records, indexed by id modulo NID
  int next_id = 0;
  bit i_br [NID];
  bit i_mx [NID];
  bit i_dv [NID];
  logic [4:0] i_dst [NID];
  bit i_sv [NID][3];
  logic [4:0] i_sa [NID][3];
  logic [8:0] i_new [NID];
  logic [8:0] i_prev [NID];
  logic [8:0] i_ps [NID][3];
  bit i_iss [NID][3];
  int i_last_iss [NID];
  int i_hs [NID];
  int i_state [NID];
  bit i_resolved [NID];
  int i_ckpt [NID];
  int i_slot [NID];

  // renamed parts expected on dsp_
  int part_next = 0;
  int p_ids [NPART][SLOTS];
  int p_hs [NPART];
  int p_j [NPART];
  int p_n [NPART];
  int p_nbr [NPART];
  int p_first_offer [NPART];
  bit p_fixed [NPART];
  int exp_q [$];

  // decode side
  bit pres = 1'b0;
  logic [DEC_W-1:0] pres_bits = '0;
  int pres_ids [SLOTS];
  bit pres_perr = 1'b0;
  bit pres_fixed = 1'b0;
  bit force_present = 1'b0;

  // program generator state
  int gen_reads [32];
  bit gen_unlim [32];

  // reference model
  logic [8:0] spec_map [32];
  logic [8:0] com_map [32];
  bit r_alloc [NPREG];
  int r_owner [NPREG];
  int r_count [NPREG];
  bit r_nre [NPREG];
  int r_nre_by [NPREG];
  bit r_satq [NPREG];
  bit r_redef [NPREG];
  int r_redefiner [NPREG];
  int r_redef_cycle [NPREG];
  bit r_consumed [NPREG];
  bit r_released [NPREG];
  int r_released_by [NPREG];
  int r_last_tag [NPREG];
  int r_free_cycle [NPREG];
  bit r_free_rel_ok [NPREG];
  int rob [$];
  int br_q [$];
  int pend [$];
  int next_ckpt = 0;
  int ckpt_limit_m = 64;
  bit rel_en_m = 1'b1;

  // stimulus of the current cycle
  int cur_tags [$];
  int cur_cmt [$];
  bit cur_flush = 1'b0;
  int cur_bru_id = NO_ID;
  bit cur_bru_mis = 1'b0;
  int ready_low_left = 0;

  // core reset tracking
  bit in_reset = 1'b0;
  bit reset_done = 1'b0;
  int rst_cycles = 0;
  int since_reset = 0;

  // dispatch tracking
  bit dsp_wait_prev = 1'b0;
  logic [DSP_W-1:0] dsp_prev_bits = '0;
  int last_squash = -1000;
  int last_flush = -1000;
  int last_progress = 0;
  int last_dispatch = 0;
  int last_ready_low = -1000;

  // unit counters as the model sees them
  int cnt_renamed = 0;
  int cnt_mis = 0;
  int cnt_flush = 0;
  int cnt_parity = 0;
  int cnt_rel_known = 0;

  // statistics
  int st_groups = 0;
  int st_parts = 0;
  int st_insts = 0;
  int st_tags = 0;
  int st_commits = 0;
  int st_early = 0;
  int st_s4 = 0;
  int st_satq = 0;
  int st_stall = 0;
  int st_dec_wait = 0;

  // figures
  int lat_max = -1;
  int lat_groups = 0;
  string lat_where = "";
  int rec_max = -1;
  int rec_count = 0;
  bit rec_wait = 1'b0;
  bit rec_ok = 1'b0;
  int rec_cycle = 0;
  bit rate_on = 1'b0;
  int rate_insts = 0;
  real rate_steady = 0.0;
  real rate_mix = 0.0;
  bit print_rate = 1'b0;

  // leak check and watched register
  bit leak_active = 1'b0;
  bit leak_want [NPREG];
  int leak_seen = 0;
  int leak_left = 0;
  int watch_reg = -1;

  // committed-map rounds and the release audit
  bit cm_tested [NPREG];
  bit cm_done [32];
  int cm_last [32];
  int cm_writes [32];
  logic [8:0] cm_pen [32];
  int cm_next = 0;
  int watch_hits = 0;
  int trace_reg = -1;
  int trace_from = 0;
  int trace_to = -1;

  // ---------------------------------------------------------------------------
  // utilities

  function automatic int ix(int id);
    return id & (NID - 1);
  endfunction

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int pick(int n);
    if (n <= 1) return 0;
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int permille);
    if (permille <= 0) return 1'b0;
    if (permille >= 1000) return 1'b1;
    return int'(rnd() % 1000) < permille;
  endfunction

  // the test sequence draws from its own stream, so the engine's draws do not depend on it
  function automatic int spick(int lo, int hi);
    rng_seq = rng_seq ^ (rng_seq << 13);
    rng_seq = rng_seq ^ (rng_seq >> 7);
    rng_seq = rng_seq ^ (rng_seq << 17);
    if (hi <= lo) return lo;
    return lo + int'((rng_seq[31:0] ^ rng_seq[63:32]) % (hi - lo + 1));
  endfunction

  function automatic string rn(logic [8:0] p);
    if ($isunknown(p)) return "p?";
    if (p == NO_REG) return "none";
    return $sformatf("p%0d.%0d", p[8:6], p[5:0]);
  endfunction

  function automatic bit valid_preg(logic [8:0] p);
    if ($isunknown(p)) return 1'b0;
    if (p == NO_REG) return 1'b0;
    return int'(p[5:0]) < REGS_PER_SLICE;
  endfunction

  function automatic logic [8:0] init_map(int a);
    logic [8:0] p;
    p[8:6] = 3'(a / 4);
    p[5:0] = 6'(a % 4);
    return p;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic logic [21:0] parity_of(logic [SLOTS*DEC_SLOT_W-1:0] d);
    logic [21:0] par;
    par = '0;
    for (int j = 0; j < SLOTS * DEC_SLOT_W; j++) par[j % DEC_PARITY_W] ^= d[j];
    return par;
  endfunction

  // ---------------------------------------------------------------------------
  // reference model

  function automatic void model_reset();
    foreach (rob[t]) i_state[ix(rob[t])] = ST_SQUASH;
    foreach (exp_q[t]) for (int s = 0; s < SLOTS; s++) if (p_ids[exp_q[t]][s] >= 0) i_state[ix(p_ids[exp_q[t]][s])] = ST_SQUASH;
    if (pres) for (int s = 0; s < SLOTS; s++) if (pres_ids[s] >= 0) i_state[ix(pres_ids[s])] = ST_SQUASH;
    rob.delete();
    br_q.delete();
    pend.delete();
    exp_q.delete();
    cur_tags.delete();
    cur_cmt.delete();
    req_issue.delete();
    pres = 1'b0;
    cur_flush = 1'b0;
    cur_bru_id = NO_ID;
    req_commit_upto = NO_ID;
    req_commit_count = 0;
    req_resolve = 0;
    req_resolve_id = NO_ID;
    req_flush = 1'b0;
    dsp_wait_prev = 1'b0;
    rec_wait = 1'b0;
    for (int p = 0; p < NPREG; p++) begin
      r_alloc[p] = 1'b0;
      r_owner[p] = NO_ID;
      r_count[p] = 0;
      r_nre[p] = 1'b0;
      r_nre_by[p] = -3;
      r_satq[p] = 1'b0;
      r_redef[p] = 1'b0;
      r_redefiner[p] = NO_ID;
      r_redef_cycle[p] = -1000;
      r_consumed[p] = 1'b0;
      r_released[p] = 1'b0;
      r_released_by[p] = NO_ID;
      r_last_tag[p] = -1000;
      r_free_cycle[p] = -1000;
      r_free_rel_ok[p] = 1'b0;
    end

    // the reset flush leaves register a at {slice a/4, index a%4}, never release early
    for (int a = 0; a < 32; a++) begin
      com_map[a] = init_map(a);
      spec_map[a] = com_map[a];
      r_alloc[com_map[a]] = 1'b1;
      r_nre[com_map[a]] = 1'b1;
      gen_reads[a] = 0;
      gen_unlim[a] = 1'b1;
    end
    next_ckpt = 0;
    ckpt_limit_m = 64;
    rel_en_m = 1'b1;
    cnt_renamed = 0;
    cnt_mis = 0;
    cnt_flush = 0;
    cnt_parity = 0;
    cnt_rel_known = 0;
  endfunction

  function automatic bit release_conditions(logic [8:0] n);
    return r_alloc[n] && r_redef[n] && r_count[n] == 0 && r_consumed[n] && !r_nre[n] && !r_released[n] && rel_en_m;
  endfunction

  function automatic bit release_legal(logic [8:0] n, int d);
    return release_conditions(n) && r_last_tag[n] + TAG_REUSE_GAP <= d && r_redef_cycle[n] < d;
  endfunction

  function automatic string nre_text(logic [8:0] n);
    if (!r_nre[n]) return "no";
    if (r_nre_by[n] >= 0) return $sformatf("yes, marked by instruction %0d", r_nre_by[n]);
    if (r_nre_by[n] == -2) return "yes, count saturated";
    return "yes, kept by a flush";
  endfunction

  function automatic string describe(int id);
    int k;
    string kind;
    k = ix(id);
    kind = i_br[k] ? "branch" : (i_mx[k] ? "may-except" : "plain");
    return $sformatf("%0d (slot %0d, %s, dst %s r%0d, dispatched cycle %0d)", id, i_slot[k], kind, i_dv[k] ? "yes" : "no", i_dst[k], i_hs[k]);
  endfunction

  function automatic void trace(logic [8:0] n, string what);
    if (int'(n) == trace_reg) $display("  trace cycle %0d %s: %s", cyc, rn(n), what);
  endfunction

  function automatic string alloc_problem(logic [8:0] n, int d);
    if (r_alloc[n]) begin
      if (release_legal(n, d)) return "";
      return $sformatf("%s handed out while in use (owner %0d, redefined %0d by %0d, count %0d, consumed %0d, never-release-early %s, released %0d, enable %0d, last tag cycle %0d)",
                       rn(n), r_owner[n], r_redef[n], r_redefiner[n], r_count[n], r_consumed[n], nre_text(n), r_released[n], rel_en_m, r_last_tag[n]);
    end
    if (d < r_free_cycle[n] + FREE_REUSE_GAP && !(r_free_rel_ok[n] && r_last_tag[n] + TAG_REUSE_GAP <= d))
      return $sformatf("%s handed out %0d cycles after the cycle that freed it", rn(n), d - r_free_cycle[n]);
    return "";
  endfunction

  function automatic void allocate(logic [8:0] n, int id);
    if (leak_active && leak_want[n]) begin
      leak_want[n] = 1'b0;
      leak_seen++;
      leak_left--;
    end
    if (n == watch_reg) watch_hits++;
    if (int'(n) == trace_reg) trace(n, $sformatf("allocated to instruction %0d, %s", id, r_alloc[n] ? "after an early release" : "free"));
    if (r_alloc[n]) begin
      r_released[n] = 1'b1;
      r_released_by[n] = r_redef[n] ? r_redefiner[n] : NO_ID;
      st_early++;
      cnt_rel_known++;
    end
    r_alloc[n] = 1'b1;
    r_owner[n] = id;
    r_count[n] = 0;
    r_nre[n] = 1'b0;
    r_satq[n] = 1'b0;
    r_redef[n] = 1'b0;
    r_redefiner[n] = NO_ID;
    r_consumed[n] = 1'b0;
    r_last_tag[n] = -1000;
  endfunction

  // check one part on dsp_ against the model, and apply it on a handshake
  function automatic void check_part(int part, bit apply, bit report);
    logic [8:0] tmap [32];
    logic [8:0] taken [SLOTS];
    int ntaken;
    int d_off;
    d_off = p_first_offer[part];
    ntaken = 0;
    for (int a = 0; a < 32; a++) tmap[a] = spec_map[a];
    for (int s = 0; s < SLOTS; s++) begin
      logic [DSP_SLOT_W-1:0] sl;
      int id;
      int k;
      sl = dsp_group[DSP_SLOT_W*s +: DSP_SLOT_W];
      id = p_ids[part][s];
      if (id < 0) begin
        if (report && sl !== '0) fail($sformatf("dsp slot %0d is not all zero for an empty slot (%h)", s, sl));
        continue;
      end
      k = ix(id);
      if (report && sl[0] !== 1'b1) fail($sformatf("dsp slot %0d of instruction %0d is not valid", s, id));
      for (int j = 0; j < SRCS; j++) begin
        logic [8:0] want;
        want = i_sv[k][j] ? tmap[i_sa[k][j]] : NO_REG;
        if (report && sl[1+9*j +: 9] !== want)
          fail($sformatf("instruction %0d slot %0d source %0d (r%0d): got %s, expected %s", id, s, j, i_sa[k][j], rn(sl[1+9*j +: 9]), rn(want)));
      end
      if (report && sl[46] !== 1'b0) fail($sformatf("instruction %0d slot %0d: released-at-rename bit set", id, s));
      if (i_dv[k]) begin
        logic [8:0] n;
        n = sl[28 +: 9];
        if (report && sl[37 +: 9] !== tmap[i_dst[k]])
          fail($sformatf("instruction %0d slot %0d previous mapping of r%0d: got %s, expected %s", id, s, i_dst[k], rn(sl[37 +: 9]), rn(tmap[i_dst[k]])));
        if (report) begin
          if (!valid_preg(n)) begin
            fail($sformatf("instruction %0d slot %0d new destination %s is not a register", id, s, rn(n)));
          end else begin
            string msg;
            for (int t = 0; t < ntaken; t++)
              if (taken[t] == n) fail($sformatf("%s allocated twice in one group", rn(n)));
            msg = alloc_problem(n, d_off);
            if (msg != "") begin
              fail($sformatf("instruction %0d slot %0d: %s", id, s, msg));
              if (errors <= 10 && r_alloc[n] && r_owner[n] >= 0 && r_redefiner[n] >= r_owner[n] && r_redefiner[n] - r_owner[n] < 40)
                for (int q = r_owner[n]; q <= r_redefiner[n]; q++) $display("    %s", describe(q));
            end
          end
        end
        taken[ntaken] = n;
        ntaken++;
        tmap[i_dst[k]] = n;
      end else if (report && (sl[28 +: 9] !== NO_REG || sl[37 +: 9] !== NO_REG)) begin
        fail($sformatf("instruction %0d slot %0d has no destination but dsp shows %s / %s", id, s, rn(sl[28 +: 9]), rn(sl[37 +: 9])));
      end
    end
    if (apply) apply_part(part);
  endfunction

  function automatic void apply_part(int part);
    logic [8:0] inc_reg [SLOTS*SRCS];
    int inc_cnt [SLOTS*SRCS];
    int ninc;
    ninc = 0;
    for (int s = 0; s < SLOTS; s++) begin
      int id;
      int k;
      bit marking;
      id = p_ids[part][s];
      if (id < 0) continue;
      k = ix(id);
      marking = i_br[k] || i_mx[k];

      // count the sources
      for (int j = 0; j < SRCS; j++) begin
        logic [8:0] p;
        p = i_sv[k][j] ? spec_map[i_sa[k][j]] : NO_REG;
        i_ps[k][j] = p;
        i_iss[k][j] = 1'b1;
        if (p != NO_REG) begin
          int t;
          r_count[p]++;
          i_iss[k][j] = 1'b0;
          pend.push_back(id * 4 + j);
          for (t = 0; t < ninc; t++) if (inc_reg[t] == p) break;
          if (t == ninc) begin
            inc_reg[t] = p;
            inc_cnt[t] = 0;
            ninc++;
          end
          inc_cnt[t]++;
        end
      end

      // mark every mapping live just before a branch or may-except slot
      if (marking) for (int a = 0; a < 32; a++) if (spec_map[a] != NO_REG && !r_nre[spec_map[a]]) begin
        r_nre[spec_map[a]] = 1'b1;
        r_nre_by[spec_map[a]] = id;
      end

      // take the destination
      i_new[k] = NO_REG;
      i_prev[k] = NO_REG;
      if (i_dv[k]) begin
        logic [8:0] n;
        logic [8:0] prev;
        n = dsp_group[DSP_SLOT_W*s + 28 +: 9];
        if (!valid_preg(n)) n = NO_REG;
        prev = spec_map[i_dst[k]];
        if (n != NO_REG) allocate(n, id);
        if (prev != NO_REG) begin
          r_redef[prev] = 1'b1;
          r_redefiner[prev] = id;
          r_redef_cycle[prev] = cyc;
          trace(prev, $sformatf("redefined by instruction %0d", id));
        end
        spec_map[i_dst[k]] = n;
        if (marking && n != NO_REG) begin
          r_nre[n] = 1'b1;
          r_nre_by[n] = id;
        end
        i_new[k] = n;
        i_prev[k] = prev;
      end

      i_state[k] = ST_DISP;
      i_hs[k] = cyc;
      i_last_iss[k] = cyc;
      rob.push_back(id);
      if (i_br[k]) begin
        i_ckpt[k] = next_ckpt;
        i_resolved[k] = 1'b0;
        next_ckpt = (next_ckpt + 1) % NCKPT;
        br_q.push_back(id);
      end
      cnt_renamed++;
      st_insts++;
      if (rate_on) rate_insts++;
    end

    // a count passing 6 saturates for sure only when one group alone adds 7
    for (int t = 0; t < ninc; t++) begin
      if (r_count[inc_reg[t]] > 6) begin
        if (inc_cnt[t] >= 7) begin
          if (!r_nre[inc_reg[t]]) r_nre_by[inc_reg[t]] = -2;
          r_nre[inc_reg[t]] = 1'b1;
        end
        else if (!r_nre[inc_reg[t]]) begin
          r_satq[inc_reg[t]] = 1'b1;
          st_satq++;
        end
      end
    end
  endfunction

  function automatic void apply_tags();
    foreach (cur_tags[t]) begin
      int id;
      int j;
      int k;
      logic [8:0] p;
      id = cur_tags[t] >>> 2;
      j = cur_tags[t] & 3;
      k = ix(id);
      p = i_ps[k][j];
      if (r_count[p] <= 0) fail($sformatf("stimulus: issue tag for %s would take its count below zero", rn(p)));
      else r_count[p]--;
      r_consumed[p] = 1'b1;
      r_last_tag[p] = cyc;
      trace(p, $sformatf("issue tag of instruction %0d, count now %0d", id, r_count[p]));
      i_iss[k][j] = 1'b1;
      if (cyc > i_last_iss[k]) i_last_iss[k] = cyc;
      st_tags++;
    end
  endfunction

  function automatic void commit_prev(logic [8:0] p, int id);
    string how;
    how = (r_released[p] && r_released_by[p] == id) ? "released early, skipped" : "freed";
    trace(p, $sformatf("commit lane of instruction %0d, %s", id, how));
    if (r_released[p] && r_released_by[p] == id) begin
      r_released[p] = 1'b0;
    end else begin
      if (!r_alloc[p] || !r_redef[p] || r_redefiner[p] != id)
        fail($sformatf("model: commit of instruction %0d names %s, which it does not redefine (allocated %0d, redefiner %0d)", id, rn(p), r_alloc[p], r_redefiner[p]));
      r_free_rel_ok[p] = release_conditions(p);
      r_alloc[p] = 1'b0;
      r_free_cycle[p] = cyc;
    end
  endfunction

  function automatic void apply_commits();
    logic [8:0] seen [COMMIT_LANES];
    int nseen;
    nseen = 0;
    foreach (cur_cmt[t]) begin
      int id;
      int k;
      id = cur_cmt[t];
      k = ix(id);
      if (rob.size() == 0 || rob[0] != id) begin
        fail($sformatf("stimulus: commit of instruction %0d out of order", id));
        continue;
      end
      void'(rob.pop_front());
      if (i_dv[k] && i_prev[k] != NO_REG) begin
        for (int u = 0; u < nseen; u++) if (seen[u] == i_prev[k]) st_s4++;
        if (nseen < COMMIT_LANES) seen[nseen] = i_prev[k];
        nseen++;
        commit_prev(i_prev[k], id);
        com_map[i_dst[k]] = i_new[k];
      end
      i_state[k] = ST_DONE;
      st_commits++;
    end
  endfunction

  function automatic void undo(int id);
    int k;
    k = ix(id);
    for (int j = 0; j < SRCS; j++) if (!i_iss[k][j] && i_ps[k][j] != NO_REG) r_count[i_ps[k][j]]--;
    if (i_dv[k]) begin
      logic [8:0] n;
      logic [8:0] p;
      n = i_new[k];
      p = i_prev[k];
      // a register released early and reused on the wrong path was freed by the younger owner
      if (n != NO_REG) begin
        if (r_alloc[n] && r_owner[n] == id) begin
          trace(n, $sformatf("freed by the squash of instruction %0d", id));
          r_alloc[n] = 1'b0;
          r_free_cycle[n] = cyc;
          r_free_rel_ok[n] = 1'b0;
        end else if (r_alloc[n]) begin
          fail($sformatf("model: squashed instruction %0d does not own %s (owner %0d)", id, rn(n), r_owner[n]));
        end
      end
      if (p != NO_REG) begin
        if (r_released[p] && r_released_by[p] == id) r_released[p] = 1'b0;
        else if (r_alloc[p] && r_redefiner[p] == id) begin
          r_redef[p] = 1'b0;
          r_redefiner[p] = NO_ID;
        end
      end
      spec_map[i_dst[k]] = p;
    end
    i_state[k] = ST_SQUASH;
  endfunction

  function automatic void squash_pipeline();
    foreach (exp_q[t]) for (int s = 0; s < SLOTS; s++) if (p_ids[exp_q[t]][s] >= 0) i_state[ix(p_ids[exp_q[t]][s])] = ST_SQUASH;
    exp_q.delete();
    if (pres) for (int s = 0; s < SLOTS; s++) if (pres_ids[s] >= 0) i_state[ix(pres_ids[s])] = ST_SQUASH;
    pres = 1'b0;
    for (int a = 0; a < 32; a++) gen_unlim[a] = 1'b1;
  endfunction

  function automatic void prune_pend();
    int keep [$];
    foreach (pend[t]) if (i_state[ix(pend[t] >>> 2)] == ST_DISP) keep.push_back(pend[t]);
    pend = keep;
  endfunction

  function automatic void apply_flush();
    bit legal;
    legal = (rob.size() == 0 && exp_q.size() == 0) || (rob.size() > 0 && (i_br[ix(rob[0])] || i_mx[ix(rob[0])]));
    if (!legal) fail("stimulus: cmt_flush while the oldest uncommitted instruction is neither a branch nor a may-except slot");
    for (int t = rob.size() - 1; t >= 0; t--) i_state[ix(rob[t])] = ST_SQUASH;
    rob.delete();
    br_q.delete();
    pend.delete();
    squash_pipeline();
    for (int p = 0; p < NPREG; p++) begin
      if (r_alloc[p]) r_free_cycle[p] = cyc;
      r_alloc[p] = 1'b0;
      r_released[p] = 1'b0;
      r_redef[p] = 1'b0;
      r_consumed[p] = 1'b0;
      r_count[p] = 0;
      r_nre[p] = 1'b0;
      r_satq[p] = 1'b0;
      r_free_rel_ok[p] = 1'b0;
    end
    for (int a = 0; a < 32; a++) begin
      spec_map[a] = com_map[a];
      if (com_map[a] != NO_REG) begin
        r_alloc[com_map[a]] = 1'b1;
        r_nre[com_map[a]] = 1'b1;
        r_nre_by[com_map[a]] = -3;
        r_owner[com_map[a]] = NO_ID;
      end
    end
    next_ckpt = 0;
    cnt_flush++;
    last_squash = cyc;
    last_flush = cyc;
    rec_wait = 1'b0;
  endfunction

  function automatic void apply_bru();
    int id;
    int k;
    int pos;
    id = cur_bru_id;
    k = ix(id);
    pos = -1;
    foreach (br_q[t]) if (br_q[t] == id) pos = t;
    if (pos < 0) begin
      fail("stimulus: resolution of a branch that is not unresolved");
      return;
    end
    br_q.delete(pos);
    i_resolved[k] = 1'b1;
    if (!cur_bru_mis) return;

    // squash everything younger than the branch and keep older branches unresolved
    squash_pipeline();
    while (rob.size() > 0 && rob[rob.size()-1] > id) undo(rob.pop_back());
    while (br_q.size() > pos) void'(br_q.pop_back());
    prune_pend();
    next_ckpt = (i_ckpt[k] + 1) % NCKPT;
    cnt_mis++;
    last_squash = cyc;
    rec_wait = 1'b1;
    rec_ok = 1'b1;
    rec_cycle = cyc;
  endfunction

  // split a taken decode group into the parts the unit renames, cut before every branch after the first
  function automatic void accept_group();
    int bslot [SLOTS];
    int nbr;
    int np;
    nbr = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pres_ids[s] >= 0) begin
        i_state[ix(pres_ids[s])] = ST_PIPE;
        if (i_br[ix(pres_ids[s])]) begin
          bslot[nbr] = s;
          nbr++;
        end
      end
    end
    np = (nbr <= 1) ? 1 : nbr;
    for (int j = 0; j < np; j++) begin
      int lo;
      int hi;
      int part;
      lo = (j == 0) ? 0 : bslot[j];
      hi = (j + 1 < np) ? bslot[j+1] : SLOTS;
      part = part_next;
      part_next = (part_next + 1) % NPART;
      for (int s = 0; s < SLOTS; s++) p_ids[part][s] = (s >= lo && s < hi) ? pres_ids[s] : NO_ID;
      p_hs[part] = cyc;
      p_j[part] = j;
      p_n[part] = np;
      p_nbr[part] = nbr;
      p_first_offer[part] = -1;
      p_fixed[part] = pres_fixed;
      exp_q.push_back(part);
    end
    if (pres_perr) cnt_parity++;
    pres = 1'b0;
    st_groups++;
  endfunction

  function automatic void handle_dispatch(bit hs);
    int part;
    int earliest;
    bit first;
    if (exp_q.size() == 0) begin
      fail($sformatf("dsp_valid high with no renamed group due (a squashed or spurious group), dsp_group %h", dsp_group));
      return;
    end
    part = exp_q[0];
    earliest = p_hs[part] + 3 + p_j[part];
    first = (p_first_offer[part] < 0);
    if (first) begin
      p_first_offer[part] = cyc;
      if (cyc < earliest)
        fail($sformatf("group on dsp in cycle %0d, before its decode handshake in %0d allows (a squashed group?)", cyc, p_hs[part]));
      if (p_fixed[part] && cyc != earliest)
        fail($sformatf("dispatch latency: part %0d of %0d on dsp %0d cycles after its decode handshake, expected %0d", p_j[part] + 1, p_n[part], cyc - p_hs[part], earliest - p_hs[part]));
      if (p_j[part] == p_n[part] - 1 && meas_lat && p_hs[part] > last_squash + 12 && last_ready_low < p_hs[part]) begin
        if (cyc - p_hs[part] > lat_max) begin
          lat_max = cyc - p_hs[part];
          lat_where = $sformatf("decode handshake in cycle %0d, %0d branches, %0d parts", p_hs[part], p_nbr[part], p_n[part]);
        end
        lat_groups++;
      end
      if (rec_wait) begin
        if (rec_ok && meas_rec) begin
          if (cyc - rec_cycle > rec_max) rec_max = cyc - rec_cycle;
          rec_count++;
        end
        if (rec_fixed && cyc - rec_cycle != 8)
          fail($sformatf("recovery latency %0d cycles from bru_mispredict to the first correct-path group, expected 8", cyc - rec_cycle));
        rec_wait = 1'b0;
      end
    end
    check_part(part, hs, first);
    if (hs) begin
      void'(exp_q.pop_front());
      st_parts++;
      last_dispatch = cyc;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // program generator

  function automatic int pick_arch();
    if (kn.hot_n > 0 && chance(kn.hot)) return pick(kn.hot_n);
    return pick(32);
  endfunction

  function automatic logic [SLOTS*DEC_SLOT_W-1:0] random_bits();
    logic [SLOTS*DEC_SLOT_W-1:0] g;
    for (int w = 0; w < 6; w++) g[32*w +: 32] = rnd();
    return g;
  endfunction

  function automatic logic [SLOTS*DEC_SLOT_W-1:0] gen_random();
    logic [SLOTS*DEC_SLOT_W-1:0] g;
    bit v [SLOTS];
    bit isbr [SLOTS];
    int nv;
    int nbr;
    bit heavy;
    int h;
    int heavy_left;
    g = random_bits();
    nv = 0;
    for (int s = 0; s < SLOTS; s++) begin
      v[s] = kn.full ? 1'b1 : !chance(kn.hole);
      if (v[s]) nv++;
    end
    if (nv == 0) v[pick(SLOTS)] = 1'b1;
    nbr = 0;
    for (int s = 0; s < SLOTS; s++) begin
      isbr[s] = 1'b0;
      if (v[s] && nbr < kn.max_br && chance(kn.br)) begin
        isbr[s] = 1'b1;
        nbr++;
      end
    end

    // a heavy group reads one register seven to nine times, so its count saturates in one step
    heavy = (kn.heavy > 0 && nbr <= 1 && chance(kn.heavy));
    h = pick_arch();
    heavy_left = heavy ? 7 + pick(3) : 0;

    for (int s = 0; s < SLOTS; s++) begin
      logic [DEC_SLOT_W-1:0] sl;
      bit marking;
      sl = g[DEC_SLOT_W*s +: DEC_SLOT_W];
      if (!v[s]) begin
        sl[0] = 1'b0;
        g[DEC_SLOT_W*s +: DEC_SLOT_W] = sl;
        continue;
      end
      sl[0] = 1'b1;
      sl[1] = isbr[s];
      sl[2] = !isbr[s] && chance(kn.mx);
      marking = sl[1] || sl[2];

      // sources, keeping every count that can pass 6 certain to saturate
      for (int j = 0; j < SRCS; j++) begin
        bit take;
        int a;
        take = chance(kn.src);
        a = pick_arch();
        if (heavy_left > 0) begin
          take = 1'b1;
          a = h;
          heavy_left--;
          if (heavy_left == 0) gen_unlim[h] = 1'b1;
        end else if (take) begin
          for (int t = 0; t < 4 && !gen_unlim[a] && gen_reads[a] >= 6; t++) a = pick(32);
          if (!gen_unlim[a] && gen_reads[a] >= 6) take = 1'b0;
        end
        sl[9+6*j] = take;
        if (take) begin
          sl[10+6*j +: 5] = 5'(a);
          gen_reads[a]++;
        end
      end

      if (marking) for (int a = 0; a < 32; a++) gen_unlim[a] = 1'b1;

      // destination
      sl[3] = chance(kn.dst);
      if (sl[3]) begin
        int a;
        a = pick_arch();
        if (heavy_left > 0 && a == h) a = (h + 1) % 32;
        sl[8:4] = 5'(a);
        gen_reads[a] = 0;
        gen_unlim[a] = marking;
      end
      g[DEC_SLOT_W*s +: DEC_SLOT_W] = sl;
    end
    return g;
  endfunction

  // single destinations once few registers remain, since a group waits for all of its own
  function automatic logic [SLOTS*DEC_SLOT_W-1:0] gen_leak();
    logic [SLOTS*DEC_SLOT_W-1:0] g;
    int nd;
    nd = (leak_left < 60) ? 1 : SLOTS;
    g = random_bits();
    for (int s = 0; s < SLOTS; s++) begin
      logic [DEC_SLOT_W-1:0] sl;
      sl = g[DEC_SLOT_W*s +: DEC_SLOT_W];
      sl[0] = (s < nd);
      if (!sl[0]) begin
        g[DEC_SLOT_W*s +: DEC_SLOT_W] = sl;
        continue;
      end
      sl[1] = 1'b0;
      sl[2] = 1'b0;
      sl[3] = 1'b1;
      sl[8:4] = 5'(leak_arch);
      sl[9] = 1'b0;
      sl[15] = 1'b0;
      sl[21] = 1'b0;
      leak_arch = (leak_arch + 1) % 32;
      g[DEC_SLOT_W*s +: DEC_SLOT_W] = sl;
    end
    return g;
  endfunction

  // Write every architectural register from its own value until its mapping is a register
  // not yet checked, then once more. That register is released by the last write and reaches
  // the committed map through the pair saved at its release.
  function automatic bit cm_ready(int a);
    if (cm_done[a]) return 1'b0;
    return cm_last[a] == NO_ID || i_state[ix(cm_last[a])] == ST_DISP || i_state[ix(cm_last[a])] == ST_DONE;
  endfunction

  function automatic bit cm_any_ready();
    for (int a = 0; a < CM_AREGS; a++) if (cm_ready(a)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [SLOTS*DEC_SLOT_W-1:0] gen_cmap();
    logic [SLOTS*DEC_SLOT_W-1:0] g;
    int id;
    g = '0;
    id = next_id;
    for (int s = 0; s < SLOTS; s++) begin
      int a;
      a = -1;
      for (int t = 0; t < CM_AREGS && a < 0; t++) if (cm_ready((cm_next + t) % CM_AREGS)) a = (cm_next + t) % CM_AREGS;
      if (a < 0) break;
      cm_next = (a + 1) % CM_AREGS;
      if (cm_last[a] != NO_ID) begin
        logic [8:0] n;
        n = i_new[ix(cm_last[a])];
        if (!cm_tested[n] || cm_writes[a] >= CM_CAP) begin
          cm_done[a] = 1'b1;
          cm_pen[a] = n;
        end
      end
      g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(a, a);
      cm_last[a] = id;
      cm_writes[a]++;
      id++;
    end
    return g;
  endfunction

  // a bit whose value does not change what is renamed
  function automatic bit dont_care_bit(logic [SLOTS*DEC_SLOT_W-1:0] g, int j);
    int s;
    int b;
    s = j / DEC_SLOT_W;
    b = j % DEC_SLOT_W;
    if (!g[DEC_SLOT_W*s]) return b != 0;
    if (b >= 4 && b <= 8) return !g[DEC_SLOT_W*s + 3];
    for (int t = 0; t < SRCS; t++) if (b >= 10 + 6*t && b <= 14 + 6*t) return !g[DEC_SLOT_W*s + 9 + 6*t];
    return 1'b0;
  endfunction

  function automatic void new_group();
    logic [SLOTS*DEC_SLOT_W-1:0] body;
    logic [DEC_W-1:0] bits;
    int first;
    case (dec_mode)
      DEC_SCRIPT: body = script_q.pop_front();
      DEC_LEAK: body = gen_leak();
      DEC_CMAP: body = gen_cmap();
      default: body = gen_random();
    endcase
    first = next_id;
    for (int s = 0; s < SLOTS; s++) begin
      logic [DEC_SLOT_W-1:0] sl;
      int k;
      sl = body[DEC_SLOT_W*s +: DEC_SLOT_W];
      pres_ids[s] = NO_ID;
      if (!sl[0]) continue;
      pres_ids[s] = next_id;
      k = ix(next_id);
      next_id++;
      i_br[k] = sl[1];
      i_mx[k] = sl[2];
      i_dv[k] = sl[3];
      i_dst[k] = sl[8:4];
      for (int j = 0; j < SRCS; j++) begin
        i_sv[k][j] = sl[9+6*j];
        i_sa[k][j] = sl[10+6*j +: 5];
        i_ps[k][j] = NO_REG;
        i_iss[k][j] = 1'b1;
      end
      i_new[k] = NO_REG;
      i_prev[k] = NO_REG;
      i_hs[k] = FAR;
      i_last_iss[k] = FAR;
      i_state[k] = ST_PRES;
      i_resolved[k] = 1'b0;
      i_ckpt[k] = -1;
      i_slot[k] = s;
    end
    if (dec_mode == DEC_SCRIPT) begin
      script_first_id = first;
      script_done++;
    end
    bits = {parity_of(body), body};
    pres_perr = 1'b0;

    // inject parity errors in up to three parity groups, on parity bits or don't-care bits
    if (chance(kn.parity)) begin
      int nflip;
      bit used [DEC_PARITY_W];
      for (int g = 0; g < DEC_PARITY_W; g++) used[g] = 1'b0;
      nflip = 1 + pick(3);
      for (int f = 0; f < nflip; f++) begin
        int g;
        int pos;
        g = pick(DEC_PARITY_W);
        if (used[g]) continue;
        used[g] = 1'b1;
        pos = SLOTS * DEC_SLOT_W + g;
        if (chance(500)) begin
          int cand [$];
          for (int j = g; j < SLOTS * DEC_SLOT_W; j += DEC_PARITY_W) if (dont_care_bit(body, j)) cand.push_back(j);
          if (cand.size() > 0) pos = cand[pick(cand.size())];
        end
        bits[pos] = ~bits[pos];
      end
      pres_perr = 1'b1;
    end
    pres_bits = bits;
    pres = 1'b1;
    pres_fixed = fixed_latency;
  endfunction

  // ---------------------------------------------------------------------------
  // stimulus decisions for the next cycle

  function automatic void decide_tags();
    int chosen [$];
    int keep [$];
    int lanes [ISSUE_LANES];
    logic [ISS_W-1:0] v;
    while (req_issue.size() > 0 && chosen.size() < ISSUE_LANES) begin
      int e;
      int found;
      e = req_issue.pop_front();
      found = -1;
      foreach (pend[t]) if (pend[t] == e) found = t;
      if (found < 0) fail($sformatf("sequence: tag %0d.%0d requested but not pending", e >>> 2, e & 3));
      else begin
        pend.delete(found);
        chosen.push_back(e);
      end
    end
    if (!hold_issue && kn.issue > 0) begin
      foreach (pend[t]) begin
        if (chosen.size() < ISSUE_LANES && i_hs[ix(pend[t] >>> 2)] <= cyc && chance(kn.issue)) chosen.push_back(pend[t]);
        else keep.push_back(pend[t]);
      end
      pend = keep;
    end
    cur_tags = chosen;

    // spread the tags over random lanes
    for (int l = 0; l < ISSUE_LANES; l++) lanes[l] = l;
    for (int l = ISSUE_LANES - 1; l > 0; l--) begin
      int o;
      int t;
      o = pick(l + 1);
      t = lanes[l];
      lanes[l] = lanes[o];
      lanes[o] = t;
    end
    v = '0;
    foreach (chosen[t]) v[TAG_W*lanes[t] +: TAG_W] = {i_ps[ix(chosen[t] >>> 2)][chosen[t] & 3], 1'b1};
    iss_tag <= v;
  endfunction

  function automatic bit tag_in_cur(int e);
    foreach (cur_tags[t]) if (cur_tags[t] == e) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit committable(int id, bit same);
    int k;
    int gap;
    k = ix(id);
    if (i_state[k] != ST_DISP || i_hs[k] > cyc) return 1'b0;
    for (int j = 0; j < SRCS; j++) if (!i_iss[k][j] && !(same && tag_in_cur(id * 4 + j))) return 1'b0;
    gap = (kn.commit_gap < 1) ? 1 : kn.commit_gap;
    if (!same && i_last_iss[k] + gap > cyc + 1) return 1'b0;
    if (i_br[k] && !i_resolved[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int rob_pos(int id);
    foreach (rob[t]) if (rob[t] == id) return t;
    return -1;
  endfunction

  function automatic void decide_commits();
    logic [CMT_W-1:0] v;
    int nlanes;
    bit lane_on [COMMIT_LANES];
    int lane_of [$];
    int lane_first;
    lane_first = -1;
    cur_cmt.delete();
    if (req_commit_upto != NO_ID || req_commit_count > 0) begin
      for (int n = 0; n < rob.size() && n < COMMIT_LANES; n++) begin
        if (req_commit_upto != NO_ID && rob[n] > req_commit_upto) break;
        if (req_commit_count > 0 && n >= req_commit_count) break;
        if (!committable(rob[n], req_commit_same)) begin
          fail($sformatf("sequence: requested commit of instruction %0d is not possible", rob[n]));
          break;
        end
        cur_cmt.push_back(rob[n]);
      end
      req_commit_upto = NO_ID;
      req_commit_count = 0;
      req_commit_same = 1'b0;
      lane_first = req_lane_first;
      req_lane_first = -1;
    end else if (!hold_commit && chance(kn.commit)) begin
      int max;
      max = chance(700) ? kn.commit_max : 1 + pick(kn.commit_max);

      // start a batch at an early-released mapping whose second redefiner is near, so both lanes meet
      if (kn.s4_align) begin
        for (int n = 0; n < rob.size() && n < COMMIT_LANES; n++) begin
          int k;
          logic [8:0] p;
          k = ix(rob[n]);
          p = i_prev[k];
          if (i_dv[k] && p != NO_REG && r_released[p] && r_released_by[p] == rob[n] && r_alloc[p] && r_redef[p]) begin
            int pos2;
            pos2 = rob_pos(r_redefiner[p]);
            if (pos2 >= 0 && pos2 - n < COMMIT_LANES) begin
              if (pos2 < COMMIT_LANES) max = pos2 + 1;
              else if (n > 0) max = n;
            end
            break;
          end
        end
      end
      for (int n = 0; n < rob.size() && cur_cmt.size() < max; n++) begin
        if (rob[n] >= commit_limit_id || !committable(rob[n], 1'b0)) break;
        cur_cmt.push_back(rob[n]);
      end
    end

    // lanes in program order, not always contiguous
    nlanes = 0;
    foreach (cur_cmt[t]) if (i_dv[ix(cur_cmt[t])]) nlanes++;
    for (int l = 0; l < COMMIT_LANES; l++) lane_on[l] = (l < nlanes);
    if (lane_first >= 0) begin
      if (lane_first + nlanes > COMMIT_LANES) begin
        fail("sequence: requested lanes run past the last commit lane");
        lane_first = COMMIT_LANES - nlanes;
      end
      for (int l = 0; l < COMMIT_LANES; l++) lane_on[l] = (l >= lane_first && l < lane_first + nlanes);
    end else if (nlanes < COMMIT_LANES && chance(500)) begin
      int on;
      on = 0;
      for (int l = 0; l < COMMIT_LANES; l++) begin
        lane_on[l] = (nlanes - on > 0) && ((COMMIT_LANES - l == nlanes - on) || chance(500));
        if (lane_on[l]) on++;
      end
    end
    for (int l = 0; l < COMMIT_LANES; l++) if (lane_on[l]) lane_of.push_back(l);
    v = '0;
    nlanes = 0;
    foreach (cur_cmt[t]) begin
      int k;
      k = ix(cur_cmt[t]);
      if (i_dv[k]) begin
        v[TAG_W*lane_of[nlanes] +: TAG_W] = {i_prev[k], 1'b1};
        nlanes++;
      end
    end
    cmt_prev <= v;
  endfunction

  function automatic void decide_flush();
    bit want;
    bit legal;
    int nc;
    cur_flush = 1'b0;
    nc = cur_cmt.size();
    want = req_flush;
    if (!want && kn.flush > 0 && cyc - last_squash > 30 && cyc - last_flush > 60 && rob.size() > nc)
      want = (i_br[ix(rob[nc])] || i_mx[ix(rob[nc])]) && chance(kn.flush);
    if (!want && kn.idle_flush > 0 && rob.size() == 0 && exp_q.size() == 0 && cyc - last_flush > 60)
      want = chance(kn.idle_flush);
    if (!want) begin
      cmt_flush <= 1'b0;
      return;
    end

    // legal only at a branch or may-except slot, or with nothing in flight
    if (rob.size() > nc) legal = i_br[ix(rob[nc])] || i_mx[ix(rob[nc])];
    else legal = (exp_q.size() == 0);
    if (!legal) begin
      if (req_flush) fail("sequence: requested flush is not legal");
      req_flush = 1'b0;
      cmt_flush <= 1'b0;
      return;
    end
    req_flush = 1'b0;
    cur_flush = 1'b1;
    cmt_flush <= 1'b1;
  endfunction

  function automatic void decide_bru();
    int id;
    bit mis;
    cur_bru_id = NO_ID;
    cur_bru_mis = 1'b0;
    bru_valid <= 1'b0;
    bru_mispredict <= 1'b0;
    if (cur_flush || br_q.size() == 0) return;
    id = br_q[0];
    if (req_resolve != 0 && req_resolve_id != NO_ID) id = req_resolve_id;
    if (i_hs[ix(id)] > cyc) return;
    if (req_resolve != 0) begin
      mis = (req_resolve == 2);
      req_resolve = 0;
      req_resolve_id = NO_ID;
    end else if (!hold_resolve && chance(kn.resolve) && i_hs[ix(id)] + kn.resolve_min <= cyc && cyc - last_squash > 1) begin
      mis = chance(kn.mis);
    end else begin
      return;
    end
    cur_bru_id = id;
    cur_bru_mis = mis;
    bru_valid <= 1'b1;
    bru_mispredict <= mis;
    bru_ckpt <= 6'(i_ckpt[ix(id)]);
  endfunction

  function automatic void decide_dec();
    if (cur_flush || (cur_bru_id != NO_ID && cur_bru_mis)) begin
      if (pres) for (int s = 0; s < SLOTS; s++) if (pres_ids[s] >= 0) i_state[ix(pres_ids[s])] = ST_SQUASH;
      pres = 1'b0;
      force_present = cur_bru_mis;
      dec_valid <= 1'b0;
      dec_group <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      return;
    end
    if (!pres) begin
      bit want;
      case (dec_mode)
        DEC_RANDOM: want = force_present || !chance(kn.bubble);
        DEC_SCRIPT: want = script_q.size() > 0;
        DEC_LEAK: want = 1'b1;
        DEC_CMAP: want = cm_any_ready();
        default: want = 1'b0;
      endcase
      if (want) new_group();
    end
    if (rec_wait && rec_cycle == cyc && !pres) rec_ok = 1'b0;
    force_present = 1'b0;
    dec_valid <= pres;
    if (pres) dec_group <= pres_bits;
    else dec_group <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic void decide_ready();
    bit r;
    if (ready_force >= 0) r = ready_force[0];
    else if (kn.ready_burst > 0) begin
      if (ready_low_left > 0) begin
        r = 1'b0;
        ready_low_left--;
      end else if (!chance(kn.ready)) begin
        r = 1'b0;
        ready_low_left = pick(2 * kn.ready_burst);
      end else r = 1'b1;
    end else r = chance(kn.ready);
    dsp_ready <= r;
    if (!r) begin
      last_ready_low = cyc + 1;
      if (rec_wait) rec_ok = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // per-cycle engine

  function automatic void reset_step();
    if (!in_reset) begin
      in_reset = 1'b1;
      reset_done = 1'b0;
      rst_cycles = 0;
      model_reset();
    end
    rst_cycles++;
    // the reset takes the synchronizer and one more register stage to reach the outputs
    if (rst_cycles > 5) begin
      if (dec_ready !== 1'b0) fail("dec_ready is not low in core reset");
      if (dsp_valid !== 1'b0) fail("dsp_valid is not low in core reset");
    end

    // offer a decode group during reset, which must not be taken
    dec_valid <= (rst_cycles >= 5);
    dec_group <= {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    dsp_ready <= 1'b0;
    iss_tag <= '0;
    cmt_prev <= '0;
    cmt_flush <= 1'b0;
    bru_valid <= 1'b0;
    bru_mispredict <= 1'b0;
    last_progress = cyc;
  endfunction

  function automatic void engine_step();
    bit dec_hs;
    bit dsp_hs;
    cyc++;
    if (rst_core_n !== 1'b1) begin
      reset_step();
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      since_reset = 0;
      dsp_wait_prev = 1'b0;
    end
    since_reset++;

    // the synchronizer still holds the logic in reset
    if (since_reset <= 2 && dec_ready !== 1'b0) fail("dec_ready high in the first cycles after rst_core_n rose");
    if (since_reset > 2) begin
      if ($isunknown(dec_ready)) fail("dec_ready unknown after reset");
      if ($isunknown(dsp_valid)) fail("dsp_valid unknown after reset");
    end
    dec_hs = pres && (dec_valid === 1'b1) && (dec_ready === 1'b1);
    if (cyc >= trace_from && cyc <= trace_to)
      $display("  port cycle %0d: dec %b%b dsp %b%b tags %0d lanes %0d flush %b bru %b%b due %0d uncommitted %0d", cyc, dec_valid, dec_ready, dsp_valid, dsp_ready,
               cur_tags.size(), cur_cmt.size(), cur_flush, bru_valid, bru_mispredict, exp_q.size(), rob.size());
    dsp_hs = (dsp_valid === 1'b1) && (dsp_ready === 1'b1);

    // a waiting group stays until taken or squashed
    if (dsp_wait_prev && last_squash != cyc - 1 && (dsp_valid !== 1'b1 || dsp_group !== dsp_prev_bits))
      fail("dsp_valid dropped or dsp_group changed while waiting for dsp_ready");
    if (dsp_valid === 1'b1) handle_dispatch(dsp_hs);
    dsp_wait_prev = (dsp_valid === 1'b1) && !dsp_hs;
    dsp_prev_bits = dsp_group;

    // tags, lanes, resolutions and flushes are ignored until dec_ready first rises after reset
    if (!reset_done && dec_ready === 1'b1) reset_done = 1'b1;
    if (reset_done) begin
      apply_tags();
      apply_commits();
      if (cur_flush) apply_flush();
      else if (cur_bru_id != NO_ID) apply_bru();
    end
    if (dec_hs) accept_group();

    if (br_q.size() > ckpt_limit_m)
      fail($sformatf("%0d dispatched branch groups unresolved, above the checkpoint limit %0d", br_q.size(), ckpt_limit_m));

    // progress watchdog
    if (dec_hs || dsp_hs || cur_cmt.size() > 0 || !(pres || exp_q.size() > 0 || rob.size() > 0)) last_progress = cyc;
    if (cyc - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d groups due on dsp, %0d instructions uncommitted, decode %s", STALL_LIMIT, exp_q.size(), rob.size(), pres ? "waiting" : "idle"));
      $display("BENCH FAIL %s: the unit stopped making progress", test_name);
      $finish;
    end
    if (exp_q.size() > 0 && cyc - last_dispatch > 1) st_stall++;
    if (pres && dec_ready !== 1'b1) st_dec_wait++;

    decide_tags();
    decide_commits();
    decide_flush();
    decide_bru();
    decide_dec();
    decide_ready();
  endfunction

  always @(posedge core_clk) engine_step();

  // ---------------------------------------------------------------------------
  // clocks and watchdog

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  initial begin
    #150000;
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cyc);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // sequence tasks

  task automatic step(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic logic [DEC_SLOT_W-1:0] mk(int dst, int s0 = -1, int s1 = -1, int s2 = -1, bit br = 1'b0, bit mx = 1'b0);
    logic [DEC_SLOT_W-1:0] sl;
    sl = '0;
    sl[0] = 1'b1;
    sl[1] = br;
    sl[2] = mx;
    if (dst >= 0) begin
      sl[3] = 1'b1;
      sl[8:4] = 5'(dst);
    end
    if (s0 >= 0) begin
      sl[9] = 1'b1;
      sl[14:10] = 5'(s0);
    end
    if (s1 >= 0) begin
      sl[15] = 1'b1;
      sl[20:16] = 5'(s1);
    end
    if (s2 >= 0) begin
      sl[21] = 1'b1;
      sl[26:22] = 5'(s2);
    end
    return sl;
  endfunction

  function automatic logic [SLOTS*DEC_SLOT_W-1:0] grp(logic [DEC_SLOT_W-1:0] a, logic [DEC_SLOT_W-1:0] b = '0, logic [DEC_SLOT_W-1:0] c = '0,
                                                       logic [DEC_SLOT_W-1:0] d = '0, logic [DEC_SLOT_W-1:0] e = '0, logic [DEC_SLOT_W-1:0] f = '0);
    return {f, e, d, c, b, a};
  endfunction

  task automatic send(input logic [SLOTS*DEC_SLOT_W-1:0] g, output int first_id);
    int seen;
    int t;
    seen = script_done;
    script_q.push_back(g);
    t = 0;
    while (script_done == seen && t < 3000) begin
      @(negedge core_clk);
      t++;
    end
    if (script_done == seen) fail("sequence: scripted group never presented");
    first_id = script_first_id;
  endtask

  task automatic wait_disp(int id);
    int t;
    t = 0;
    while (i_state[ix(id)] != ST_DISP && i_state[ix(id)] != ST_DONE && t < 3000) begin
      @(negedge core_clk);
      t++;
    end
    if (i_state[ix(id)] != ST_DISP && i_state[ix(id)] != ST_DONE) fail($sformatf("sequence: instruction %0d never dispatched", id));
  endtask

  task automatic wait_issued(int id);
    int t;
    t = 0;
    while (!(i_iss[ix(id)][0] && i_iss[ix(id)][1] && i_iss[ix(id)][2]) && t < 2000) begin
      @(negedge core_clk);
      t++;
    end
  endtask

  task automatic wait_rob_head(int id);
    int t;
    t = 0;
    while (!(rob.size() > 0 && rob[0] == id) && t < 3000) begin
      @(negedge core_clk);
      t++;
    end
    if (!(rob.size() > 0 && rob[0] == id)) fail($sformatf("sequence: instruction %0d never became the oldest", id));
  endtask

  function automatic void set_base_knobs();
    kn.full = 0;
    kn.hole = 100;
    kn.br = 120;
    kn.max_br = 2;
    kn.mx = 60;
    kn.dst = 850;
    kn.src = 550;
    kn.hot = 400;
    kn.hot_n = 8;
    kn.heavy = 10;
    kn.parity = 0;
    kn.bubble = 100;
    kn.issue = 500;
    kn.commit = 800;
    kn.commit_max = 8;
    kn.commit_gap = 1;
    kn.resolve = 600;
    kn.resolve_min = 2;
    kn.mis = 120;
    kn.flush = 0;
    kn.idle_flush = 0;
    kn.ready = 900;
    kn.ready_burst = 0;
    kn.s4_align = 0;
  endfunction

  function automatic void set_starve_knobs();
    set_base_knobs();
    kn.hole = 300;
    kn.br = 20;
    kn.max_br = 1;
    kn.mx = 10;
    kn.dst = 1000;
    kn.src = 600;
    kn.hot = 900;
    kn.hot_n = 4;
    kn.heavy = 0;
    kn.bubble = 0;
    kn.issue = 800;
    kn.commit = 12;
    kn.commit_gap = 1;
    kn.resolve = 900;
    kn.mis = 50;
    kn.ready = 1000;
    kn.s4_align = 1;
  endfunction

  function automatic void set_random_knobs();
    kn.full = spick(0, 1);
    kn.hole = spick(0, 300);
    kn.br = spick(0, 350);
    kn.max_br = spick(1, 6);
    kn.mx = spick(0, 150);
    kn.dst = spick(600, 1000);
    kn.src = spick(150, 900);
    kn.hot = spick(0, 900);
    kn.hot_n = spick(2, 12);
    kn.heavy = spick(0, 40);
    kn.parity = 0;
    kn.bubble = spick(0, 400);
    kn.issue = spick(100, 900);
    kn.commit = spick(100, 1000);
    kn.commit_max = spick(1, 8);
    kn.commit_gap = spick(0, 3);
    kn.resolve = spick(100, 1000);
    kn.resolve_min = spick(1, 6);
    kn.mis = spick(0, 300);
    kn.flush = spick(0, 150);
    kn.idle_flush = spick(0, 50);
    kn.ready = spick(300, 1000);
    kn.ready_burst = spick(0, 1) * spick(2, 30);
    kn.s4_align = spick(0, 1);
  endfunction

  // with nothing in flight, exactly the committed map is allocated
  function automatic void model_check_quiet();
    int nalloc;
    nalloc = 0;
    for (int p = 0; p < NPREG; p++) if (r_alloc[p]) nalloc++;
    for (int a = 0; a < 32; a++) begin
      if (spec_map[a] != com_map[a]) fail($sformatf("model: speculative map r%0d = %s differs from the committed map %s at a quiet point", a, rn(spec_map[a]), rn(com_map[a])));
      if (!r_alloc[com_map[a]]) fail($sformatf("model: committed mapping r%0d = %s is not allocated", a, rn(com_map[a])));
    end
    if (nalloc != 32) fail($sformatf("model: %0d registers allocated at a quiet point, expected 32", nalloc));
  endfunction

  // stop new groups and let every instruction issue, resolve and commit
  task automatic drain_body();
    knobs_t saved;
    int t;
    saved = kn;
    dec_mode = DEC_OFF;
    hold_issue = 1'b0;
    hold_commit = 1'b0;
    hold_resolve = 1'b0;
    commit_limit_id = FAR;
    kn.issue = 1000;
    kn.commit = 1000;
    kn.commit_max = 8;
    kn.commit_gap = 1;
    kn.resolve = 1000;
    kn.resolve_min = 1;
    kn.mis = 0;
    kn.flush = 0;
    kn.idle_flush = 0;
    kn.s4_align = 0;
    if (ready_force == 0) ready_force = -1;
    if (ready_force < 0) kn.ready = (kn.ready < 500) ? 500 : kn.ready;
    t = 0;
    while ((pres || exp_q.size() > 0 || rob.size() > 0 || pend.size() > 0) && t < 5000) begin
      @(negedge core_clk);
      t++;
    end
    if (t >= 5000) fail($sformatf("drain did not finish: %0d groups due, %0d uncommitted", exp_q.size(), rob.size()));
    else model_check_quiet();
    step(4);
    kn = saved;
  endtask

  // hand out every free register, with nothing committed, to find leaked ones
  task automatic leak_body();
    int want;
    int t;
    int idle;
    int saved_ready;
    drain_body();
    saved_ready = ready_force;
    ready_force = 1;
    want = 0;
    for (int p = 0; p < NPREG; p++) begin
      leak_want[p] = valid_preg(9'(p)) && !r_alloc[p];
      if (leak_want[p]) want++;
    end
    leak_seen = 0;
    leak_left = want;
    leak_active = 1'b1;
    hold_commit = 1'b1;
    dec_mode = DEC_LEAK;
    t = 0;
    idle = 0;
    while (leak_seen < want && t < want + 200 && idle < 80) begin
      @(negedge core_clk);
      t++;
      idle = (cyc - last_dispatch > 1) ? idle + 1 : 0;
    end
    dec_mode = DEC_OFF;
    leak_active = 1'b0;
    if (leak_seen < want) begin
      string list;
      int shown;
      list = "";
      shown = 0;
      for (int p = 0; p < NPREG && shown < 12; p++) if (leak_want[p]) begin
        list = {list, " ", rn(9'(p))};
        shown++;
      end
      fail($sformatf("leak: %0d of %0d free registers never handed out within %0d cycles:%s", want - leak_seen, want, t, list));
    end else begin
      $display("  leak check: all %0d free registers handed out in %0d cycles", want, t);
    end
    hold_commit = 1'b0;
    ready_force = saved_ready;
    drain_body();
  endtask

  // ---------------------------------------------------------------------------
  // register port

  task automatic rp_body(input bit wr, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int n;
    @(posedge reg_clk);
    rp_write <= wr;
    rp_addr <= 4'(addr);
    rp_wdata <= wdata;
    rp_req <= 1'b1;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
      if ($isunknown(rp_ack)) fail("rp_ack unknown");
    end while (rp_ack !== 1'b1 && n < RP_TIMEOUT);
    if (n >= RP_TIMEOUT) fail($sformatf("register port: no acknowledge for %s of address %0d", wr ? "write" : "read", addr));
    rdata = rp_rdata;
    rp_req <= 1'b0;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (rp_ack !== 1'b0 && n < RP_TIMEOUT);
    if (n >= RP_TIMEOUT) fail("register port: rp_ack stayed high after rp_req fell");
    @(negedge core_clk);
  endtask

  // The long sequences (drain, leak check, counter check, register access) run in one
  // service process, and the test sequence only posts requests to it. Called directly
  // from every place, they were inlined into one generated C++ function that took the
  // compiler half an hour.
  localparam int SVC_NONE = 0;
  localparam int SVC_DRAIN = 1;
  localparam int SVC_LEAK = 2;
  localparam int SVC_COUNTERS = 3;
  localparam int SVC_RP = 4;
  int svc_req = SVC_NONE;
  bit svc_wr = 1'b0;
  int svc_addr = 0;
  logic [31:0] svc_wdata = '0;
  logic [31:0] svc_rdata = '0;

  initial forever begin
    wait (svc_req != SVC_NONE);
    case (svc_req)
      SVC_DRAIN: drain_body();
      SVC_LEAK: leak_body();
      SVC_COUNTERS: counters_body();
      default: rp_body(svc_wr, svc_addr, svc_wdata, svc_rdata);
    endcase
    svc_req = SVC_NONE;
  end

  task automatic service(int kind);
    wait (svc_req == SVC_NONE);
    svc_req = kind;
    wait (svc_req == SVC_NONE);
    @(negedge core_clk);
  endtask

  task automatic drain();
    service(SVC_DRAIN);
  endtask

  task automatic leak_check();
    service(SVC_LEAK);
  endtask

  task automatic check_counters();
    service(SVC_COUNTERS);
  endtask

  task automatic rp_access(input bit wr, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    wait (svc_req == SVC_NONE);
    svc_wr = wr;
    svc_addr = addr;
    svc_wdata = wdata;
    svc_req = SVC_RP;
    wait (svc_req == SVC_NONE);
    rdata = svc_rdata;
    @(negedge core_clk);
  endtask

  task automatic rp_read(input int addr, output logic [31:0] v);
    rp_access(1'b0, addr, '0, v);
  endtask

  task automatic rp_write_reg(input int addr, input logic [31:0] d);
    logic [31:0] v;
    rp_access(1'b1, addr, d, v);
  endtask

  task automatic expect_reg(input int addr, input logic [31:0] want, input string what);
    logic [31:0] v;
    rp_read(addr, v);
    if (v !== want) fail($sformatf("register %0d (%s): read %h, expected %h", addr, what, v, want));
  endtask

  task automatic set_limit(int lim);
    rp_write_reg(A_LIMIT, 32'(lim));
    ckpt_limit_m = lim;
  endtask

  // counters at a quiet point
  task automatic counters_body();
    logic [31:0] v;
    int addr [7];
    logic [31:0] want [7];
    knobs_t saved;
    saved = kn;
    kn.flush = 0;
    kn.idle_flush = 0;
    step(40);
    addr[0] = A_RENAMED;
    want[0] = 32'(cnt_renamed);
    addr[1] = A_MISPREDICTS;
    want[1] = 32'(cnt_mis);
    addr[2] = A_FLUSHES;
    want[2] = 32'(cnt_flush);
    addr[3] = A_PARITY;
    want[3] = 32'(cnt_parity);
    addr[4] = A_STATUS;
    want[4] = 32'h0;
    addr[5] = A_LIMIT;
    want[5] = 32'(ckpt_limit_m);
    addr[6] = A_CONTROL;
    want[6] = {31'h0, rel_en_m};
    for (int i = 0; i < 7; i++) begin
      rp_body(1'b0, addr[i], '0, v);
      if (v !== want[i]) fail($sformatf("register %0d at a quiet point: read %h, expected %h", addr[i], v, want[i]));
    end
    rp_body(1'b0, A_RELEASES, '0, v);
    if (v < 32'(cnt_rel_known)) fail($sformatf("RELEASES reads %0d, below the %0d early releases seen as reuse", v, cnt_rel_known));
    kn = saved;
    $display("  counters: renamed %0d, mispredicts %0d, flushes %0d, parity errors %0d, releases %0d (%0d seen as reuse)",
             cnt_renamed, cnt_mis, cnt_flush, cnt_parity, v, cnt_rel_known);
  endtask

  // ---------------------------------------------------------------------------
  // directed sequences

  // read every architectural register, so the first groups after a flush show the whole map
  task automatic probe_map();
    int f;
    dec_mode = DEC_SCRIPT;
    send(grp(mk(-1, 0, 1, 2), mk(-1, 3, 4, 5), mk(-1, 6, 7, 8), mk(-1, 9, 10, 11), mk(-1, 12, 13, 14), mk(-1, 15, 16, 17)), f);
    send(grp(mk(-1, 18, 19, 20), mk(-1, 21, 22, 23), mk(-1, 24, 25, 26), mk(-1, 27, 28, 29), mk(-1, 30, 31)), f);
    wait_disp(f + 4);
  endtask

  // fill the register file with groups that cannot commit
  task automatic pressure(int cycles);
    knobs_t saved;
    saved = kn;
    kn.br = 0;
    kn.mx = 0;
    kn.bubble = 0;
    kn.dst = 1000;
    kn.full = 1;
    dec_mode = DEC_RANDOM;
    step(cycles);
    dec_mode = DEC_OFF;
    kn = saved;
  endtask

  task automatic seq_r1();
    int f;
    $display("PHASE R1: may-except redefiner, reuse pressure, exception flush");
    for (int rep = 0; rep < 2; rep++) begin
      drain();
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1, 2, 3), mk(5, 1), mk(1, 4, -1, -1, 1'b0, 1'b1)), f);
      wait_disp(f + 2);
      commit_limit_id = f + 2;
      pressure(250 + 100 * rep);
      wait_rob_head(f + 2);
      req_flush = 1'b1;
      step(3);
      commit_limit_id = FAR;
      probe_map();
      drain();
    end

    $display("PHASE R1: may-except producer with a redefiner in its group");
    for (int rep = 0; rep < 2; rep++) begin
      drain();
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1, 2, -1, -1, 1'b0, 1'b1), mk(5, 1), mk(1, 6)), f);
      wait_disp(f + 2);
      commit_limit_id = f;
      pressure(300);
      wait_rob_head(f);
      if (rep == 0) begin
        req_flush = 1'b1;
        step(3);
        commit_limit_id = FAR;
        probe_map();
      end else begin
        commit_limit_id = FAR;
      end
      drain();
    end
  endtask

  // A destination written before a branch or may-except slot of its own group must never be
  // released early. Between them sits a slot whose destination field names the same register
  // but does not count: a slot without a destination, or an invalid slot.
  task automatic seq_marking();
    int f;
    $display("PHASE rule 4: destinations written before a marking slot of the same group");
    for (int rep = 0; rep < 4; rep++) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      logic [DEC_SLOT_W-1:0] sl;
      int ps;
      int ms;
      bit br;
      drain();
      ps = rep % 2;
      ms = (rep % 2 == 0) ? ps + 2 + rep / 2 : ps + 3 + rep / 2;
      br = (rep % 2 == 0);
      g = '0;
      for (int s = 0; s < SLOTS; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(7 + s, 4);
      g[DEC_SLOT_W*ps +: DEC_SLOT_W] = mk(1, 2);
      if (rep % 2 == 0) begin
        sl = mk(-1, 1);
        sl[8:4] = 5'd1;
        g[DEC_SLOT_W*(ps+1) +: DEC_SLOT_W] = sl;
      end else begin
        g[DEC_SLOT_W*(ps+1) +: DEC_SLOT_W] = mk(5, 1);
        sl = mk(1, 4);
        sl[0] = 1'b0;
        g[DEC_SLOT_W*(ms-1) +: DEC_SLOT_W] = sl;
      end
      g[DEC_SLOT_W*ms +: DEC_SLOT_W] = mk(6, 3, -1, -1, br, !br);
      if (ms < SLOTS - 1) g[DEC_SLOT_W*(ms+1) +: DEC_SLOT_W] = mk(1, 4);
      hold_resolve = 1'b1;
      dec_mode = DEC_SCRIPT;
      send(g, f);
      if (ms == SLOTS - 1) send(grp(mk(1, 4)), f);
      wait_disp(f);
      if (ms == SLOTS - 1) f = f - SLOTS + (rep % 2);
      $display("  producer in slot %0d writes %s, %s in slot %0d", ps, rn(i_new[ix(f + ps)]), br ? "branch" : "may-except slot", ms);
      commit_limit_id = f + ms - (rep % 2);
      pressure(300);
      commit_limit_id = FAR;
      hold_resolve = 1'b0;
      drain();
    end
  endtask

  task automatic seq_r3();
    int f;
    $display("PHASE R3: last consumer tag against the redefiner commit");
    for (int delta = 0; delta <= 5; delta++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int pid;
        int cid;
        int rid;
        drain();
        hold_issue = 1'b1;
        hold_commit = 1'b1;
        dec_mode = DEC_SCRIPT;
        if (variant == 0) begin
          send(grp(mk(1, 2), mk(3, 1), mk(1, 4)), f);
        end else begin
          send(grp(mk(1, 2)), f);
          send(grp(mk(3, 1)), f);
          send(grp(mk(1, 4)), f);
          f = f - 2;
        end
        pid = f;
        cid = f + 1;
        rid = f + 2;
        wait_disp(rid);
        req_issue.push_back(pid * 4);
        req_issue.push_back(rid * 4);
        step(3);
        req_commit_upto = pid;
        step(3);

        // the consumer tag, then the commit of the redefiner delta cycles later
        req_issue.push_back(cid * 4);
        if (delta == 0) begin
          req_commit_upto = rid;
          req_commit_same = 1'b1;
        end else begin
          step(delta);
          req_commit_upto = rid;
        end
        step(12);
        hold_issue = 1'b0;
        hold_commit = 1'b0;
      end
      leak_check();
    end
  endtask

  task automatic seq_r4();
    int f;
    int bid;
    $display("PHASE R4: commit lanes around the checkpoint write, then its mispredict");
    for (int rep = 0; rep < 4; rep++) begin
      int bslot;
      logic [SLOTS*DEC_SLOT_W-1:0] gb;
      drain();
      hold_commit = 1'b1;
      ready_force = 1;
      dec_mode = DEC_SCRIPT;
      for (int g = 0; g < 8; g++)
        send(grp(mk((6*g) % 32), mk((6*g+1) % 32), mk((6*g+2) % 32), mk((6*g+3) % 32), mk((6*g+4) % 32), mk((6*g+5) % 32)), f);
      wait_disp(f + 5);
      step(4);

      // branch group, destinations before and after the branch
      bslot = spick(0, 5);
      gb = '0;
      for (int s = 0; s < SLOTS; s++) gb[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(8 + s, s, -1, -1, s == bslot);
      script_q.push_back(gb);
      if (rep > 0) step(rep);
      for (int c = 0; c < 6; c++) begin
        req_commit_count = 8;
        step(1);
      end
      wait_disp(script_first_id + bslot);
      bid = script_first_id + bslot;
      send(grp(mk(20, 8), mk(21, 9), mk(22, 10)), f);
      step(3);
      req_resolve = 2;
      step(12);
      hold_commit = 1'b0;
      ready_force = -1;
      leak_check();
    end
  endtask

  task automatic seq_s1();
    int f;
    int rid;
    $display("PHASE S1: a register never read is kept until its redefiner commits");
    for (int rep = 0; rep < 2; rep++) begin
      drain();
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1)), f);
      send(grp(mk(1, 2)), rid);
      wait_disp(rid);
      commit_limit_id = rid;
      pressure(400);
      commit_limit_id = FAR;
      drain();
    end
  endtask

  // exhaust the register file with registers that can never be released early, then feed
  // single registers through controlled releases so that one register is reused at once
  task automatic seq_s4();
    int f;
    int q [6];
    int cq [6];
    int nq;
    int pid;
    int cid;
    int r1;
    int x;
    int r2;
    int t;
    logic [8:0] p;
    $display("PHASE S4: two commit lanes naming one previous mapping");
    drain();
    hold_issue = 1'b1;
    hold_commit = 1'b1;
    ready_force = 1;
    dec_mode = DEC_SCRIPT;

    // release sources: q written, read, rewritten, the read held back
    for (int i = 0; i < 6; i++) begin
      send(grp(mk(20 + i)), f);
      send(grp(mk(26, 20 + i)), cq[i]);
      send(grp(mk(20 + i)), f);
    end
    send(grp(mk(1)), pid);
    send(grp(mk(2, 1)), cid);
    wait_disp(cid);

    // fillers until the unit runs out of registers, single destinations near the end
    t = 0;
    while (t < 600 && cyc - last_dispatch < 40) begin
      if (script_q.size() == 0) begin
        int nfree;
        nfree = 0;
        for (int r = 0; r < NPREG; r++) if (valid_preg(9'(r)) && !r_alloc[r]) nfree++;
        if (nfree > 30) script_q.push_back(grp(mk(10 + t % 10), mk(10 + (t + 1) % 10), mk(10 + (t + 2) % 10), mk(10 + (t + 3) % 10), mk(10 + (t + 4) % 10), mk(10 + (t + 5) % 10)));
        else script_q.push_back(grp(mk(10 + (t % 10))));
      end
      step(1);
      t++;
    end
    script_q.delete();
    $display("  register file exhausted after %0d cycles, %0d groups waiting", t, exp_q.size() + pres);

    // free single registers until the waiting fillers are through
    nq = 0;
    while ((exp_q.size() > 0 || pres) && nq < 6) begin
      req_issue.push_back(cq[nq] * 4);
      nq++;
      step(30);
    end
    if (exp_q.size() > 0 || pres) fail("sequence: S4 fillers still waiting after six controlled releases");

    // R1 takes a controlled release, X must take the register released by R1, R2 another
    send(grp(mk(1)), r1);
    step(5);
    if (nq < 6) begin
      req_issue.push_back(cq[nq] * 4);
      nq++;
    end
    wait_disp(r1);
    send(grp(mk(3)), x);
    step(5);
    req_issue.push_back(cid * 4);
    wait_disp(x);
    send(grp(mk(3)), r2);
    step(5);
    if (nq < 6) begin
      req_issue.push_back(cq[nq] * 4);
      nq++;
    end
    wait_disp(r2);
    p = i_prev[ix(r1)];
    if (i_new[ix(x)] != p) $display("  note: the register released by R1 (%s) went elsewhere, X took %s", rn(p), rn(i_new[ix(x)]));

    // commit up to R1, then R1, X and R2 in one cycle
    hold_issue = 1'b0;
    step(20);
    while (rob.size() > 0 && rob[0] < r1) begin
      int n;
      n = 0;
      while (n < rob.size() && n < COMMIT_LANES && rob[n] < r1) n++;
      req_commit_count = n;
      step(2);
    end
    t = st_s4;
    req_commit_upto = r2;
    step(3);
    $display("  same-cycle lanes on one previous mapping: %0d", st_s4 - t);
    hold_commit = 1'b0;
    ready_force = -1;
    leak_check();
  endtask

  task automatic seq_r2();
    int f;
    int b [70];
    $display("PHASE R2: checkpoint limit 1 with mispredicts, then further branch groups");
    drain();
    set_limit(1);
    set_base_knobs();
    kn.br = 300;
    kn.max_br = 3;
    kn.mis = 150;
    kn.resolve = 300;
    kn.resolve_min = 3;
    dec_mode = DEC_RANDOM;
    step(400);
    drain();
    hold_resolve = 1'b1;
    dec_mode = DEC_SCRIPT;
    send(grp(mk(3, 1), mk(-1, 2, -1, -1, 1'b1)), f);
    wait_disp(f + 1);
    send(grp(mk(4), mk(-1, 3, -1, -1, 1'b1)), b[0]);
    step(30);
    if (i_state[ix(b[0] + 1)] == ST_DISP) fail("a second branch group dispatched with checkpoint limit 1");
    req_resolve = 2;
    step(3);
    send(grp(mk(5), mk(-1, 4, -1, -1, 1'b1)), b[1]);
    wait_disp(b[1] + 1);
    req_resolve = 1;
    step(2);
    send(grp(mk(-1, 5, -1, -1, 1'b1)), b[2]);
    wait_disp(b[2]);
    req_resolve = 2;
    step(3);
    send(grp(mk(6, 5), mk(-1, 6, -1, -1, 1'b1)), b[3]);
    wait_disp(b[3] + 1);
    hold_resolve = 1'b0;
    drain();

    $display("PHASE R2: checkpoint limit 64, held, then a mispredict inside the full window");
    set_limit(64);
    hold_resolve = 1'b1;
    dec_mode = DEC_SCRIPT;
    for (int i = 0; i < 64; i++) send(grp(mk(10 + i % 8, 10 + (i + 7) % 8, -1, -1, 1'b1)), b[i]);
    wait_disp(b[63]);
    send(grp(mk(20, 10, -1, -1, 1'b1)), b[64]);
    step(40);
    if (i_state[ix(b[64])] == ST_DISP) fail("a branch group dispatched with 64 checkpoints active");
    begin
      logic [31:0] v;
      rp_read(A_STATUS, v);
      if (v[6:0] != 7'd64) fail($sformatf("STATUS shows %0d active checkpoints with 64 held", v[6:0]));
    end
    for (int i = 0; i < 10; i++) begin
      req_resolve = 1;
      step(1);
    end
    req_resolve = 2;
    step(3);
    for (int i = 0; i < 6; i++) send(grp(mk(11 + i, 10 + i, -1, -1, 1'b1)), b[65]);
    wait_disp(b[65]);
    for (int i = 0; i < 3; i++) begin
      req_resolve = 1;
      step(1);
    end
    req_resolve = 2;
    step(3);
    send(grp(mk(12, 11, -1, -1, 1'b1)), b[66]);
    wait_disp(b[66]);
    hold_resolve = 1'b0;
    drain();
    leak_check();
  endtask

  task automatic seq_r6();
    int f;
    int bid;
    int t;
    int chain;
    $display("PHASE R6: a register freed after the checkpoint, reused and released on the wrong path");
    for (int rep = 0; rep < 2; rep++) begin
      drain();
      hold_commit = 1'b1;
      ready_force = 1;
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1, 2), mk(3, 1), mk(1, 4), mk(-1, 5, -1, -1, 1'b1)), f);
      bid = f + 3;
      wait_disp(bid);
      hold_resolve = 1'b1;
      wait_issued(f + 2);
      step(4);
      watch_reg = i_prev[ix(f + 2)];
      watch_hits = 0;
      req_commit_upto = f + 2;
      step(2);

      // wrong path chain: every value is read by the next instruction and rewritten four later
      kn.issue = 900;
      t = 0;
      chain = 0;
      while (watch_hits < 2 && t < 1500) begin
        if (script_q.size() < 2) begin
          logic [SLOTS*DEC_SLOT_W-1:0] g;
          g = '0;
          for (int s = 0; s < 3; s++) begin
            g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(20 + chain % 4, 20 + (chain + 3) % 4);
            chain++;
          end
          script_q.push_back(g);
        end
        step(1);
        t++;
      end
      script_q.delete();
      dec_mode = DEC_OFF;
      if (watch_hits < 2) fail($sformatf("sequence: R6 case not reached, %s reused %0d times on the wrong path", rn(9'(watch_reg)), watch_hits));
      else $display("  %s reused twice on the wrong path after %0d cycles", rn(9'(watch_reg)), t);
      step(20);
      watch_reg = -1;
      req_resolve = 2;
      step(3);
      hold_resolve = 1'b0;
      hold_commit = 1'b0;
      set_base_knobs();
      kn.mis = 0;
      dec_mode = DEC_RANDOM;
      step(200);
      dec_mode = DEC_OFF;
      ready_force = -1;
      leak_check();
    end
  endtask

  task automatic seq_r7();
    int f;
    int pats [14];
    $display("PHASE R7: groups of one to six branches, fixed dispatch latency");
    pats[0] = 6'b000001;
    pats[1] = 6'b100000;
    pats[2] = 6'b010010;
    pats[3] = 6'b000011;
    pats[4] = 6'b101000;
    pats[5] = 6'b010101;
    pats[6] = 6'b000111;
    pats[7] = 6'b110001;
    pats[8] = 6'b011110;
    pats[9] = 6'b001111;
    pats[10] = 6'b110110;
    pats[11] = 6'b011111;
    pats[12] = 6'b111111;
    pats[13] = 6'b000000;
    drain();
    ready_force = 1;
    meas_lat = 1'b1;
    for (int i = 0; i < 14; i++) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      g = '0;
      for (int s = 0; s < SLOTS; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk((i + s) % 32, (i + s + 3) % 32, -1, -1, pats[i][s]);
      hold_resolve = 1'b1;
      fixed_latency = 1'b1;
      dec_mode = DEC_SCRIPT;
      send(g, f);
      fixed_latency = 1'b0;
      wait_disp(f + 5);
      step(3);
      hold_resolve = 1'b0;
      drain();
    end
    meas_lat = 1'b0;
    ready_force = -1;
  endtask

  task automatic seq_recovery();
    int f;
    $display("PHASE recovery: isolated mispredicts, fixed recovery latency");
    for (int rep = 0; rep < 4; rep++) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      int bslot;
      drain();
      ready_force = 1;
      meas_rec = 1'b1;
      hold_resolve = 1'b1;
      bslot = rep + 1;
      g = '0;
      for (int s = 0; s < SLOTS; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(s + 4 * rep, s, -1, -1, s == bslot);
      dec_mode = DEC_SCRIPT;
      send(g, f);
      set_base_knobs();
      kn.br = 0;
      kn.bubble = 0;
      dec_mode = DEC_RANDOM;
      wait_disp(f + bslot);
      step(2 + rep);
      rec_fixed = 1'b1;
      req_resolve = 2;
      step(20);
      rec_fixed = 1'b0;
      meas_rec = 1'b0;
      dec_mode = DEC_OFF;
      hold_resolve = 1'b0;
      ready_force = -1;
    end
    drain();
  endtask

  task automatic seq_r8();
    $display("PHASE R8: dsp_ready low for 400 cycles with every slice offering");
    drain();
    set_base_knobs();
    ready_force = 0;
    dec_mode = DEC_RANDOM;
    step(400);
    ready_force = -1;
    step(400);
    dec_mode = DEC_OFF;
    leak_check();
  endtask

  task automatic seq_s3();
    int f;
    int b;
    $display("PHASE S3: squashed groups waiting on dsp_ with dsp_ready low");
    for (int rep = 0; rep < 3; rep++) begin
      drain();
      ready_force = 1;
      hold_resolve = 1'b1;
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1, 2), mk(-1, 1, -1, -1, 1'b1)), b);
      wait_disp(b + 1);
      ready_force = 0;
      send(grp(mk(3, 1), mk(4, 3)), f);
      send(grp(mk(5, 4), mk(6)), f);
      step(8 + rep);
      if (dsp_valid !== 1'b1) fail("sequence: no squashed group waiting on dsp_ for S3");
      req_resolve = 2;
      step(14);
      ready_force = 1;
      hold_resolve = 1'b0;
      step(10);
    end

    $display("PHASE S3: exception flush with a group waiting on dsp_");
    for (int rep = 0; rep < 2; rep++) begin
      int m;
      drain();
      ready_force = 1;
      dec_mode = DEC_SCRIPT;
      send(grp(mk(1, 2, -1, -1, 1'b0, 1'b1), mk(3, 1)), m);
      wait_disp(m + 1);
      commit_limit_id = m;
      ready_force = 0;
      send(grp(mk(4, 3), mk(5, 4)), f);
      send(grp(mk(6, 5)), f);
      step(8 + rep);
      wait_rob_head(m);
      req_flush = 1'b1;
      step(14);
      commit_limit_id = FAR;
      ready_force = 1;
      probe_map();
      ready_force = -1;
    end
    drain();
  endtask

  // count the registers that the unit must have released by now
  function automatic int releasable_now();
    int n;
    n = 0;
    for (int p = 0; p < NPREG; p++) if (r_alloc[p] && release_conditions(9'(p))) n++;
    return n;
  endfunction

  function automatic int satq_now();
    int n;
    n = 0;
    for (int p = 0; p < NPREG; p++) if (r_alloc[p] && r_satq[p]) n++;
    return n;
  endfunction

  // Each round ends every architectural register with a write whose previous mapping was
  // released early, so the committed map is written from the released pair alone. A flush
  // then loads the speculative map from it and the probe reads every entry. Before the
  // commits, RELEASES must have risen by the reuses seen plus the registers still
  // releasable, because commits are held and no checkpoint is taken. The rise is taken from
  // the start of the round, because a commit that clears a skip lets the register's newer
  // life be released while the round drains, and the model does not time that release.
  task automatic seq_cmap(int rounds);
    knobs_t saved;
    int untested;
    int checked;
    int t;
    logic [31:0] v;
    $display("PHASE committed map written from released pairs, then a flush");
    saved = kn;
    set_base_knobs();
    kn.issue = 1000;
    drain();
    req_flush = 1'b1;
    step(3);
    drain();
    checked = 0;
    for (int r = 0; r < rounds; r++) begin
      int held;
      int reused;
      logic [31:0] base;
      int smin;
      int fill;
      rp_read(A_RELEASES, base);
      reused = cnt_rel_known;

      // The allocation buffer takes the lower slices first. Occupy the free registers of the
      // lower slices that hold few unchecked registers, with writes nobody reads.
      smin = 0;
      fill = 0;
      for (int sl = 0; sl < SLICES && fill <= 8; sl++) begin
        for (int i = 0; i < REGS_PER_SLICE; i++) if (!cm_tested[64 * sl + i]) fill++;
        if (fill <= 8) smin = sl + 1;
      end
      fill = 0;
      if (smin < SLICES) for (int p = 0; p < 64 * smin; p++) if (valid_preg(9'(p)) && !r_alloc[p]) fill++;
      hold_commit = 1'b1;
      ready_force = 1;
      if (fill > 12) begin
        dec_mode = DEC_SCRIPT;
        for (int g = 0; g < (fill - 6) / 6; g++) script_q.push_back(grp(mk(30), mk(31), mk(30), mk(31), mk(30), mk(31)));
        while (script_q.size() > 0) step(1);
      end
      for (int a = 0; a < 32; a++) begin
        cm_done[a] = 1'b0;
        cm_last[a] = NO_ID;
        cm_writes[a] = 0;
        cm_pen[a] = NO_REG;
      end
      dec_mode = DEC_CMAP;
      t = 0;
      while ((cm_any_ready() || pres) && t < 600) begin
        step(1);
        t++;
      end
      dec_mode = DEC_OFF;
      while ((pres || exp_q.size() > 0 || pend.size() > 0) && t < 900) begin
        step(1);
        t++;
      end
      if (pres || exp_q.size() > 0 || pend.size() > 0) fail("sequence: committed-map round did not finish");
      step(16);

      // audit the early releases
      if (satq_now() > 0) fail($sformatf("sequence: %0d counts passed 6 in a release audit", satq_now()));
      held = releasable_now();
      reused = cnt_rel_known - reused;
      rp_read(A_RELEASES, v);
      if (v - base !== 32'(reused + held))
        fail($sformatf("release audit, round %0d: RELEASES rose by %0d, expected %0d (%0d reuses seen, %0d registers releasable)",
                       r, v - base, reused + held, reused, held));

      // commit, flush and read the whole map back
      hold_commit = 1'b0;
      drain();
      req_flush = 1'b1;
      step(3);
      probe_map();
      drain();
      for (int a = 0; a < CM_AREGS; a++) if (valid_preg(cm_pen[a]) && !cm_tested[cm_pen[a]]) begin
        cm_tested[cm_pen[a]] = 1'b1;
        checked++;
      end
      $display("  round %0d: %0d registers held below slice %0d, %0d cycles of writes, %0d reuses and %0d releasable at the audit, %0d registers checked so far",
               r, fill, smin, t, reused, held, checked);
    end
    untested = 0;
    for (int p = 0; p < NPREG; p++) if (valid_preg(9'(p)) && !cm_tested[p]) untested++;
    $display("  %0d registers reached the committed map through their released pair, %0d never did", checked, untested);
    for (int p = 0; p < NPREG; p++) if (valid_preg(9'(p)) && !cm_tested[p]) $write(" %s", rn(9'(p)));
    $display("");
    ready_force = -1;
    kn = saved;
  endtask

  // A flush invalidates every free tag. Every register is then taken before checkpoint 0,
  // so the mispredict of that checkpoint must free none of them, and a group with a
  // destination waits until the held commits go on.
  task automatic seq_fill_ckpt0();
    int b;
    int nfree;
    $display("PHASE every register allocated before checkpoint 0, then its mispredict");
    drain();
    req_flush = 1'b1;
    step(3);
    drain();
    hold_commit = 1'b1;
    hold_resolve = 1'b1;
    ready_force = 1;
    dec_mode = DEC_SCRIPT;
    for (int g = 0; g < 53; g++)
      script_q.push_back(grp(mk((6*g) % 32), mk((6*g+1) % 32), mk((6*g+2) % 32), mk((6*g+3) % 32), mk((6*g+4) % 32), mk((6*g+5) % 32)));
    script_q.push_back(grp(mk(30), mk(31), mk(-1, -1, -1, -1, 1'b1)));
    while (script_q.size() > 0) step(1);
    b = script_first_id + 2;
    wait_disp(b);
    nfree = 0;
    for (int p = 0; p < NPREG; p++) if (valid_preg(9'(p)) && !r_alloc[p]) nfree++;
    $display("  %0d registers free with checkpoint 0 taken", nfree);
    step(4);
    req_resolve = 2;
    step(3);
    send(grp(mk(5), mk(6)), b);
    step(40);

    // commit two a cycle with full groups waiting, so each register comes back alone in its slice
    hold_resolve = 1'b0;
    set_base_knobs();
    kn.full = 1;
    kn.br = 0;
    kn.mx = 0;
    kn.dst = 1000;
    kn.src = 0;
    kn.heavy = 0;
    kn.bubble = 0;
    kn.commit = 1000;
    kn.commit_max = 2;
    dec_mode = DEC_RANDOM;
    hold_commit = 1'b0;
    step(220);
    dec_mode = DEC_OFF;
    ready_force = -1;
    drain();
  endtask

  // Pairs of a write and a rewrite that reads it take every free register, with issue and
  // commit held. The rewrites' tags then go out four a cycle and their commits follow a
  // fixed number of cycles later, so each commit meets the early release of the register
  // it names at the same offset. Two offsets and both orders of the pairs put every
  // register in the written role at each offset.
  task automatic seq_release_race();
    int b [$];
    int f;
    $display("PHASE rewrite commits against the early release of the register each one reads");
    for (int round = 0; round < 4; round++) begin
      int lag;
      lag = 2 + round / 2;
      drain();
      hold_issue = 1'b1;
      hold_commit = 1'b1;
      ready_force = 1;
      dec_mode = DEC_SCRIPT;
      if (round % 2 == 1) script_q.push_back(grp(mk(31)));
      for (int g = 0; g < 53; g++) begin
        int a;
        a = (3 * g) % 30;
        script_q.push_back(grp(mk(a), mk(a, a), mk(a + 1), mk(a + 1, a + 1), mk(a + 2), mk(a + 2, a + 2)));
      end
      while (script_q.size() > 0) step(1);
      f = script_first_id;
      wait_disp(f + 5);
      dec_mode = DEC_OFF;
      step(2);

      // commit the shifting write alone, then pair after pair at the fixed lag
      if (round % 2 == 1) begin
        req_commit_count = 1;
        step(2);
      end
      b.delete();
      foreach (rob[t]) if (i_sv[ix(rob[t])][0]) b.push_back(rob[t]);
      for (int t = 0; t < b.size() / 4 + lag + 1; t++) begin
        for (int j = 0; j < 4; j++) if (4 * t + j < b.size()) req_issue.push_back(b[4 * t + j] * 4);
        if (t >= lag && 4 * (t - lag) < b.size()) req_commit_upto = b[(4 * (t - lag) + 3 < b.size()) ? 4 * (t - lag) + 3 : b.size() - 1];
        step(1);
      end
      hold_issue = 1'b0;
      hold_commit = 1'b0;
      ready_force = -1;
    end
    leak_check();
  endtask

  // Twelve branch groups follow writes that take every free register. The writes commit
  // with all twelve unresolved, so the registers they free carry the youngest checkpoint.
  // A wrong path then takes many of them again and releases them early. The four oldest
  // branches resolve and retire, and the ninth is mispredicted. Every register freed or
  // released after it must come back free and not released, which the leak check shows.
  task automatic seq_restore_window();
    knobs_t saved;
    int first_br;
    int t;
    int chain;
    $display("PHASE frees and early releases after the ninth of twelve checkpoints, four retired, then its mispredict");
    saved = kn;
    drain();
    hold_commit = 1'b1;
    hold_resolve = 1'b1;
    ready_force = 1;
    kn.issue = 1000;
    kn.commit = 1000;
    kn.commit_max = 8;
    dec_mode = DEC_SCRIPT;

    // end a first pass on the registers the allocation buffer reaches last and redefine
    // them in a second, so that every register but the last thirty is freed below
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 53 - 5 * pass; g++)
        script_q.push_back(grp(mk((6*g) % 30), mk((6*g+1) % 30), mk((6*g+2) % 30), mk((6*g+3) % 30), mk((6*g+4) % 30), mk((6*g+5) % 30)));
      if (pass == 0) begin
        script_q.push_back(grp(mk(28), mk(29)));
        while (script_q.size() > 0) step(1);
        wait_disp(script_first_id + 1);
        commit_limit_id = FAR;
        hold_commit = 1'b0;
        while (rob.size() > 0) step(1);
        hold_commit = 1'b1;
      end
    end
    for (int c = 0; c < 12; c++) script_q.push_back(grp(mk(-1, -1, -1, -1, 1'b1)));
    while (script_q.size() > 0) step(1);
    first_br = script_first_id - 11;
    wait_disp(first_br + 11);
    step(2);

    // commit every write ahead of the first branch
    commit_limit_id = first_br;
    hold_commit = 1'b0;
    t = 0;
    while (!(rob.size() > 0 && rob[0] == first_br) && t < 200) begin
      step(1);
      t++;
    end
    hold_commit = 1'b1;
    commit_limit_id = FAR;
    t = 0;
    for (int p = 0; p < NPREG; p++) if (valid_preg(9'(p)) && !r_alloc[p]) t++;
    $display("  %0d registers freed with twelve checkpoints active", t);

    // run a wrong path that reads each value once and rewrites it, so most registers come back by release
    chain = 0;
    t = 0;
    while (t < 120) begin
      if (script_q.size() < 2) begin
        logic [SLOTS*DEC_SLOT_W-1:0] g;
        g = '0;
        for (int s = 0; s < SLOTS; s++) begin
          g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(chain % 30, chain % 30);
          chain++;
        end
        script_q.push_back(g);
      end
      step(1);
      t++;
    end
    script_q.delete();
    dec_mode = DEC_OFF;
    step(20);

    // retire the four oldest, then mispredict the ninth
    for (int c = 0; c < 4; c++) begin
      req_resolve = 1;
      step(1);
    end
    step(10);
    req_resolve_id = first_br + 8;
    req_resolve = 2;
    step(4);
    hold_commit = 1'b0;
    hold_resolve = 1'b0;
    ready_force = -1;
    kn = saved;
    leak_check();
  endtask

  // compare the rise of RELEASES with the reuses seen and the registers still releasable
  task automatic audit_releases(input logic [31:0] base, input int reused0, input string what);
    logic [31:0] v;
    int held;
    int reused;
    if (satq_now() > 0) fail($sformatf("sequence: %0d counts passed 6 in a release audit", satq_now()));
    held = releasable_now();
    reused = cnt_rel_known - reused0;
    rp_read(A_RELEASES, v);
    if (v - base !== 32'(reused + held))
      fail($sformatf("release audit %s: RELEASES rose by %0d, expected %0d (%0d reuses seen, %0d registers releasable)",
                     what, v - base, reused + held, reused, held));
    else
      $display("  release audit %s: RELEASES rose by %0d (%0d reuses seen, %0d registers releasable)", what, v - base, reused, held);
  endtask

  // Each group reads and rewrites one of twelve registers in slot 0, and reads the new
  // value in slots 1 and 3. The reads of slots 1 and 3 issue at once and those of slot 0
  // are held, so each replaced register waits on a read of its own redefining group, and
  // nothing may be released. A group with a may-except slot 2 follows, which marks only
  // the live mappings. Once the held reads issue, every replaced register is released.
  // The idle cycle after each group leaves its slot 3 source held in the slices for a cycle.
  task automatic seq_release_audit();
    knobs_t saved;
    int firsts [$];
    int issued;
    int seen [64];
    int reused0;
    logic [31:0] base;
    int f;
    int t;
    $display("PHASE early releases audited around reads in the redefining group, slot 3 reads and a slot 2 mark");
    saved = kn;
    kn.issue = 1000;
    drain();
    req_flush = 1'b1;
    step(3);
    drain();
    rp_read(A_RELEASES, base);
    reused0 = cnt_rel_known;
    hold_issue = 1'b1;
    hold_commit = 1'b1;
    ready_force = 1;
    dec_mode = DEC_SCRIPT;

    // stream the rewrites, issuing the reads of slots 1 and 3 as each group dispatches
    issued = 0;
    t = 0;
    for (int g = 0; g < 72 || (issued < firsts.size() && t < 200); g++) begin
      if (g < 72) begin
        send(grp(mk(4 + g % 12, 4 + g % 12), mk(-1, 4 + g % 12), '0, mk(-1, -1, 4 + g % 12)), f);
        firsts.push_back(f);
      end
      step(1);
      t++;
      while (issued < firsts.size() && i_state[ix(firsts[issued])] == ST_DISP) begin
        req_issue.push_back((firsts[issued] + 1) * 4);
        req_issue.push_back((firsts[issued] + 2) * 4 + 1);
        issued++;
      end
    end
    if (issued < firsts.size()) fail("sequence: rewrite groups of the release audit not dispatched");
    step(16);
    audit_releases(base, reused0, "with the rewrites' own reads held");

    // note which indexes went through the whole sequence
    for (int i = 0; i < 64; i++) seen[i] = 0;
    for (int g = 12; g < firsts.size(); g++) if (valid_preg(i_prev[ix(firsts[g])])) seen[i_prev[ix(firsts[g])][5:0]]++;

    // mark the live mappings, then let the held reads go
    send(grp(mk(28), mk(29), mk(30, -1, -1, -1, 1'b0, 1'b1)), f);
    wait_disp(f + 2);
    step(2);
    hold_issue = 1'b0;
    step(40);
    audit_releases(base, reused0, "after a slot 2 mark and the held reads");
    $display("  %0d registers replaced by a group that read them, of index 13: %0d, 33: %0d, 43: %0d",
             firsts.size() - 12, seen[13], seen[33], seen[43]);
    if (seen[13] == 0 || seen[33] == 0 || seen[43] == 0) fail("sequence: the release audit did not reach registers of index 13, 33 and 43");
    hold_commit = 1'b0;
    ready_force = -1;
    kn = saved;
    drain();
  endtask

  task automatic commit_before(int id);
    int t;
    t = 0;
    while (rob.size() > 0 && rob[0] < id && t < 200) begin
      int n;
      n = 0;
      while (n < rob.size() && n < COMMIT_LANES && rob[n] < id) n++;
      req_commit_count = n;
      step(2);
      t++;
    end
    if (!(rob.size() > 0 && rob[0] == id)) fail($sformatf("sequence: instruction %0d never became the oldest", id));
  endtask

  // Lane 7 retires a register released early, whose next life has been redefined already,
  // beside lane 6 retiring the register of the same slice whose index differs in bit 2.
  // Lane 2 alone then retires a register of index 17 for an architectural register with bit
  // 2 set. A flush and a probe of the map show what the committed map took from each lane.
  task automatic seq_lane_lookups();
    int f;
    int rd;
    int w3;
    int y1;
    int y2;
    int c;
    int a2;
    logic [8:0] p;
    logic [8:0] q;
    $display("PHASE commit lookups on lanes 6 and 7 of one slice and on lane 2, read back through a flush");
    drain();
    hold_issue = 1'b1;
    hold_commit = 1'b1;
    ready_force = 1;
    dec_mode = DEC_SCRIPT;

    // write r24 until its new register has a partner among the mappings, index bit 2 flipped
    c = -1;
    p = NO_REG;
    q = NO_REG;
    for (int t = 0; t < 16 && c < 0; t++) begin
      send(grp(mk(24)), f);
      wait_disp(f);
      p = i_new[ix(f)];
      q = {p[8:6], p[5:0] ^ 6'd4};
      for (int x = 0; x < 32; x++) if (x != 24 && x != 25 && spec_map[x] == q) c = x;
    end
    if (c < 0) fail("sequence: no mapping differs from a new register of r24 in index bit 2 alone");
    else begin
      // read r24, rewrite the partner's register, rewrite r24, then issue the read
      send(grp(mk(-1, 24), mk(c), mk(24)), rd);
      wait_disp(rd + 2);
      if (i_prev[ix(rd + 1)] != q || i_prev[ix(rd + 2)] != p) fail("sequence: lane 6 and 7 pair not set up");
      req_issue.push_back(rd * 4);
      step(8);

      // take the released register again for r25, then rewrite r25
      w3 = -1;
      for (int t = 0; t < 60 && w3 < 0; t++) begin
        send(grp(mk(25)), f);
        wait_disp(f);
        if (i_new[ix(f)] == p) w3 = f;
      end
      if (w3 < 0) fail($sformatf("sequence: %s, released early, was not handed out again", rn(p)));
      send(grp(mk(25)), f);
      wait_disp(f);
      $display("  %s (lane 7) released by r24's rewrite and reused for r25, %s (lane 6) rewritten for r%0d", rn(p), rn(q), c);

      // write a register with bit 2 set until the new one has index 17, then once more
      a2 = (c == 5) ? 13 : 5;
      y1 = -1;
      for (int t = 0; t < 120 && y1 < 0; t++) begin
        send(grp(mk(a2)), f);
        wait_disp(f);
        if (i_new[ix(f)][5:0] == 6'd17) y1 = f;
      end
      if (y1 < 0) fail("sequence: no register of index 17 was handed out");
      send(grp(mk(a2)), y2);
      wait_disp(y2);
      if (y1 >= 0) $display("  %s (lane 2) rewritten for r%0d", rn(i_new[ix(y1)]), a2);
      step(4);

      // retire the pair on lanes 6 and 7, then the rewrite of index 17 alone on lane 2
      commit_before(rd + 1);
      req_commit_count = 2;
      req_lane_first = 6;
      step(3);
      commit_before(y2);
      req_commit_count = 1;
      req_lane_first = 2;
      step(3);
    end

    // flush and read the committed map back
    hold_issue = 1'b0;
    hold_commit = 1'b0;
    for (int t = 0; t < 500 && (pres || exp_q.size() > 0 || rob.size() > 0); t++) step(1);
    req_flush = 1'b1;
    step(3);
    probe_map();
    ready_force = -1;
    drain();
  endtask

  // count the registers the model holds free
  function automatic int free_now();
    int n;
    n = 0;
    for (int p = 0; p < NPREG; p++) if (valid_preg(9'(p)) && !r_alloc[p]) n++;
    return n;
  endfunction

  // Every free register is freed under an older checkpoint, taken again for a value that the
  // next write reads and replaces, and released once a younger checkpoint is taken. The released
  // life began before the younger checkpoint, so its mispredict must keep every released bit
  // and the replacing writes' commits must skip. The registers are taken a third time before
  // those commits, so a register freed twice is handed out while in use, and its lookup
  // writes the third life's pair into the committed map, which a flush reads back.
  task automatic seq_released_restore();
    knobs_t saved;
    bit first_life [NPREG];
    bit second_life [NPREG];
    bit third_life [NPREG];
    int rewrites [$];
    int older;
    int younger;
    int except_id;
    int avail;
    int through;
    int singles;
    int reused0;
    logic [31:0] base;
    string missing;

    $display("PHASE registers freed under an older checkpoint, released after a younger one, then its mispredict");
    saved = kn;
    kn.commit = 1000;
    kn.commit_max = 8;
    drain();
    hold_issue = 1'b1;
    hold_commit = 1'b1;
    hold_resolve = 1'b1;
    ready_force = 1;
    dec_mode = DEC_SCRIPT;
    for (int p = 0; p < NPREG; p++) begin
      first_life[p] = 1'b0;
      second_life[p] = 1'b0;
      third_life[p] = 1'b0;
    end

    // Write every architectural register once before the chain on r24. Their commits then
    // free the committed mappings that earlier traffic left in the middles of the upper
    // slices, and the new ones come from the first registers handed out.
    avail = free_now();
    for (int n = 0; n < avail; n += SLOTS) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      g = '0;
      for (int s = 0; s < SLOTS && n + s < avail; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk((n + s < 32) ? n + s : 24);
      script_q.push_back(g);
    end
    script_q.push_back(grp(mk(-1, -1, -1, -1, 1'b1)));
    while (script_q.size() > 0) step(1);
    older = script_first_id;
    wait_disp(older);
    step(2);

    // commit the writes with the older branch unresolved
    foreach (rob[t]) if (rob[t] < older && valid_preg(i_prev[ix(rob[t])])) first_life[i_prev[ix(rob[t])]] = 1'b1;
    commit_limit_id = older;
    hold_commit = 1'b0;
    wait_rob_head(older);
    hold_commit = 1'b1;
    commit_limit_id = FAR;
    $display("  %0d registers freed under checkpoint %0d", free_now(), i_ckpt[ix(older)]);

    // take them again for r25, each read by the write that replaces it
    avail = free_now();
    for (int n = 0; n < avail; n += SLOTS) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      g = '0;
      for (int s = 0; s < SLOTS && n + s < avail; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(25, 25);
      script_q.push_back(g);
    end
    script_q.push_back(grp(mk(-1, -1, -1, -1, 1'b1)));
    while (script_q.size() > 0) step(1);
    younger = script_first_id;
    wait_disp(younger);
    foreach (rob[t]) if (rob[t] > older && rob[t] < younger) rewrites.push_back(rob[t]);
    foreach (rewrites[t]) if (t > 0) second_life[i_prev[ix(rewrites[t])]] = 1'b1;
    step(2);

    // issue the reads with both branches unresolved
    rp_read(A_RELEASES, base);
    reused0 = cnt_rel_known;
    foreach (rewrites[t]) req_issue.push_back(rewrites[t] * 4);
    while (req_issue.size() > 0) step(1);
    step(16);
    audit_releases(base, reused0, "after the younger checkpoint");

    // mispredict the younger branch, the older one still unresolved
    req_resolve_id = younger;
    req_resolve = 2;
    step(12);

    // take every free register a third time for r26, behind a may-except slot
    avail = free_now() + releasable_now();
    script_q.push_back(grp(mk(-1, -1, -1, -1, 1'b0, 1'b1)));
    for (int n = 0; n < avail; n += SLOTS) begin
      logic [SLOTS*DEC_SLOT_W-1:0] g;
      g = '0;
      for (int s = 0; s < SLOTS && n + s < avail; s++) g[DEC_SLOT_W*s +: DEC_SLOT_W] = mk(26);
      script_q.push_back(g);
    end
    while (script_q.size() > 0) step(1);
    wait_disp(next_id - 1);
    except_id = -1;
    foreach (rob[t]) begin
      if (rob[t] > younger && except_id < 0) except_id = rob[t];
      if (rob[t] > younger && i_dv[ix(rob[t])]) third_life[i_new[ix(rob[t])]] = 1'b1;
    end

    // count the registers that went through all three lives
    through = 0;
    missing = "";
    for (int p = 0; p < NPREG; p++) if (first_life[p] && second_life[p] && third_life[p]) through++;
    for (int s = 0; s < SLICES; s++)
      if (!(first_life[64*s + 29] && second_life[64*s + 29] && third_life[64*s + 29])) missing = {missing, " ", rn(9'(64*s + 29))};
    $display("  %0d registers freed, released and taken again, %0d free", through, free_now());
    if (missing != "") fail($sformatf("sequence: the released restore did not take%s through all three lives", missing));

    // resolve the older branch and commit the rewrites
    req_resolve_id = older;
    req_resolve = 1;
    step(2);
    commit_limit_id = except_id;
    hold_commit = 1'b0;
    wait_rob_head(except_id);
    hold_commit = 1'b1;
    commit_limit_id = FAR;

    // offer more single writes than registers are free
    avail = free_now();
    singles = rob.size();
    for (int n = 0; n < avail + 8; n++) script_q.push_back(grp(mk(27)));
    step(30);
    singles = rob.size() - singles;
    $display("  %0d single writes renamed with %0d registers free after the commits", singles, avail);
    if (singles != avail) fail($sformatf("free count after the rewrites' commits: %0d single writes renamed, %0d registers free", singles, avail));

    // flush at the may-except slot and read the committed map back
    script_q.delete();
    req_flush = 1'b1;
    step(3);
    probe_map();
    hold_issue = 1'b0;
    hold_commit = 1'b0;
    hold_resolve = 1'b0;
    ready_force = -1;
    kn = saved;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_workload();
    set_base_knobs();
    kn.full = 1;
    kn.br = 170;
    kn.max_br = 1;
    kn.mx = 40;
    kn.dst = 900;
    kn.src = 550;
    kn.hot = 300;
    kn.hot_n = 8;
    kn.heavy = 0;
    kn.bubble = 0;
    kn.issue = 900;
    kn.commit = 1000;
    kn.commit_max = 8;
    kn.commit_gap = 1;
    kn.resolve = 1000;
    kn.resolve_min = 2;
    kn.mis = 0;
    ready_force = 1;
    meas_lat = 1'b1;
    print_rate = 1'b1;

    $display("PHASE steady: full groups, at most one branch, dispatch always ready, no mispredict");
    dec_mode = DEC_RANDOM;
    step(150);
    rate_insts = 0;
    rate_on = 1'b1;
    step(1500);
    rate_on = 1'b0;
    rate_steady = rate_insts / 1500.0;
    $display("  %0d instructions renamed in 1500 cycles", rate_insts);

    $display("PHASE mix: the same branch density without the one-branch cap, mispredicts");
    kn.max_br = SLOTS;
    kn.mis = 50;
    meas_rec = 1'b1;
    step(150);
    rate_insts = 0;
    rate_on = 1'b1;
    step(1500);
    rate_on = 1'b0;
    rate_mix = rate_insts / 1500.0;
    $display("  %0d instructions renamed in 1500 cycles, %0d mispredicts so far", rate_insts, cnt_mis);
    dec_mode = DEC_OFF;
    meas_lat = 1'b0;
    meas_rec = 1'b0;
    ready_force = -1;
  endtask

  task automatic test_random();
    for (int ph = 0; ph < 6; ph++) begin
      set_random_knobs();
      $display("PHASE %0d: branches %0d/%0d, mispredict %0d, flush %0d, issue %0d, commit %0d, ready %0d burst %0d",
               ph, kn.br, kn.max_br, kn.mis, kn.flush, kn.issue, kn.commit, kn.ready, kn.ready_burst);
      dec_mode = DEC_RANDOM;
      step(700);
      if (ph == 2) begin
        dec_mode = DEC_OFF;
        leak_check();
      end
    end
    dec_mode = DEC_OFF;
  endtask

  task automatic test_backpressure();
    $display("PHASE random dsp_ready");
    set_base_knobs();
    kn.ready = 600;
    dec_mode = DEC_RANDOM;
    step(600);
    $display("PHASE bursts of dsp_ready low");
    kn.ready = 930;
    kn.ready_burst = 15;
    step(700);
    kn.ready = 980;
    kn.ready_burst = 60;
    kn.flush = 80;
    step(700);
    dec_mode = DEC_OFF;
    leak_check();
    seq_r8();
    $display("PHASE alternating dsp_ready");
    set_base_knobs();
    kn.ready = 500;
    kn.mis = 200;
    dec_mode = DEC_RANDOM;
    step(500);
    dec_mode = DEC_OFF;
  endtask

  task automatic test_starvation();
    int stall0;
    $display("PHASE starvation: commits held, registers come back only by early release");
    set_starve_knobs();
    stall0 = st_stall;
    dec_mode = DEC_RANDOM;
    step(1500);
    $display("  %0d cycles with a group waiting, %0d early releases seen as reuse, %0d same-cycle lane pairs", st_stall - stall0, st_early, st_s4);
    if (st_early == 0) fail("starvation: no early release was seen");
    $display("PHASE recovery from starvation");
    kn.commit = 400;
    step(500);
    $display("PHASE starvation with mispredicts and flushes");
    kn.commit = 25;
    kn.br = 120;
    kn.mx = 60;
    kn.mis = 250;
    kn.flush = 150;
    step(1000);
    dec_mode = DEC_OFF;
    leak_check();
    $display("PHASE starvation with one hot register");
    set_starve_knobs();
    kn.hot = 1000;
    kn.hot_n = 2;
    kn.commit = 6;
    dec_mode = DEC_RANDOM;
    step(800);
    dec_mode = DEC_OFF;
    $display("  %0d early releases seen as reuse, %0d same-cycle lane pairs", st_early, st_s4);
  endtask

  task automatic test_ckpt_limit();
    int lims [4];
    $display("PHASE CKPT_LIMIT writes");
    drain();
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after reset");
    rp_write_reg(A_LIMIT, 32'd0);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after a write of 0");
    rp_write_reg(A_LIMIT, 32'd65);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after a write of 65");
    rp_write_reg(A_LIMIT, 32'd100);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after a write of 100");
    rp_write_reg(A_LIMIT, 32'd127);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after a write of 127");
    rp_write_reg(A_LIMIT, 32'd1);
    expect_reg(A_LIMIT, 32'd1, "CKPT_LIMIT after a write of 1");
    rp_write_reg(A_LIMIT, 32'd64);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after a write of 64");
    lims[0] = 1;
    lims[1] = 2;
    lims[2] = 3;
    lims[3] = 7;
    for (int i = 0; i < 4; i++) begin
      $display("PHASE checkpoint limit %0d under branch-heavy traffic", lims[i]);
      drain();
      set_limit(lims[i]);
      set_base_knobs();
      kn.br = 350;
      kn.max_br = 4;
      kn.mis = 100;
      kn.resolve = 250;
      kn.resolve_min = 4;
      dec_mode = DEC_RANDOM;
      step(400);
    end
    drain();
    set_limit(64);
    seq_r2();
  endtask

  task automatic test_parity();
    logic [31:0] v;
    $display("PHASE decode groups with parity errors");
    set_base_knobs();
    kn.parity = 400;
    kn.mis = 0;
    kn.full = 0;
    kn.hole = 300;
    dec_mode = DEC_RANDOM;
    step(1000);
    drain();
    check_counters();
    $display("PHASE PARITY_ERRORS cleared by a write");
    rp_write_reg(A_PARITY, 32'h1234);
    cnt_parity = 0;
    expect_reg(A_PARITY, 32'h0, "PARITY_ERRORS after a write");
    kn.parity = 1000;
    dec_mode = DEC_RANDOM;
    step(500);
    drain();
    check_counters();
    seq_cmap(12);
  endtask

  task automatic test_regport();
    logic [31:0] v;
    int early0;
    $display("PHASE reset values");
    expect_reg(A_CONTROL, 32'h1, "CONTROL");
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT");
    expect_reg(A_STATUS, 32'h0, "STATUS");
    expect_reg(A_RELEASES, 32'h0, "RELEASES");
    expect_reg(A_PARITY, 32'h0, "PARITY_ERRORS");
    expect_reg(A_RENAMED, 32'h0, "RENAMED");
    expect_reg(A_MISPREDICTS, 32'h0, "MISPREDICTS");
    expect_reg(A_FLUSHES, 32'h0, "FLUSHES");
    for (int a = 8; a < 16; a++) expect_reg(a, 32'h0, "unused address");

    $display("PHASE write and read back");
    rp_write_reg(A_CONTROL, 32'h0);
    expect_reg(A_CONTROL, 32'h0, "CONTROL after writing 0");
    rp_write_reg(A_CONTROL, 32'hFFFF_FFFF);
    expect_reg(A_CONTROL, 32'h1, "CONTROL after writing all ones");
    rp_write_reg(A_LIMIT, 32'd33);
    expect_reg(A_LIMIT, 32'd33, "CKPT_LIMIT after writing 33");
    rp_write_reg(A_LIMIT, 32'd0);
    expect_reg(A_LIMIT, 32'd33, "CKPT_LIMIT after writing 0");
    rp_write_reg(A_LIMIT, 32'd65);
    expect_reg(A_LIMIT, 32'd33, "CKPT_LIMIT after writing 65");
    rp_write_reg(A_LIMIT, 32'd64);
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after writing 64");
    rp_write_reg(A_STATUS, 32'hFFFF_FFFF);
    expect_reg(A_STATUS, 32'h0, "STATUS after a write");
    for (int a = 8; a < 16; a++) rp_write_reg(a, 32'hFFFF_FFFF);
    for (int a = 8; a < 16; a++) expect_reg(a, 32'h0, "unused address after a write");
    expect_reg(A_CONTROL, 32'h1, "CONTROL after writes to unused addresses");
    expect_reg(A_LIMIT, 32'd64, "CKPT_LIMIT after writes to unused addresses");

    $display("PHASE counters under traffic");
    set_base_knobs();
    kn.parity = 100;
    kn.flush = 80;
    kn.idle_flush = 20;
    dec_mode = DEC_RANDOM;
    step(500);
    kn.flush = 0;
    kn.idle_flush = 0;
    drain();
    check_counters();
    $display("PHASE counters cleared by writes");
    rp_write_reg(A_RELEASES, 32'hDEAD_BEEF);
    rp_write_reg(A_PARITY, 32'h1);
    rp_write_reg(A_RENAMED, 32'h0);
    rp_write_reg(A_MISPREDICTS, 32'h5);
    rp_write_reg(A_FLUSHES, 32'hFFFF_FFFF);
    cnt_renamed = 0;
    cnt_mis = 0;
    cnt_flush = 0;
    cnt_parity = 0;
    cnt_rel_known = 0;
    expect_reg(A_RELEASES, 32'h0, "RELEASES after a write");
    expect_reg(A_PARITY, 32'h0, "PARITY_ERRORS after a write");
    expect_reg(A_RENAMED, 32'h0, "RENAMED after a write");
    expect_reg(A_MISPREDICTS, 32'h0, "MISPREDICTS after a write");
    expect_reg(A_FLUSHES, 32'h0, "FLUSHES after a write");

    $display("PHASE release enable 0: no register reused before its redefiner commits");
    rp_write_reg(A_CONTROL, 32'h0);
    rel_en_m = 1'b0;
    early0 = st_early;
    set_starve_knobs();
    kn.mis = 0;
    dec_mode = DEC_RANDOM;
    step(500);
    drain();
    expect_reg(A_RELEASES, 32'h0, "RELEASES with release disabled");
    if (st_early != early0) fail("an early release was seen with release disabled");

    $display("PHASE release enable 1: early releases come back");
    rp_write_reg(A_CONTROL, 32'h1);
    rel_en_m = 1'b1;
    early0 = st_early;
    set_starve_knobs();
    kn.mis = 0;
    dec_mode = DEC_RANDOM;
    step(500);
    drain();
    rp_read(A_RELEASES, v);
    $display("  %0d early releases seen as reuse, RELEASES reads %0d", st_early - early0, v);
    if (st_early == early0) fail("no early release seen as reuse with release enabled");
    if (v == 0) fail("RELEASES stayed 0 with release enabled");
    seq_restore_window();
    seq_released_restore();
  endtask

  task automatic test_reset_core();
    logic [31:0] v;
    bit rp_done;
    int f;
    $display("PHASE traffic before the first core reset");
    set_base_knobs();
    kn.flush = 80;
    rp_write_reg(A_LIMIT, 32'd13);
    ckpt_limit_m = 13;
    rp_write_reg(A_CONTROL, 32'h0);
    rel_en_m = 1'b0;
    dec_mode = DEC_RANDOM;
    step(700);

    // End on one commit of eight lanes whose last names r28. The committed map's lane
    // registers keep that lookup through the reset, and the map must still come out of
    // reset at its reset value.
    $display("PHASE eight commit lanes, the last naming r28, just before the reset");
    dec_mode = DEC_OFF;
    drain();
    hold_commit = 1'b1;
    dec_mode = DEC_SCRIPT;
    send(grp(mk(21), mk(22), mk(23), mk(24), mk(25), mk(26)), f);
    send(grp(mk(27), mk(28)), f);
    wait_disp(f + 1);
    step(2);
    req_commit_count = 8;
    step(8);
    hold_commit = 1'b0;

    $display("PHASE core reset with a register access waiting in it");
    #(core_period * 0.31);
    rst_core_n = 1'b0;
    rp_done = 1'b0;
    fork
      begin
        repeat (3) @(posedge reg_clk);
        rp_read(A_LIMIT, v);
        rp_done = 1'b1;
      end
      begin
        repeat (24) @(negedge core_clk);
        if (rp_done) fail("rp_ack rose while the core domain was in reset");
        #(core_period * 0.37);
        rst_core_n = 1'b1;
      end
    join
    if (v !== 32'd64) fail($sformatf("CKPT_LIMIT reads %0d after a core reset, expected 64", v));
    expect_reg(A_CONTROL, 32'h1, "CONTROL after a core reset");
    probe_map();
    dec_mode = DEC_RANDOM;
    step(700);

    $display("PHASE core reset, register access in the first reg_clk cycle after it");
    #(core_period * 0.62);
    rst_core_n = 1'b0;
    step(15);
    #(core_period * 0.2);
    rst_core_n = 1'b1;
    rp_read(A_CONTROL, v);
    if (v !== 32'h1) fail($sformatf("CONTROL reads %h in the first access after a core reset", v));
    step(700);
    dec_mode = DEC_OFF;
    seq_release_race();
  endtask

  task automatic test_reset_reg();
    logic [31:0] v;
    int n;
    $display("PHASE traffic with a register access in flight");
    set_base_knobs();
    rp_write_reg(A_LIMIT, 32'd13);
    ckpt_limit_m = 13;
    dec_mode = DEC_RANDOM;
    step(400);

    $display("PHASE register-domain reset in mid-access");
    @(posedge reg_clk);
    rp_write <= 1'b0;
    rp_addr <= 4'(A_RENAMED);
    rp_req <= 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.7;
    rst_reg_n = 1'b0;
    rp_req <= 1'b0;
    n = 0;
    repeat (12) begin
      @(posedge reg_clk);
      n++;
      if (n > 3 && rp_ack !== 1'b0) fail("rp_ack not low in register-domain reset");
    end
    #1.1;
    rst_reg_n = 1'b1;

    // a request in the first reg_clk cycle after the reset ends
    rp_write <= 1'b0;
    rp_addr <= 4'(A_LIMIT);
    rp_req <= 1'b1;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (rp_ack !== 1'b1 && n < RP_TIMEOUT);
    if (n >= RP_TIMEOUT) fail("register port: no acknowledge after a register-domain reset");
    v = rp_rdata;
    rp_req <= 1'b0;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (rp_ack !== 1'b0 && n < RP_TIMEOUT);
    @(negedge core_clk);
    if (v !== 32'd13) fail($sformatf("CKPT_LIMIT reads %0d after a register-domain reset, expected 13", v));
    step(400);
    dec_mode = DEC_OFF;
    drain();
    check_counters();
    dec_mode = DEC_RANDOM;
    step(300);
    dec_mode = DEC_OFF;
    seq_fill_ckpt0();
    seq_release_audit();
  endtask

  // Stale transfers on iss_, cmt_ and bru_ after a core reset. Each is driven onto the pins for
  // one cycle, over the engine's own values, and never reaches the model. Cycle 1 is the cycle
  // whose closing edge is the first to sample rst_core_n high.
  localparam int STALE_NONE = 0;
  localparam int STALE_FIRST = 1;
  localparam int STALE_FLUSH = 2;
  localparam int STALE_ALL = 3;

  function automatic void stale_cycle(int mode, int k);
    logic [ISS_W-1:0] tags;
    logic [CMT_W-1:0] lanes;
    bit lanes_on;
    bit mis;
    bit flush;
    if (mode == STALE_NONE) return;
    lanes_on = (mode == STALE_FIRST && k == 1) || mode == STALE_ALL;
    mis = (mode == STALE_FIRST && k == 1) || (mode == STALE_ALL && k <= 6);
    flush = (mode == STALE_FIRST && k == 1) || (mode == STALE_FLUSH && k == 6);

    // name registers of the committed map at reset, one commit lane a slice
    tags = '0;
    lanes = '0;
    if (lanes_on) begin
      for (int l = 0; l < ISSUE_LANES; l++) tags[TAG_W*l +: TAG_W] = {init_map(2 * l), 1'b1};
      for (int l = 0; l < COMMIT_LANES; l++) lanes[TAG_W*l +: TAG_W] = {init_map(4 * l), 1'b1};
    end
    iss_tag <= tags;
    cmt_prev <= lanes;
    bru_valid <= lanes_on;
    bru_mispredict <= mis;
    bru_ckpt <= '0;
    cmt_flush <= flush;

    // the unit takes its inputs from cycle 4, and counts every mispredict it takes
    if (mis && k >= 4) cnt_mis++;
  endfunction

  // Release the core reset just after a rising edge, drive the stale transfers of the mode,
  // and return the first cycle in which dec_ready is high.
  task automatic release_core(int mode, output int ready);
    int k;
    @(posedge core_clk);
    #(core_period * 0.1);
    rst_core_n = 1'b1;
    ready = -1;
    k = 1;
    stale_cycle(mode, k);
    @(negedge core_clk);
    while (ready < 0 && k < 80) begin
      k++;
      @(negedge core_clk);
      if (dec_ready === 1'b1) ready = k;
      else stale_cycle(mode, k);
    end

    // the unit takes transfers again from the cycle in which dec_ready rises
    iss_tag <= '0;
    cmt_prev <= '0;
    bru_valid <= 1'b0;
    bru_mispredict <= 1'b0;
    cmt_flush <= 1'b0;
    if (ready < 0) fail("dec_ready still low 80 cycles after the core reset was released");
  endtask

  // Reset the core domain in the middle of a register access to CKPT_LIMIT, and keep rp_req
  // high until the unit acknowledges again after the reset. An acknowledge before the reset
  // takes effect must show the old value. Returns the cycle of the release in which dec_ready rose.
  task automatic reset_in_access(input bit wr, input bit held, input logic [31:0] old_value, input logic [31:0] new_value,
                                 output int ready);
    int n;
    int fall;
    bit acked;
    logic [31:0] v;

    // start the access
    @(posedge reg_clk);
    rp_write <= wr;
    rp_addr <= 4'(A_LIMIT);
    rp_wdata <= wr ? new_value : '0;
    rp_req <= 1'b1;
    n = 0;
    if (held) begin
      do begin
        @(negedge reg_clk);
        n++;
      end while (rp_ack !== 1'b1 && n < RP_TIMEOUT);
      if (rp_ack !== 1'b1) fail("register port: no acknowledge before the core reset");
      else if (!wr && rp_rdata !== old_value) fail($sformatf("CKPT_LIMIT reads %0d before the core reset, expected %0d", rp_rdata, old_value));
    end else begin
      repeat (2) @(negedge reg_clk);
    end

    // assert the core reset with rp_req still high
    #0.9;
    rst_core_n = 1'b0;
    fall = -1;
    acked = 1'b0;
    for (int e = 1; e <= 9; e++) begin
      @(negedge reg_clk);
      if (rp_ack === 1'b1 && !acked && !held && e <= 5) begin
        acked = 1'b1;
        if (!wr && rp_rdata !== old_value) fail($sformatf("CKPT_LIMIT reads %0d when acknowledged in the core reset's window, expected %0d", rp_rdata, old_value));
      end
      if (rp_ack === 1'b0 && fall < 0) fall = e;
      if (e >= 5 && rp_ack !== 1'b0) fail($sformatf("rp_ack high %0d reg_clk cycles into a core reset", e));
    end
    $display("  rp_ack low after %0d reg_clk edges of the core reset%s", fall, acked ? ", after an acknowledge in the window" : "");

    // release the reset, and wait for the access to be performed again
    fork
      release_core(STALE_NONE, ready);
      begin
        n = 0;
        while (rst_core_n !== 1'b1) begin
          @(negedge reg_clk);
          if (rp_ack !== 1'b0) fail("rp_ack high while the core domain is in reset");
        end
        do begin
          @(negedge reg_clk);
          n++;
        end while (rp_ack !== 1'b1 && n < RP_TIMEOUT);
        if (rp_ack !== 1'b1) fail("register port: the access held through a core reset was not performed again");
        v = rp_rdata;
        rp_req <= 1'b0;
        @(negedge reg_clk);
        if (rp_ack !== 1'b0) fail("rp_ack still high a reg_clk cycle after rp_req fell");
      end
    join
    if (wr) begin
      ckpt_limit_m = int'(new_value);
      expect_reg(A_LIMIT, new_value, "CKPT_LIMIT after a write held through a core reset");
    end else if (v !== new_value) begin
      fail($sformatf("CKPT_LIMIT reads %0d when performed again after a core reset, expected %0d", v, new_value));
    end
  endtask

  // Reset the register domain once the core side has taken a write of CKPT_LIMIT, before the
  // acknowledge comes back. The write completes, and rp_ack never rises for it.
  task automatic reg_reset_in_write(input logic [31:0] value);
    @(posedge reg_clk);
    rp_write <= 1'b1;
    rp_addr <= 4'(A_LIMIT);
    rp_wdata <= value;
    rp_req <= 1'b1;
    repeat (2) @(posedge reg_clk);
    #2.0;
    rst_reg_n = 1'b0;
    rp_req <= 1'b0;
    repeat (10) begin
      @(negedge reg_clk);
      if (rp_ack !== 1'b0) fail("rp_ack high for a write cut by a register-domain reset");
    end
    #1.1;
    rst_reg_n = 1'b1;
    expect_reg(A_LIMIT, value, "CKPT_LIMIT after a write cut by a register-domain reset");
  endtask

  // read the whole map, then the committed map through an idle flush
  task automatic check_maps();
    probe_map();
    drain();
    req_flush = 1'b1;
    step(3);
    probe_map();
    drain();
  endtask

  task automatic test_reset_ports();
    int base;
    int ready;

    $display("PHASE register-domain reset in mid-traffic, after the core side took a write of CKPT_LIMIT");
    set_base_knobs();
    rp_write_reg(A_LIMIT, 32'd21);
    ckpt_limit_m = 21;
    dec_mode = DEC_RANDOM;
    step(300);
    ckpt_limit_m = 40;
    reg_reset_in_write(32'd40);
    step(200);

    $display("PHASE core reset in mid-traffic with a read of CKPT_LIMIT acknowledged and held");
    reset_in_access(1'b0, 1'b1, 32'd40, 32'd64, base);
    $display("  dec_ready first high in cycle %0d after the release", base);
    step(300);

    $display("PHASE core reset in mid-traffic with a write of CKPT_LIMIT in flight");
    rp_write_reg(A_LIMIT, 32'd21);
    ckpt_limit_m = 21;
    step(200);
    reset_in_access(1'b1, 1'b0, 32'd21, 32'd33, ready);
    if (ready != base) fail($sformatf("dec_ready first high in cycle %0d after a core reset, %0d before", ready, base));
    step(300);
    dec_mode = DEC_OFF;
    drain();
    set_limit(64);
    check_counters();

    $display("PHASE stale issue tags, commit lanes, mispredict and flush in the first cycle after a core reset");
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    step(20);
    release_core(STALE_FIRST, ready);
    if (ready != base) fail($sformatf("dec_ready first high in cycle %0d after a core reset with stale transfers in cycle 1, %0d without", ready, base));
    check_counters();
    check_maps();
    leak_check();

    $display("PHASE stale cmt_flush in cycle 6 of the reset sequence");
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    step(20);
    release_core(STALE_FLUSH, ready);
    if (ready != base) fail($sformatf("dec_ready first high in cycle %0d after a core reset with a stale cmt_flush in cycle 6, %0d without", ready, base));
    check_counters();
    rp_write_reg(A_FLUSHES, 32'h0);
    check_maps();

    $display("PHASE stale issue tags, commit lanes and resolutions in every cycle of the reset sequence");
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    step(20);
    release_core(STALE_ALL, ready);
    if (ready != base) fail($sformatf("dec_ready first high in cycle %0d after a core reset with stale transfers throughout, %0d without", ready, base));
    check_counters();
    check_maps();
  endtask

  task automatic test_directed_a();
    set_base_knobs();
    seq_r1();
    seq_marking();
    seq_r3();
    seq_r4();
    seq_s1();
    seq_s4();
    if (st_s4 == 0) fail("directed case S4 (two commit lanes naming one previous mapping in a cycle) not reached");
  endtask

  task automatic test_directed_b();
    set_base_knobs();
    seq_lane_lookups();
    seq_r2();
    set_base_knobs();
    seq_r6();
    set_base_knobs();
    seq_r7();
    seq_recovery();
    set_base_knobs();
    seq_r8();
    set_base_knobs();
    seq_s3();
  endtask

  // ---------------------------------------------------------------------------
  // main sequence

  initial begin
    int h;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_reg=%d", trace_reg)) trace_reg = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    h = seed;
    for (int c = 0; c < test_name.len(); c++) h = h * 31 + test_name[c];
    rng = {32'h9E3779B9, 32'(h)} ^ 64'h5851F42D4C957F2D;
    rng_seq = {32'(h), 32'h7F4A7C15} ^ 64'h14057B7EF767814F;
    for (int w = 0; w < 8; w++) void'(rnd());
    model_reset();
    set_base_knobs();
    for (int s = 0; s < SLOTS; s++) pres_ids[s] = NO_ID;

    // power-on reset of both domains
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #23.3;
    rst_reg_n = 1'b1;
    #4.9;
    rst_core_n = 1'b1;
    @(negedge core_clk);
    step(4);
    $display("TEST %s seed %0d core_clk %0.3f ns, %0d registers a slice", test_name, seed, core_period, REGS_PER_SLICE);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_ports": test_reset_ports();
      "regport": test_regport();
      "backpressure": test_backpressure();
      "ckpt_limit": test_ckpt_limit();
      "starvation": test_starvation();
      "parity": test_parity();
      "directed_a": test_directed_a();
      "directed_b": test_directed_b();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // final drain, leak check and counters
    $display("PHASE final drain and leak check");
    dec_mode = DEC_OFF;
    leak_check();
    check_counters();
    $display("  %0d cycles with decode waiting for dec_ready, %0d cycles with a renamed group due and none dispatched", st_dec_wait, st_stall);
    $display("SUMMARY %0d cycles, %0d groups, %0d parts, %0d instructions, %0d tags, %0d commits, %0d mispredicts, %0d flushes, %0d early releases seen, %0d same-cycle lane pairs",
             cyc, st_groups, st_parts, st_insts, st_tags, st_commits, cnt_mis, cnt_flush, st_early, st_s4);
    if (st_satq > 0) $display("  note: %0d counts passed 6 in more than one group, release left unjudged", st_satq);
    if (print_rate) begin
      $display("FIGURE rename_rate %0.3f", rate_steady);
      $display("FIGURE rename_rate_mix %0.3f", rate_mix);
    end
    if (lat_groups > 0) begin
      $display("  largest rename latency over %0d groups: %s", lat_groups, lat_where);
      $display("FIGURE rename_latency %0d", lat_max);
    end
    if (rec_count > 0) $display("FIGURE recovery_latency %0d", rec_max);
    if (errors > 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
