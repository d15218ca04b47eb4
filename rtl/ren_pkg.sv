// Piombino-REN package

package ren_pkg;

  // sizing parameter, accepted 16 to 44
  localparam int REGS_PER_SLICE = 44;

  // widths and counts
  localparam int SLICES = 8;
  localparam int SLOTS = 6;
  localparam int SRCS = 3;
  localparam int ISSUE_LANES = 16;
  localparam int COMMIT_LANES = 8;
  localparam int PREG_W = 9;
  localparam int INDEX_W = 6;
  localparam int SLICE_W = 3;
  localparam int AREG_W = 5;
  localparam int AREGS = 32;
  localparam int AREGS_PER_SLICE = 4;
  localparam int CKPT_W = 6;
  localparam int CKPTS = 64;
  localparam int OFFERS = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int ALLOC_BUFFER = 6;

  localparam logic [PREG_W-1:0] NO_REG = 9'h1FF;
  localparam logic [2:0] COUNT_NRE = 3'd7;

  // decode slot: valid, branch, may-except, dst valid and index, three source valids and indices
  localparam int DEC_SLOT_W = 27;
  localparam int DEC_PARITY_W = 22;
  localparam int DEC_W = SLOTS * DEC_SLOT_W + DEC_PARITY_W;

  // dispatch slot: valid, three sources, new destination, previous mapping, released-at-rename
  localparam int DSP_SLOT_W = 47;
  localparam int DSP_W = SLOTS * DSP_SLOT_W;

  // tag lanes: valid and register
  localparam int TAG_W = 1 + PREG_W;
  localparam int ISS_W = ISSUE_LANES * TAG_W;
  localparam int CMT_W = COMMIT_LANES * TAG_W;

  // checkpoint map share of one slice
  localparam int CKPT_MAP_W = AREGS_PER_SLICE * PREG_W;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 8;

  // register port
  localparam int RP_ADDR_W = 4;
  localparam int RP_DATA_W = 32;

endpackage
