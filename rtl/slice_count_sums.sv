// Count increment and decrement sums

module slice_count_sums
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                group,
  input  logic [SLICE_W-1:0]                  slice_id,
  input  logic [SLOTS*SRCS-1:0][PREG_W-1:0]   src_reg,
  input  logic [ISSUE_LANES-1:0]              issue_valid,
  input  logic [ISSUE_LANES-1:0][PREG_W-1:0]  issue_reg,

  output logic [REGS-1:0][5:0]                count_delta,
  output logic [REGS-1:0]                     has_increment,
  output logic [REGS-1:0]                     has_decrement
);

  localparam int SOURCES = SLOTS * SRCS;

  logic [SOURCES-1:0][REGS-1:0]     src_hit;
  logic [ISSUE_LANES-1:0][REGS-1:0] issue_hit;
  logic [REGS-1:0][5:0]             delta_next;
  logic [REGS-1:0]                  increment_next;
  logic [REGS-1:0]                  decrement_next;

  // decode sources and issue tags
  for (genvar s = 0; s < SOURCES; s++) begin : g_src
    slice_tag_decode #(.REGS(REGS)) u_src (
      .valid    (group),
      .tag      (src_reg[s]),
      .slice_id (slice_id),
      .hit      (src_hit[s])
    );
  end

  for (genvar l = 0; l < ISSUE_LANES; l++) begin : g_issue
    slice_tag_decode #(.REGS(REGS)) u_issue (
      .valid    (issue_valid[l]),
      .tag      (issue_reg[l]),
      .slice_id (slice_id),
      .hit      (issue_hit[l])
    );
  end

  // sum sources up and issue tags down
  always_comb begin
    logic [5:0] up;
    logic [5:0] down;
    for (int r = 0; r < REGS; r++) begin
      up = '0;
      down = '0;
      increment_next[r] = 1'b0;
      decrement_next[r] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        up = up + 6'(src_hit[s][r]);
        increment_next[r] = increment_next[r] | src_hit[s][r];
      end
      for (int l = 0; l < ISSUE_LANES; l++) begin
        down = down + 6'(issue_hit[l][r]);
        decrement_next[r] = decrement_next[r] | issue_hit[l][r];
      end
      delta_next[r] = up - down;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_delta <= '0;
      has_increment <= '0;
      has_decrement <= '0;
    end else begin
      count_delta <= delta_next;
      has_increment <= increment_next;
      has_decrement <= decrement_next;
    end
  end

endmodule
