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

endmodule
