// Commit lanes and successor lookups

module slice_commit
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic [SLICE_W-1:0]                   slice_id,
  input  logic [COMMIT_LANES-1:0]              lane_valid,
  input  logic [COMMIT_LANES-1:0][PREG_W-1:0]  lane_reg,

  input  logic [REGS-1:0]                      released,
  input  logic [REGS-1:0][PREG_W-1:0]          succ,
  input  logic [REGS-1:0][AREG_W-1:0]          arch,
  input  logic [REGS-1:0][PREG_W-1:0]          succ_old,
  input  logic [REGS-1:0][AREG_W-1:0]          arch_old,

  output logic [REGS-1:0]                      commit_hit,
  output logic [REGS-1:0]                      commit_multi,
  output logic [COMMIT_LANES-1:0]              lane_first,
  output logic [COMMIT_LANES-1:0][INDEX_W-1:0] lane_index,

  output logic [COMMIT_LANES-1:0]              lookup_valid,
  output logic [COMMIT_LANES*AREG_W-1:0]       lookup_arch,
  output logic [COMMIT_LANES*PREG_W-1:0]       lookup_succ
);

  logic [COMMIT_LANES-1:0][REGS-1:0] lane_hit;
  logic [COMMIT_LANES-1:0]           lane_mine;
  logic [COMMIT_LANES-1:0]           older_same;
  logic [COMMIT_LANES-1:0]           seen_released;
  logic [COMMIT_LANES-1:0][PREG_W-1:0] pick_succ;
  logic [COMMIT_LANES-1:0][AREG_W-1:0] pick_arch;
  logic [COMMIT_LANES-1:0][PREG_W-1:0] pick_succ_old;
  logic [COMMIT_LANES-1:0][AREG_W-1:0] pick_arch_old;
  logic [COMMIT_LANES*AREG_W-1:0]      arch_next;
  logic [COMMIT_LANES*PREG_W-1:0]      succ_next;

  // decode lanes
  for (genvar l = 0; l < COMMIT_LANES; l++) begin : g_lane
    slice_tag_decode #(.REGS(REGS)) u_lane (
      .valid    (lane_valid[l]),
      .tag      (lane_reg[l]),
      .slice_id (slice_id),
      .hit      (lane_hit[l])
    );

    assign lane_mine[l] = lane_valid[l] && (lane_reg[l][PREG_W-1:INDEX_W] == slice_id);
  end

  // Find lanes that name the same register as an older lane of the cycle. The
  // older lane has cleared released, so the younger one reads the newer pair.
  always_comb begin
    for (int l = 0; l < COMMIT_LANES; l++) begin
      older_same[l] = 1'b0;
      for (int j = 0; j < l; j++) begin
        older_same[l] = older_same[l] | (lane_mine[j] && (lane_reg[j] == lane_reg[l]));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < COMMIT_LANES; l++) begin
      lane_first[l] = lane_mine[l] && !older_same[l];
      lane_index[l] = lane_reg[l][INDEX_W-1:0];
    end
  end

  // mark registers hit once or twice
  always_comb begin
    logic [REGS-1:0] seen;
    seen = '0;
    commit_multi = '0;
    for (int l = 0; l < COMMIT_LANES; l++) begin
      commit_multi = commit_multi | (seen & lane_hit[l]);
      seen = seen | lane_hit[l];
    end
    commit_hit = seen;
  end

  // read both pairs of the named register
  always_comb begin
    for (int l = 0; l < COMMIT_LANES; l++) begin
      pick_succ[l] = '0;
      pick_arch[l] = '0;
      pick_succ_old[l] = '0;
      pick_arch_old[l] = '0;
      seen_released[l] = 1'b0;
      for (int r = 0; r < REGS; r++) begin
        pick_succ[l] = pick_succ[l] | (lane_hit[l][r] ? succ[r] : '0);
        pick_arch[l] = pick_arch[l] | (lane_hit[l][r] ? arch[r] : '0);
        pick_succ_old[l] = pick_succ_old[l] | (lane_hit[l][r] ? succ_old[r] : '0);
        pick_arch_old[l] = pick_arch_old[l] | (lane_hit[l][r] ? arch_old[r] : '0);
        seen_released[l] = seen_released[l] | (lane_hit[l][r] && released[r]);
      end
      seen_released[l] = seen_released[l] && !older_same[l];
    end
  end

  always_comb begin
    for (int l = 0; l < COMMIT_LANES; l++) begin
      succ_next[PREG_W*l +: PREG_W] = seen_released[l] ? pick_succ_old[l] : pick_succ[l];
      arch_next[AREG_W*l +: AREG_W] = seen_released[l] ? pick_arch_old[l] : pick_arch[l];
    end
  end

  // register lookups while lanes arrive or clear
  logic lookup_enable;
  logic lookup_clk;

  assign lookup_enable = !reset_n || (|lane_valid) || (|lookup_valid);

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      lookup_arch <= '0;
      lookup_succ <= '0;
    end else begin
      lookup_valid <= lane_mine;
      lookup_arch <= arch_next;
      lookup_succ <= succ_next;
    end
  end

endmodule
