// Rename unit top level

module ren_top
  import ren_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                reg_clk,
  input  logic                                rst_core_n,
  input  logic                                rst_reg_n,

  // decode
  input  logic                                dec_valid,
  output logic                                dec_ready,
  input  logic [DEC_W-1:0]                    dec_group,

  // dispatch
  output logic                                dsp_valid,
  input  logic                                dsp_ready,
  output logic [DSP_W-1:0]                    dsp_group,

  // issue tags
  input  logic [ISS_W-1:0]                    iss_tag,

  // commit
  input  logic [CMT_W-1:0]                    cmt_prev,
  input  logic                                cmt_flush,

  // branch resolution
  input  logic                                bru_valid,
  input  logic                                bru_mispredict,
  input  logic [CKPT_W-1:0]                   bru_ckpt,

  // register port
  input  logic                                rp_req,
  output logic                                rp_ack,
  input  logic                                rp_write,
  input  logic [RP_ADDR_W-1:0]                rp_addr,
  input  logic [RP_DATA_W-1:0]                rp_wdata,
  output logic [RP_DATA_W-1:0]                rp_rdata,

  // scan
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  reset_sync u_rst_core_sync (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  reset_sync u_rst_reg_sync (
    .clk         (reg_clk),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  // Copy the core reset once for the rename logic and once for each half
  // of the slice row. The copies take the reset as data and have none.
  logic       rst_n;
  logic [1:0] slice_rst_n;

  always_ff @(posedge core_clk) begin
    rst_n       <= core_rst_sync_n;
    slice_rst_n <= {2{core_rst_sync_n}};
  end

  // Scan chains are stitched by the flow, which connects scan_in and the
  // slices' scan_out.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Control registers
  logic       rel_enable;
  logic [6:0] ckpt_limit;
  logic [6:0] active_ckpts;

  // Recovery
  logic              kill;
  logic              squash;
  logic              mispredict;
  logic              flush;
  logic              resolve;
  logic [CKPT_W-1:0] event_ckpt;
  logic              recovery_busy;
  logic              recovery_starting;
  logic              decode_hold;
  logic              launch_restore;
  logic              launch_flush;
  logic              launch_keep;
  logic [2:0]        keep_beat;
  logic              map_load;
  logic              count_mispredict;
  logic              count_flush;

  ren_recovery u_recovery (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .bru_valid        (bru_valid),
    .bru_mispredict   (bru_mispredict),
    .bru_ckpt         (bru_ckpt),
    .cmt_flush        (cmt_flush),
    .kill             (kill),
    .squash           (squash),
    .mispredict       (mispredict),
    .flush            (flush),
    .resolve          (resolve),
    .event_ckpt       (event_ckpt),
    .starting         (recovery_starting),
    .busy             (recovery_busy),
    .decode_hold      (decode_hold),
    .launch_restore   (launch_restore),
    .launch_flush     (launch_flush),
    .launch_keep      (launch_keep),
    .keep_beat        (keep_beat),
    .map_load         (map_load),
    .count_mispredict (count_mispredict),
    .count_flush      (count_flush)
  );

  // Decode stage
  logic                        group_valid;
  logic [SLOTS*DEC_SLOT_W-1:0] group_slots;
  logic [SLOTS-1:0]            part_mask;
  logic                        parity_error;
  logic                        take;

  ren_decode u_decode (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_group    (dec_group),
    .squash       (squash),
    .hold         (decode_hold),
    .take         (take),
    .group_valid  (group_valid),
    .group_slots  (group_slots),
    .part_mask    (part_mask),
    .parity_error (parity_error)
  );

  // Checkpoint control
  logic              ckpt_alloc;
  logic [CKPT_W-1:0] ckpt_next;
  logic              branch_stall;
  logic              retire;
  logic [CKPT_W-1:0] retire_ckpt;

  ren_ckpt_ctrl u_ckpt_ctrl (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc         (ckpt_alloc),
    .next_index    (ckpt_next),
    .limit         (ckpt_limit),
    .branch_stall  (branch_stall),
    .active        (active_ckpts),
    .resolve       (resolve),
    .mispredict    (mispredict),
    .resolve_index (event_ckpt),
    .flush         (flush),
    .retire_block  (recovery_busy),
    .retire        (retire),
    .retire_index  (retire_ckpt)
  );

  // Slice returns
  logic [SLICES*OFFERS-1:0]         offer_valid;
  logic [SLICES*OFFERS*INDEX_W-1:0] offer_index;
  // The released bit of an offer only feeds the released-at-rename bit of
  // the dispatch slot, which is always 0 in this version.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES*OFFERS-1:0]         offer_released;
  logic [SLICE_SCAN_CHAINS-1:0]     slice_scan_out [SLICES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES*2-1:0]              offer_credit;
  logic [COMMIT_LANES-1:0]          lookup_valid [SLICES];
  logic [COMMIT_LANES*AREG_W-1:0]   lookup_arch [SLICES];
  logic [COMMIT_LANES*PREG_W-1:0]   lookup_succ [SLICES];
  logic [SLICES-1:0]                restore_valid;
  logic [SLICES*CKPT_MAP_W-1:0]     restore_map;
  logic [5:0]                       release_count [SLICES];

  // Offer queues and allocation buffer
  logic [SLICES*2*INDEX_W-1:0]    head_index;
  logic [SLICES*2-1:0]            head_avail;
  logic [SLICES*2-1:0]            pop;
  logic [ALLOC_BUFFER*PREG_W-1:0] alloc_regs;
  logic [2:0]                     alloc_count;
  logic [2:0]                     alloc_take;

  ren_offer_queues u_offer_queues (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .offer_valid  (offer_valid),
    .offer_index  (offer_index),
    .offer_credit (offer_credit),
    .head_index   (head_index),
    .head_avail   (head_avail),
    .pop          (pop)
  );

  ren_alloc_buffer u_alloc_buffer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_index    (head_index),
    .head_avail    (head_avail),
    .pop           (pop),
    .take          (take),
    .take_count    (alloc_take),
    .regs          (alloc_regs),
    .count         (alloc_count)
  );

  // Map tables
  logic [SLOTS*(SRCS+1)*AREG_W-1:0] map_read_arch;
  logic [SLOTS*(SRCS+1)*PREG_W-1:0] map_read_reg;
  logic [AREGS*PREG_W-1:0]          spec_state;
  logic [SLOTS-1:0]                 map_write;
  logic [SLOTS*AREG_W-1:0]          map_write_arch;
  logic [SLOTS*PREG_W-1:0]          map_write_reg;
  logic [AREGS*PREG_W-1:0]          committed_state;
  logic [COMMIT_LANES-1:0]          merged_valid;
  logic [COMMIT_LANES*AREG_W-1:0]   merged_arch;
  logic [COMMIT_LANES*PREG_W-1:0]   merged_succ;

  ren_spec_map u_spec_map (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_arch     (map_read_arch),
    .read_reg      (map_read_reg),
    .map_state     (spec_state),
    .write         (map_write),
    .write_arch    (map_write_arch),
    .write_reg     (map_write_reg),
    .restore_valid (restore_valid),
    .restore_map   (restore_map),
    .load          (map_load),
    .load_map      (committed_state)
  );

  // merge the commit lookups; a slice returns zeros on lanes it does not own
  always_comb begin
    merged_valid = '0;
    merged_arch  = '0;
    merged_succ  = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_valid = merged_valid | lookup_valid[s];
      merged_arch  = merged_arch | lookup_arch[s];
      merged_succ  = merged_succ | lookup_succ[s];
    end
  end

  ren_commit_map u_commit_map (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (merged_valid),
    .lookup_arch  (merged_arch),
    .lookup_succ  (merged_succ),
    .map_state    (committed_state)
  );

  // Rename stages
  logic                          dispatch_ready;
  logic                          dispatch_push;
  logic [DSP_W-1:0]              dispatch_group;
  logic [2:0]                    dispatch_count;
  logic                          beat_group;
  logic                          beat_squashed;
  logic [SLOTS*SRCS*PREG_W-1:0]  beat_src;
  logic [SLOTS*PREG_W-1:0]       beat_new;
  logic [SLOTS-1:0]              beat_new_mark;
  logic [SLOTS*PREG_W-1:0]       beat_prev;
  logic [SLOTS-1:0]              beat_prev_mark;
  logic [SLOTS*AREG_W-1:0]       beat_arch;
  logic                          beat_mark_any;
  logic                          beat_ckpt_write;
  logic [2:0]                    beat_branch_slot;
  logic [CKPT_W-1:0]             beat_ckpt;
  logic [AREGS*PREG_W-1:0]       beat_ckpt_map;

  ren_rename u_rename (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_slots      (group_slots),
    .part_mask        (part_mask),
    .take             (take),
    .recovery_stall   (recovery_busy),
    .squash           (squash),
    .branch_stall     (branch_stall),
    .alloc_regs       (alloc_regs),
    .alloc_count      (alloc_count),
    .alloc_take       (alloc_take),
    .ckpt_next        (ckpt_next),
    .ckpt_alloc       (ckpt_alloc),
    .map_read_arch    (map_read_arch),
    .map_read_reg     (map_read_reg),
    .map_state        (spec_state),
    .map_write        (map_write),
    .map_write_arch   (map_write_arch),
    .map_write_reg    (map_write_reg),
    .dispatch_ready   (dispatch_ready),
    .dispatch_push    (dispatch_push),
    .dispatch_group   (dispatch_group),
    .dispatch_count   (dispatch_count),
    .beat_group       (beat_group),
    .beat_squashed    (beat_squashed),
    .beat_src         (beat_src),
    .beat_new         (beat_new),
    .beat_new_mark    (beat_new_mark),
    .beat_prev        (beat_prev),
    .beat_prev_mark   (beat_prev_mark),
    .beat_arch        (beat_arch),
    .beat_mark_any    (beat_mark_any),
    .beat_ckpt_write  (beat_ckpt_write),
    .beat_branch_slot (beat_branch_slot),
    .beat_ckpt        (beat_ckpt),
    .beat_ckpt_map    (beat_ckpt_map)
  );

  // Dispatch stage
  logic [2:0] renamed;

  ren_dispatch u_dispatch (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (dispatch_push),
    .push_group (dispatch_group),
    .push_count (dispatch_count),
    .ready      (dispatch_ready),
    .kill       (kill),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_group  (dsp_group),
    .renamed    (renamed)
  );

  // Broadcast launch register
  logic                         bc_group;
  logic                         bc_restore;
  logic                         bc_flush;
  logic                         bc_keep;
  logic                         bc_rel_enable;
  logic [SLOTS*SRCS*PREG_W-1:0] bc_src;
  logic [SLOTS*PREG_W-1:0]      bc_new;
  logic [SLOTS-1:0]             bc_new_mark;
  logic [SLOTS*PREG_W-1:0]      bc_prev;
  logic [SLOTS-1:0]             bc_prev_mark;
  logic [SLOTS*AREG_W-1:0]      bc_arch;
  logic                         bc_mark_any;
  logic                         bc_ckpt_write;
  logic [2:0]                   bc_branch_slot;
  logic [CKPT_W-1:0]            bc_ckpt;
  logic [AREGS*PREG_W-1:0]      bc_ckpt_map;
  logic                         bc_retire;
  logic [CKPT_W-1:0]            bc_retire_ckpt;

  ren_broadcast u_broadcast (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_group       (beat_group),
    .beat_squashed    (beat_squashed),
    .beat_src         (beat_src),
    .beat_new         (beat_new),
    .beat_new_mark    (beat_new_mark),
    .beat_prev        (beat_prev),
    .beat_prev_mark   (beat_prev_mark),
    .beat_arch        (beat_arch),
    .beat_mark_any    (beat_mark_any),
    .beat_ckpt_write  (beat_ckpt_write),
    .beat_branch_slot (beat_branch_slot),
    .beat_ckpt        (beat_ckpt),
    .beat_ckpt_map    (beat_ckpt_map),
    .launch_restore   (launch_restore),
    .restore_ckpt     (event_ckpt),
    .launch_flush     (launch_flush),
    .launch_keep      (launch_keep),
    .keep_beat        (keep_beat),
    .committed_map    (committed_state),
    .retire           (retire),
    .retire_ckpt      (retire_ckpt),
    .rel_enable       (rel_enable),
    .bc_group         (bc_group),
    .bc_restore       (bc_restore),
    .bc_flush         (bc_flush),
    .bc_keep          (bc_keep),
    .bc_rel_enable    (bc_rel_enable),
    .bc_src           (bc_src),
    .bc_new           (bc_new),
    .bc_new_mark      (bc_new_mark),
    .bc_prev          (bc_prev),
    .bc_prev_mark     (bc_prev_mark),
    .bc_arch          (bc_arch),
    .bc_mark_any      (bc_mark_any),
    .bc_ckpt_write    (bc_ckpt_write),
    .bc_branch_slot   (bc_branch_slot),
    .bc_ckpt          (bc_ckpt),
    .bc_ckpt_map      (bc_ckpt_map),
    .bc_retire        (bc_retire),
    .bc_retire_ckpt   (bc_retire_ckpt)
  );

  // Tag pin register, then one station for each half of the slice row
  logic [ISS_W-1:0] iss_pin;
  logic [CMT_W-1:0] cmt_pin;
  logic [ISS_W-1:0] iss_west;
  logic [CMT_W-1:0] cmt_west;
  logic [ISS_W-1:0] iss_east;
  logic [CMT_W-1:0] cmt_east;

  // Tags and lanes are ignored until the reset's flush sequence has ended
  ren_tag_station u_tag_pins (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (~recovery_starting),
    .iss_in  (iss_tag),
    .cmt_in  (cmt_prev),
    .iss_out (iss_pin),
    .cmt_out (cmt_pin)
  );

  ren_tag_station u_station_west (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (1'b1),
    .iss_in  (iss_pin),
    .cmt_in  (cmt_pin),
    .iss_out (iss_west),
    .cmt_out (cmt_west)
  );

  ren_tag_station u_station_east (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (1'b1),
    .iss_in  (iss_pin),
    .cmt_in  (cmt_pin),
    .iss_out (iss_east),
    .cmt_out (cmt_east)
  );

  // Slices, u_slice0 to u_slice3 west of the allocation block

  ren_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (SLICE_W'(0)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[0]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*0 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_west),
    .cmt_prev       (cmt_west),
    .offer_valid    (offer_valid[OFFERS*0 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*0 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*0 +: OFFERS]),
    .offer_credit   (offer_credit[2*0 +: 2]),
    .lookup_valid   (lookup_valid[0]),
    .lookup_arch    (lookup_arch[0]),
    .lookup_succ    (lookup_succ[0]),
    .restore_valid  (restore_valid[0]),
    .restore_map    (restore_map[CKPT_MAP_W*0 +: CKPT_MAP_W]),
    .release_count  (release_count[0])
  );

  ren_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (SLICE_W'(1)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[1]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*1 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_west),
    .cmt_prev       (cmt_west),
    .offer_valid    (offer_valid[OFFERS*1 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*1 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*1 +: OFFERS]),
    .offer_credit   (offer_credit[2*1 +: 2]),
    .lookup_valid   (lookup_valid[1]),
    .lookup_arch    (lookup_arch[1]),
    .lookup_succ    (lookup_succ[1]),
    .restore_valid  (restore_valid[1]),
    .restore_map    (restore_map[CKPT_MAP_W*1 +: CKPT_MAP_W]),
    .release_count  (release_count[1])
  );

  ren_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (SLICE_W'(2)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[2]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*2 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_west),
    .cmt_prev       (cmt_west),
    .offer_valid    (offer_valid[OFFERS*2 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*2 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*2 +: OFFERS]),
    .offer_credit   (offer_credit[2*2 +: 2]),
    .lookup_valid   (lookup_valid[2]),
    .lookup_arch    (lookup_arch[2]),
    .lookup_succ    (lookup_succ[2]),
    .restore_valid  (restore_valid[2]),
    .restore_map    (restore_map[CKPT_MAP_W*2 +: CKPT_MAP_W]),
    .release_count  (release_count[2])
  );

  ren_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (SLICE_W'(3)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[3]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*3 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_west),
    .cmt_prev       (cmt_west),
    .offer_valid    (offer_valid[OFFERS*3 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*3 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*3 +: OFFERS]),
    .offer_credit   (offer_credit[2*3 +: 2]),
    .lookup_valid   (lookup_valid[3]),
    .lookup_arch    (lookup_arch[3]),
    .lookup_succ    (lookup_succ[3]),
    .restore_valid  (restore_valid[3]),
    .restore_map    (restore_map[CKPT_MAP_W*3 +: CKPT_MAP_W]),
    .release_count  (release_count[3])
  );

  // u_slice4 to u_slice7 east of it

  ren_slice u_slice4 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (SLICE_W'(4)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[4]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*4 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_east),
    .cmt_prev       (cmt_east),
    .offer_valid    (offer_valid[OFFERS*4 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*4 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*4 +: OFFERS]),
    .offer_credit   (offer_credit[2*4 +: 2]),
    .lookup_valid   (lookup_valid[4]),
    .lookup_arch    (lookup_arch[4]),
    .lookup_succ    (lookup_succ[4]),
    .restore_valid  (restore_valid[4]),
    .restore_map    (restore_map[CKPT_MAP_W*4 +: CKPT_MAP_W]),
    .release_count  (release_count[4])
  );

  ren_slice u_slice5 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (SLICE_W'(5)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[5]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*5 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_east),
    .cmt_prev       (cmt_east),
    .offer_valid    (offer_valid[OFFERS*5 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*5 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*5 +: OFFERS]),
    .offer_credit   (offer_credit[2*5 +: 2]),
    .lookup_valid   (lookup_valid[5]),
    .lookup_arch    (lookup_arch[5]),
    .lookup_succ    (lookup_succ[5]),
    .restore_valid  (restore_valid[5]),
    .restore_map    (restore_map[CKPT_MAP_W*5 +: CKPT_MAP_W]),
    .release_count  (release_count[5])
  );

  ren_slice u_slice6 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (SLICE_W'(6)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[6]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*6 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_east),
    .cmt_prev       (cmt_east),
    .offer_valid    (offer_valid[OFFERS*6 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*6 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*6 +: OFFERS]),
    .offer_credit   (offer_credit[2*6 +: 2]),
    .lookup_valid   (lookup_valid[6]),
    .lookup_arch    (lookup_arch[6]),
    .lookup_succ    (lookup_succ[6]),
    .restore_valid  (restore_valid[6]),
    .restore_map    (restore_map[CKPT_MAP_W*6 +: CKPT_MAP_W]),
    .release_count  (release_count[6])
  );

  ren_slice u_slice7 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (SLICE_W'(7)),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[7]),
    .bc_group       (bc_group),
    .bc_restore     (bc_restore),
    .bc_flush       (bc_flush),
    .bc_keep        (bc_keep),
    .bc_rel_enable  (bc_rel_enable),
    .bc_src         (bc_src),
    .bc_new         (bc_new),
    .bc_new_mark    (bc_new_mark),
    .bc_prev        (bc_prev),
    .bc_prev_mark   (bc_prev_mark),
    .bc_arch        (bc_arch),
    .bc_mark_any    (bc_mark_any),
    .bc_ckpt_write  (bc_ckpt_write),
    .bc_branch_slot (bc_branch_slot),
    .bc_ckpt        (bc_ckpt),
    .bc_ckpt_map    (bc_ckpt_map[CKPT_MAP_W*7 +: CKPT_MAP_W]),
    .bc_retire      (bc_retire),
    .bc_retire_ckpt (bc_retire_ckpt),
    .iss_tag        (iss_east),
    .cmt_prev       (cmt_east),
    .offer_valid    (offer_valid[OFFERS*7 +: OFFERS]),
    .offer_index    (offer_index[OFFERS*INDEX_W*7 +: OFFERS*INDEX_W]),
    .offer_released (offer_released[OFFERS*7 +: OFFERS]),
    .offer_credit   (offer_credit[2*7 +: 2]),
    .lookup_valid   (lookup_valid[7]),
    .lookup_arch    (lookup_arch[7]),
    .lookup_succ    (lookup_succ[7]),
    .restore_valid  (restore_valid[7]),
    .restore_map    (restore_map[CKPT_MAP_W*7 +: CKPT_MAP_W]),
    .release_count  (release_count[7])
  );

  // Release counts are registered where they arrive, then summed and registered before the
  // counter, because the farthest slice is over 250 um from the adder.
  logic [5:0] release_count_q [SLICES];
  logic [8:0] release_sum;
  logic [8:0] inc_releases;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        release_count_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        release_count_q[s] <= release_count[s];
      end
    end
  end

  always_comb begin
    release_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      release_sum = release_sum + 9'(release_count_q[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inc_releases <= '0;
    end else begin
      inc_releases <= release_sum;
    end
  end

  // Register port
  ren_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .rel_enable     (rel_enable),
    .ckpt_limit     (ckpt_limit),
    .active_ckpts   (active_ckpts),
    .recovery_busy  (recovery_busy),
    .inc_releases   (inc_releases),
    .inc_parity     (parity_error),
    .inc_renamed    (renamed),
    .inc_mispredict (count_mispredict),
    .inc_flush      (count_flush)
  );

endmodule
