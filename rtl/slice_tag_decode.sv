// Register tag decode

module slice_tag_decode
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic               valid,
  input  logic [PREG_W-1:0]  tag,
  input  logic [SLICE_W-1:0] slice_id,
  output logic [REGS-1:0]    hit
);

  logic mine;

  // match the slice field, then the index
  assign mine = valid && (tag[PREG_W-1:INDEX_W] == slice_id);

  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      hit[r] = mine && (tag[INDEX_W-1:0] == INDEX_W'(r));
    end
  end

endmodule
