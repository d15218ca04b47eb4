// Rename slice

module ren_slice
  import ren_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SLICE_W-1:0]                  slice_id,

  // scan
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]        scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]        scan_out,

  // broadcast beat
  input  logic                                bc_group,
  input  logic                                bc_restore,
  input  logic                                bc_flush,
  input  logic                                bc_keep,
  input  logic                                bc_rel_enable,
  input  logic [SLOTS*SRCS*PREG_W-1:0]        bc_src,
  input  logic [SLOTS*PREG_W-1:0]             bc_new,
  input  logic [SLOTS-1:0]                    bc_new_mark,
  input  logic [SLOTS*PREG_W-1:0]             bc_prev,
  input  logic [SLOTS-1:0]                    bc_prev_mark,
  input  logic [SLOTS*AREG_W-1:0]             bc_arch,
  input  logic                                bc_mark_any,
  input  logic                                bc_ckpt_write,
  input  logic [2:0]                          bc_branch_slot,
  input  logic [CKPT_W-1:0]                   bc_ckpt,
  input  logic [CKPT_MAP_W-1:0]               bc_ckpt_map,
  input  logic                                bc_retire,
  input  logic [CKPT_W-1:0]                   bc_retire_ckpt,

  // issue and commit tags
  input  logic [ISS_W-1:0]                    iss_tag,
  input  logic [CMT_W-1:0]                    cmt_prev,

  // offers and credits
  output logic [OFFERS-1:0]                   offer_valid,
  output logic [OFFERS*INDEX_W-1:0]           offer_index,
  output logic [OFFERS-1:0]                   offer_released,
  input  logic [1:0]                          offer_credit,

  // commit lookups, zero on lanes of other slices
  output logic [COMMIT_LANES-1:0]             lookup_valid,
  output logic [COMMIT_LANES*AREG_W-1:0]      lookup_arch,
  output logic [COMMIT_LANES*PREG_W-1:0]      lookup_succ,

  // restore return
  output logic                                restore_valid,
  output logic [CKPT_MAP_W-1:0]               restore_map,

  // early releases applied in the cycle
  output logic [5:0]                          release_count
);

  localparam int REGS = REGS_PER_SLICE;

  // Scan chains are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          scan_unused;
  assign scan_unused = scan_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // register the reset and slice number
  logic               reset_n;
  logic [SLICE_W-1:0] slice_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_q <= slice_id;
  end

  // register the beat flags
  logic                 group_q;
  logic                 restore_q;
  logic                 flush_q;
  logic                 keep_q;
  logic                 retire_q;
  logic                 ckpt_write_q;
  logic [ISSUE_LANES-1:0]  issue_valid_q;
  logic [COMMIT_LANES-1:0] commit_valid_q;
  logic [1:0]           credit_q;
  logic                 flush_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_q <= 1'b0;
      restore_q <= 1'b0;
      flush_q <= 1'b0;
      keep_q <= 1'b0;
      retire_q <= 1'b0;
      ckpt_write_q <= 1'b0;
      issue_valid_q <= '0;
      commit_valid_q <= '0;
      credit_q <= '0;
      flush_pending <= 1'b1;
    end else begin
      group_q <= bc_group;
      restore_q <= bc_restore;
      flush_q <= bc_flush;
      keep_q <= bc_keep;
      if (flush_q) begin
        flush_pending <= 1'b0;
      end
      retire_q <= bc_retire;
      ckpt_write_q <= bc_ckpt_write;
      for (int l = 0; l < ISSUE_LANES; l++) begin
        issue_valid_q[l] <= iss_tag[TAG_W*l];
      end
      for (int l = 0; l < COMMIT_LANES; l++) begin
        commit_valid_q[l] <= cmt_prev[TAG_W*l];
      end
      credit_q <= offer_credit;
    end
  end

  // register the payload on a beat only
  logic                                 beat_enable;
  logic                                 beat_clk;
  logic                                 rel_enable_q;
  logic                                 mark_any_q;
  logic [SLOTS*SRCS-1:0][PREG_W-1:0]    src_q;
  logic [SLOTS-1:0][PREG_W-1:0]         new_q;
  logic [SLOTS-1:0]                     new_mark_q;
  logic [SLOTS-1:0][PREG_W-1:0]         prev_q;
  logic [SLOTS-1:0]                     prev_mark_q;
  logic [SLOTS-1:0][AREG_W-1:0]         arch_q;
  logic [2:0]                           branch_slot_q;
  logic [CKPT_W-1:0]                    ckpt_q;
  logic [CKPT_MAP_W-1:0]                ckpt_map_q;
  logic [CKPT_W-1:0]                    retire_ckpt_q;

  assign beat_enable = bc_group || bc_keep || bc_restore || bc_retire;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rel_enable_q <= bc_rel_enable;
    mark_any_q <= bc_mark_any;
    src_q <= bc_src;
    new_q <= bc_new;
    new_mark_q <= bc_new_mark;
    prev_q <= bc_prev;
    prev_mark_q <= bc_prev_mark;
    arch_q <= bc_arch;
    branch_slot_q <= bc_branch_slot;
    ckpt_q <= bc_ckpt;
    ckpt_map_q <= bc_ckpt_map;
    retire_ckpt_q <= bc_retire_ckpt;
  end

  // register lane tags while a lane is valid
  logic                                issue_clk;
  logic                                commit_clk;
  logic [ISSUE_LANES-1:0][PREG_W-1:0]  issue_reg_q;
  logic [COMMIT_LANES-1:0][PREG_W-1:0] commit_reg_q;
  logic                                issue_any;
  logic                                commit_any;

  always_comb begin
    issue_any = 1'b0;
    commit_any = 1'b0;
    for (int l = 0; l < ISSUE_LANES; l++) begin
      issue_any = issue_any | iss_tag[TAG_W*l];
    end
    for (int l = 0; l < COMMIT_LANES; l++) begin
      commit_any = commit_any | cmt_prev[TAG_W*l];
    end
  end

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_any),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int l = 0; l < ISSUE_LANES; l++) begin
      issue_reg_q[l] <= iss_tag[TAG_W*l+1 +: PREG_W];
    end
  end

  always_ff @(posedge commit_clk) begin
    for (int l = 0; l < COMMIT_LANES; l++) begin
      commit_reg_q[l] <= cmt_prev[TAG_W*l+1 +: PREG_W];
    end
  end

  // keep the release enable of the latest group
  logic release_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_enable <= 1'b1;
    end else if (group_q) begin
      release_enable <= rel_enable_q;
    end
  end

  // decode the group
  logic [REGS-1:0]              alloc;
  logic [REGS-1:0]              alloc_early;
  logic [REGS-1:0]              alloc_mark;
  logic [REGS-1:0]              keep_hit;
  logic [REGS-1:0]              redef;
  logic [REGS-1:0]              prev_unmarked;
  logic [REGS-1:0][PREG_W-1:0]  redef_succ;
  logic [REGS-1:0][AREG_W-1:0]  redef_arch;

  slice_group_decode #(.REGS(REGS)) u_group (
    .group         (group_q),
    .keep          (keep_q),
    .slice_id      (slice_q),
    .new_reg       (new_q),
    .new_mark      (new_mark_q),
    .prev_reg      (prev_q),
    .prev_mark     (prev_mark_q),
    .arch_reg      (arch_q),
    .branch_slot   (branch_slot_q),
    .alloc         (alloc),
    .alloc_early   (alloc_early),
    .alloc_mark    (alloc_mark),
    .keep_hit      (keep_hit),
    .redef         (redef),
    .prev_unmarked (prev_unmarked),
    .redef_succ    (redef_succ),
    .redef_arch    (redef_arch)
  );

  // sum count changes
  logic [REGS-1:0][5:0] count_delta;
  logic [REGS-1:0]      has_increment;
  logic [REGS-1:0]      has_decrement;

  slice_count_sums #(.REGS(REGS)) u_sums (
    .clk           (clk),
    .reset_n       (reset_n),
    .group         (group_q),
    .slice_id      (slice_q),
    .src_reg       (src_q),
    .issue_valid   (issue_valid_q),
    .issue_reg     (issue_reg_q),
    .count_delta   (count_delta),
    .has_increment (has_increment),
    .has_decrement (has_decrement)
  );

  // track checkpoints
  logic              youngest_valid;
  logic [CKPT_W-1:0] youngest;
  logic [CKPT_W-1:0] oldest;
  logic              restore;
  logic [CKPT_W-1:0] restore_ckpt;
  logic [CKPT_W-1:0] restore_offset;
  logic              restore_youngest_after;
  logic              restore_retire_same;
  logic              youngest_retire_same;
  logic              retire;
  logic [CKPT_W-1:0] retire_ckpt;
  logic [REGS-1:0]   ckpt_free;
  logic [REGS-1:0]   ckpt_nre;
  logic [REGS-1:0]   snap_free;
  logic [REGS-1:0]   snap_nre;

  slice_checkpoint #(.REGS(REGS)) u_ckpt (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .group                  (group_q),
    .ckpt_write             (ckpt_write_q),
    .restore_beat           (restore_q),
    .flush                  (flush_q),
    .retire_beat            (retire_q),
    .beat_ckpt              (ckpt_q),
    .beat_retire_ckpt       (retire_ckpt_q),
    .ckpt_map               (ckpt_map_q),
    .snap_free              (snap_free),
    .snap_nre               (snap_nre),
    .youngest_valid         (youngest_valid),
    .youngest               (youngest),
    .oldest                 (oldest),
    .restore                (restore),
    .restore_ckpt           (restore_ckpt),
    .restore_offset         (restore_offset),
    .restore_youngest_after (restore_youngest_after),
    .restore_retire_same    (restore_retire_same),
    .youngest_retire_same   (youngest_retire_same),
    .retire                 (retire),
    .retire_ckpt            (retire_ckpt),
    .ckpt_free              (ckpt_free),
    .ckpt_nre               (ckpt_nre),
    .restore_valid          (restore_valid),
    .restore_map            (restore_map)
  );

  // update each register
  logic [REGS-1:0]              free;
  logic [REGS-1:0]              offered;
  logic [REGS-1:0]              released;
  logic [REGS-1:0]              release_ready;
  logic [COMMIT_LANES-1:0]      lane_first;
  logic [COMMIT_LANES-1:0][INDEX_W-1:0] lane_index;
  logic [REGS-1:0]              commit_hit;
  logic [REGS-1:0]              commit_multi;
  logic [REGS-1:0]              offer_pick;
  logic [REGS-1:0][PREG_W-1:0]  succ;
  logic [REGS-1:0][AREG_W-1:0]  arch;
  logic [REGS-1:0][PREG_W-1:0]  succ_old;
  logic [REGS-1:0][AREG_W-1:0]  arch_old;
  logic                         group_mark;

  assign group_mark = group_q && mark_any_q;

  for (genvar r = 0; r < REGS; r++) begin : g_reg
    slice_register u_register (
      .clk                    (clk),
      .reset_n                (reset_n),
      .scan_en                (scan_en),
      .alloc                  (alloc[r]),
      .alloc_early            (alloc_early[r]),
      .alloc_mark             (alloc_mark[r]),
      .keep                   (keep_hit[r]),
      .redef                  (redef[r]),
      .redef_succ             (redef_succ[r]),
      .redef_arch             (redef_arch[r]),
      .prev_unmarked          (prev_unmarked[r]),
      .group_mark             (group_mark),
      .flush                  (flush_q),
      .release_enable         (release_enable),
      .count_delta            (count_delta[r]),
      .has_increment          (has_increment[r]),
      .has_decrement          (has_decrement[r]),
      .commit_hit             (commit_hit[r]),
      .commit_multi           (commit_multi[r]),
      .offer_pick             (offer_pick[r]),
      .youngest_valid         (youngest_valid),
      .youngest               (youngest),
      .oldest                 (oldest),
      .restore                (restore),
      .restore_ckpt           (restore_ckpt),
      .restore_offset         (restore_offset),
      .restore_youngest_after (restore_youngest_after),
      .restore_retire_same    (restore_retire_same),
      .youngest_retire_same   (youngest_retire_same),
      .retire                 (retire),
      .retire_ckpt            (retire_ckpt),
      .ckpt_free              (ckpt_free[r]),
      .ckpt_nre               (ckpt_nre[r]),
      .free                   (free[r]),
      .offered                (offered[r]),
      .released               (released[r]),
      .release_ready          (release_ready[r]),
      .snap_free              (snap_free[r]),
      .snap_nre               (snap_nre[r]),
      .succ                   (succ[r]),
      .arch                   (arch[r]),
      .succ_old               (succ_old[r]),
      .arch_old               (arch_old[r])
    );
  end

  // apply commit lanes
  slice_commit #(.REGS(REGS)) u_commit (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .slice_id     (slice_q),
    .lane_valid   (commit_valid_q),
    .lane_reg     (commit_reg_q),
    .released     (released),
    .succ         (succ),
    .arch         (arch),
    .succ_old     (succ_old),
    .arch_old     (arch_old),
    .commit_hit   (commit_hit),
    .commit_multi (commit_multi),
    .lane_first   (lane_first),
    .lane_index   (lane_index),
    .lookup_valid (lookup_valid),
    .lookup_arch  (lookup_arch),
    .lookup_succ  (lookup_succ)
  );

  // Offers wait from a flush beat until its keep beats have been applied, so
  // no register of the committed map is offered in between.
  slice_offer #(.REGS(REGS)) u_offer (
    .clk            (clk),
    .reset_n        (reset_n),
    .free           (free),
    .offered        (offered),
    .released       (released),
    // Hold offers from reset until the reset's flush and keep beats are done, so that no
    // register kept for the committed map is offered first.
    .hold           (flush_pending || flush_q || keep_q),
    .credit_return  (credit_q),
    .pick           (offer_pick),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .offer_released (offer_released)
  );

  // count applied releases
  slice_release_count #(.REGS(REGS)) u_release_count (
    .clk           (clk),
    .reset_n       (reset_n),
    .release_ready (release_ready),
    .lane_first    (lane_first),
    .lane_index    (lane_index),
    .release_count (release_count)
  );

endmodule
