// Early release count

module slice_release_count
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [REGS-1:0]                      release_ready,
  input  logic [COMMIT_LANES-1:0]              lane_first,
  input  logic [COMMIT_LANES-1:0][INDEX_W-1:0] lane_index,
  output logic [5:0]                           release_count
);

  // Count the ready releases from flops, then take off those dropped for a
  // commit lane. Each register is taken off once, by the first lane that
  // names it, so the late commit decode only feeds an 8-bit sum.
  localparam int PADDED = 1 << INDEX_W;

  logic [PADDED-1:0] ready_padded;
  logic [5:0]        ready_sum;
  logic [3:0]        dropped_sum;

  assign ready_padded = PADDED'(release_ready);

  always_comb begin
    ready_sum = '0;
    for (int r = 0; r < REGS; r++) begin
      ready_sum = ready_sum + 6'(release_ready[r]);
    end
  end

  always_comb begin
    dropped_sum = '0;
    for (int l = 0; l < COMMIT_LANES; l++) begin
      dropped_sum = dropped_sum + 4'(lane_first[l] && ready_padded[lane_index[l]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_count <= '0;
    end else begin
      release_count <= ready_sum - 6'(dropped_sum);
    end
  end

endmodule
