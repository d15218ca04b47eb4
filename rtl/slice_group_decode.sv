// Group and keep beat decode

module slice_group_decode
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                            group,
  input  logic                            keep,
  input  logic [SLICE_W-1:0]              slice_id,
  input  logic [SLOTS-1:0][PREG_W-1:0]    new_reg,
  input  logic [SLOTS-1:0]                new_mark,
  input  logic [SLOTS-1:0][PREG_W-1:0]    prev_reg,
  input  logic [SLOTS-1:0]                prev_mark,
  input  logic [SLOTS-1:0][AREG_W-1:0]    arch_reg,
  input  logic [2:0]                      branch_slot,

  output logic [REGS-1:0]                 alloc,
  output logic [REGS-1:0]                 alloc_early,
  output logic [REGS-1:0]                 alloc_mark,
  output logic [REGS-1:0]                 keep_hit,
  output logic [REGS-1:0]                 redef,
  output logic [REGS-1:0]                 prev_unmarked,
  output logic [REGS-1:0][PREG_W-1:0]     redef_succ,
  output logic [REGS-1:0][AREG_W-1:0]     redef_arch
);

  logic [SLOTS-1:0][REGS-1:0] new_hit;
  logic [SLOTS-1:0][REGS-1:0] prev_hit;

  // decode every slot's new and previous register
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slice_tag_decode #(.REGS(REGS)) u_new (
      .valid    (1'b1),
      .tag      (new_reg[s]),
      .slice_id (slice_id),
      .hit      (new_hit[s])
    );

    slice_tag_decode #(.REGS(REGS)) u_prev (
      .valid    (1'b1),
      .tag      (prev_reg[s]),
      .slice_id (slice_id),
      .hit      (prev_hit[s])
    );
  end

  // collect allocations, marks and keeps
  always_comb begin
    alloc = '0;
    alloc_early = '0;
    alloc_mark = '0;
    keep_hit = '0;
    redef = '0;
    prev_unmarked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      alloc = alloc | new_hit[s];
      if (s <= int'(branch_slot)) begin
        alloc_early = alloc_early | new_hit[s];
      end
      if (new_mark[s]) begin
        alloc_mark = alloc_mark | new_hit[s];
      end
      redef = redef | prev_hit[s];
      if (!prev_mark[s]) begin
        prev_unmarked = prev_unmarked | prev_hit[s];
      end
    end
    keep_hit = keep ? alloc : '0;
    alloc = group ? alloc : '0;
    alloc_early = group ? alloc_early : '0;
    alloc_mark = group ? alloc_mark : '0;
    redef = group ? redef : '0;
  end

  // select the redefining slot, latest slot first
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      redef_succ[r] = new_reg[0];
      redef_arch[r] = arch_reg[0];
      for (int s = 1; s < SLOTS; s++) begin
        if (prev_hit[s][r]) begin
          redef_succ[r] = new_reg[s];
          redef_arch[r] = arch_reg[s];
        end
      end
    end
  end

endmodule
