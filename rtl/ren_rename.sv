// Rename stages R1 and R2

module ren_rename
  import ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // decode stage
  input  logic                              group_valid,
  input  logic [SLOTS*DEC_SLOT_W-1:0]       group_slots,
  input  logic [SLOTS-1:0]                  part_mask,
  output logic                              take,

  // stalls and squash
  input  logic                              recovery_stall,
  input  logic                              squash,
  input  logic                              branch_stall,

  // allocation buffer
  input  logic [ALLOC_BUFFER*PREG_W-1:0]    alloc_regs,
  input  logic [2:0]                        alloc_count,
  output logic [2:0]                        alloc_take,

  // checkpoints
  input  logic [CKPT_W-1:0]                 ckpt_next,
  output logic                              ckpt_alloc,

  // speculative map
  output logic [SLOTS*(SRCS+1)*AREG_W-1:0]  map_read_arch,
  input  logic [SLOTS*(SRCS+1)*PREG_W-1:0]  map_read_reg,
  input  logic [AREGS*PREG_W-1:0]           map_state,
  output logic [SLOTS-1:0]                  map_write,
  output logic [SLOTS*AREG_W-1:0]           map_write_arch,
  output logic [SLOTS*PREG_W-1:0]           map_write_reg,

  // dispatch
  input  logic                              dispatch_ready,
  output logic                              dispatch_push,
  output logic [DSP_W-1:0]                  dispatch_group,
  output logic [2:0]                        dispatch_count,

  // group beat
  output logic                              beat_group,
  output logic                              beat_squashed,
  output logic [SLOTS*SRCS*PREG_W-1:0]      beat_src,
  output logic [SLOTS*PREG_W-1:0]           beat_new,
  output logic [SLOTS-1:0]                  beat_new_mark,
  output logic [SLOTS*PREG_W-1:0]           beat_prev,
  output logic [SLOTS-1:0]                  beat_prev_mark,
  output logic [SLOTS*AREG_W-1:0]           beat_arch,
  output logic                              beat_mark_any,
  output logic                              beat_ckpt_write,
  output logic [2:0]                        beat_branch_slot,
  output logic [CKPT_W-1:0]                 beat_ckpt,
  output logic [AREGS*PREG_W-1:0]           beat_ckpt_map
);

  localparam int MAP_READS = SLOTS * SRCS + SLOTS;

  // unpack the current part
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  branch;
  logic [SLOTS-1:0]  marking;
  logic [SLOTS-1:0]  dst_valid;
  logic [AREG_W-1:0] dst_arch [SLOTS];
  logic [SRCS-1:0]   src_valid [SLOTS];
  logic [AREG_W-1:0] src_arch [SLOTS][SRCS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = part_mask[s] & group_slots[DEC_SLOT_W*s];
      branch[s]     = slot_valid[s] & group_slots[DEC_SLOT_W*s+1];
      marking[s]    = slot_valid[s] & (group_slots[DEC_SLOT_W*s+1] | group_slots[DEC_SLOT_W*s+2]);
      dst_valid[s]  = slot_valid[s] & group_slots[DEC_SLOT_W*s+3];
      dst_arch[s]   = group_slots[DEC_SLOT_W*s+4 +: AREG_W];
      for (int k = 0; k < SRCS; k++) begin
        src_valid[s][k] = slot_valid[s] & group_slots[DEC_SLOT_W*s+9+6*k];
        src_arch[s][k]  = group_slots[DEC_SLOT_W*s+10+6*k +: AREG_W];
      end
    end
  end

  // rank destinations against the allocation buffer
  logic [2:0]        dst_rank [SLOTS];
  logic [2:0]        dst_total;
  logic [PREG_W-1:0] new_reg [SLOTS];

  always_comb begin
    dst_total = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dst_rank[s] = dst_total;
      dst_total   = dst_total + {2'b0, dst_valid[s]};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      new_reg[s] = alloc_regs[PREG_W*dst_rank[s] +: PREG_W];
    end
  end

  // find the branch and the slots the checkpoint covers
  logic             has_branch;
  logic [2:0]       branch_slot;
  logic [SLOTS-1:0] ckpt_slots;

  always_comb begin
    has_branch  = |branch;
    branch_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (branch[s]) begin
        branch_slot = 3'(s);
      end
      ckpt_slots[s] = |(branch >> s);
    end
  end

  // decide whether the part moves on
  logic r2_valid;
  logic r2_advance;

  assign r2_advance = r2_valid & (squash | dispatch_ready);
  assign take       = group_valid
                    & ~recovery_stall
                    & (dst_total <= alloc_count)
                    & ~(has_branch & branch_stall)
                    & ~(r2_valid & ~r2_advance);
  assign alloc_take = dst_total;
  assign ckpt_alloc = take & has_branch;

  // read the map for every source and previous mapping
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SRCS; k++) begin
        map_read_arch[AREG_W*(SRCS*s+k) +: AREG_W] = src_arch[s][k];
      end
      map_read_arch[AREG_W*(SRCS*SLOTS+s) +: AREG_W] = dst_arch[s];
    end
  end

  // bypass the group in R2, whose map write lands at the end of this cycle
  logic [SLOTS-1:0]  r2_dst_valid;
  logic [AREG_W-1:0] r2_dst_arch [SLOTS];
  logic [PREG_W-1:0] r2_new [SLOTS];
  logic [PREG_W-1:0] read_reg [MAP_READS];

  always_comb begin
    for (int p = 0; p < MAP_READS; p++) begin
      read_reg[p] = map_read_reg[PREG_W*p +: PREG_W];
      for (int j = 0; j < SLOTS; j++) begin
        if (r2_valid && r2_dst_valid[j] && r2_dst_arch[j] == map_read_arch[AREG_W*p +: AREG_W]) begin
          read_reg[p] = r2_new[j];
        end
      end
    end
  end

  // find in-group producers for R2
  logic [SLOTS-1:0] src_sel [SLOTS][SRCS];
  logic [SLOTS-1:0] prev_sel [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SRCS; k++) begin
        src_sel[s][k] = '0;
        for (int j = 0; j < s; j++) begin
          if (dst_valid[j] && dst_arch[j] == src_arch[s][k]) begin
            src_sel[s][k]    = '0;
            src_sel[s][k][j] = 1'b1;
          end
        end
      end
      prev_sel[s] = '0;
      for (int j = 0; j < s; j++) begin
        if (dst_valid[s] && dst_valid[j] && dst_arch[j] == dst_arch[s]) begin
          prev_sel[s]    = '0;
          prev_sel[s][j] = 1'b1;
        end
      end
    end
  end

  // R2 register
  logic [SLOTS-1:0]  r2_slot_valid;
  logic [SLOTS-1:0]  r2_marking;
  logic [SLOTS-1:0]  r2_ckpt_slots;
  logic              r2_has_branch;
  logic [2:0]        r2_branch_slot;
  logic [CKPT_W-1:0] r2_ckpt;
  logic [SRCS-1:0]   r2_src_valid [SLOTS];
  logic [PREG_W-1:0] r2_src_reg [SLOTS][SRCS];
  logic [SLOTS-1:0]  r2_src_sel [SLOTS][SRCS];
  logic [PREG_W-1:0] r2_prev_reg [SLOTS];
  logic [SLOTS-1:0]  r2_prev_sel [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= take | (r2_valid & ~r2_advance);
    end
  end

  logic r2_clk;

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_slot_valid  <= slot_valid;
    r2_dst_valid   <= dst_valid;
    r2_marking     <= marking;
    r2_ckpt_slots  <= ckpt_slots;
    r2_has_branch  <= has_branch;
    r2_branch_slot <= branch_slot;
    r2_ckpt        <= ckpt_next;
    for (int s = 0; s < SLOTS; s++) begin
      r2_dst_arch[s]  <= dst_arch[s];
      r2_new[s]       <= new_reg[s];
      r2_src_valid[s] <= src_valid[s];
      for (int k = 0; k < SRCS; k++) begin
        r2_src_reg[s][k] <= read_reg[SRCS*s+k];
        r2_src_sel[s][k] <= src_sel[s][k];
      end
      r2_prev_reg[s] <= read_reg[SRCS*SLOTS+s];
      r2_prev_sel[s] <= prev_sel[s];
    end
  end

  // resolve in-group producers
  function automatic logic [PREG_W-1:0] pick_new(input logic [SLOTS-1:0] sel,
                                                 input logic [SLOTS*PREG_W-1:0] regs);
    pick_new = '0;
    for (int j = 0; j < SLOTS; j++) begin
      pick_new = pick_new | (regs[PREG_W*j +: PREG_W] & {PREG_W{sel[j]}});
    end
  endfunction

  logic [SLOTS*PREG_W-1:0] r2_new_flat;
  logic [PREG_W-1:0]       src_reg [SLOTS][SRCS];
  logic [PREG_W-1:0]       prev_reg [SLOTS];
  logic [PREG_W-1:0]       dst_reg [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      r2_new_flat[PREG_W*s +: PREG_W] = r2_new[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SRCS; k++) begin
        if (!r2_src_valid[s][k]) begin
          src_reg[s][k] = NO_REG;
        end else if (|r2_src_sel[s][k]) begin
          src_reg[s][k] = pick_new(r2_src_sel[s][k], r2_new_flat);
        end else begin
          src_reg[s][k] = r2_src_reg[s][k];
        end
      end
      if (!r2_dst_valid[s]) begin
        prev_reg[s] = NO_REG;
      end else if (|r2_prev_sel[s]) begin
        prev_reg[s] = pick_new(r2_prev_sel[s], r2_new_flat);
      end else begin
        prev_reg[s] = r2_prev_reg[s];
      end
      dst_reg[s] = r2_dst_valid[s] ? r2_new[s] : NO_REG;
    end
  end

  // mark never-release-early positions
  logic [SLOTS-1:0] new_mark;
  logic [SLOTS-1:0] prev_mark;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      prev_mark[s] = r2_dst_valid[s] & |(r2_marking << (SLOTS - 1 - s));
    end
  end

  // A new mapping is marked when a marking slot comes after it and no later
  // than the slot that replaces it in the same group.
  logic replaced;
  logic marked;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      replaced = 1'b0;
      marked   = r2_marking[i];
      for (int m = i + 1; m < SLOTS; m++) begin
        marked   = marked | (r2_marking[m] & ~replaced);
        replaced = replaced | r2_prev_sel[m][i];
      end
      new_mark[i] = r2_dst_valid[i] & marked;
    end
  end

  // build the checkpoint map as of the branch slot
  always_comb begin
    for (int a = 0; a < AREGS; a++) begin
      beat_ckpt_map[PREG_W*a +: PREG_W] = map_state[PREG_W*a +: PREG_W];
      for (int j = 0; j < SLOTS; j++) begin
        if (r2_dst_valid[j] && r2_ckpt_slots[j] && r2_dst_arch[j] == AREG_W'(a)) begin
          beat_ckpt_map[PREG_W*a +: PREG_W] = r2_new[j];
        end
      end
    end
  end

  // assemble the dispatch payload
  always_comb begin
    dispatch_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (r2_slot_valid[s]) begin
        dispatch_group[DSP_SLOT_W*s +: DSP_SLOT_W] = {1'b0, prev_reg[s], dst_reg[s],
                                                      src_reg[s][2], src_reg[s][1], src_reg[s][0], 1'b1};
      end else begin
        dispatch_group[DSP_SLOT_W*s +: DSP_SLOT_W] = '0;
      end
      dispatch_count = dispatch_count + {2'b0, r2_slot_valid[s]};
    end
  end

  assign dispatch_push = r2_advance & ~squash;

  // write the speculative map
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      map_write[s]                            = dispatch_push & r2_dst_valid[s];
      map_write_arch[AREG_W*s +: AREG_W]      = r2_dst_arch[s];
      map_write_reg[PREG_W*s +: PREG_W]       = r2_new[s];
    end
  end

  // hand the beat to the launch register
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SRCS; k++) begin
        beat_src[PREG_W*(SRCS*s+k) +: PREG_W] = src_reg[s][k];
      end
      beat_new[PREG_W*s +: PREG_W]  = dst_reg[s];
      beat_prev[PREG_W*s +: PREG_W] = prev_reg[s];
      beat_arch[AREG_W*s +: AREG_W] = r2_dst_valid[s] ? r2_dst_arch[s] : '0;
    end
  end

  assign beat_group       = r2_advance;
  assign beat_squashed    = squash;
  assign beat_new_mark    = new_mark;
  assign beat_prev_mark   = prev_mark;
  assign beat_mark_any    = |r2_marking;
  assign beat_ckpt_write  = r2_has_branch;
  assign beat_branch_slot = r2_branch_slot;
  assign beat_ckpt        = r2_ckpt;

endmodule
