// Committed map table

module ren_commit_map
  import ren_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // commit lookups, already merged over the slices
  input  logic [COMMIT_LANES-1:0]         lookup_valid,
  input  logic [COMMIT_LANES*AREG_W-1:0]  lookup_arch,
  input  logic [COMMIT_LANES*PREG_W-1:0]  lookup_succ,

  output logic [AREGS*PREG_W-1:0]         map_state
);

  // register the lookups as they arrive from the slices
  logic [COMMIT_LANES-1:0]        lane_valid;
  logic [COMMIT_LANES*AREG_W-1:0] lane_arch;
  logic [COMMIT_LANES*PREG_W-1:0] lane_succ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lookup_valid;
    end
  end

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|lookup_valid),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_arch <= lookup_arch;
    lane_succ <= lookup_succ;
  end

  // After reset architectural register a maps to index a % 4 of slice a / 4.
  for (genvar a = 0; a < AREGS; a++) begin : g_entry
    localparam logic [PREG_W-1:0] RESET_REG = {SLICE_W'(a / AREGS_PER_SLICE), INDEX_W'(a % AREGS_PER_SLICE)};

    logic              hit;
    logic [PREG_W-1:0] succ;
    logic              entry_clk;
    logic [PREG_W-1:0] value;

    // apply the lanes in order, later lane wins
    always_comb begin
      hit  = 1'b0;
      succ = lane_succ[PREG_W-1:0];
      for (int l = 0; l < COMMIT_LANES; l++) begin
        if (lane_valid[l] && lane_arch[AREG_W*l +: AREG_W] == AREG_W'(a)) begin
          hit  = 1'b1;
          succ = lane_succ[PREG_W*l +: PREG_W];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= RESET_REG;
      end else begin
        value <= succ;
      end
    end

    assign map_state[PREG_W*a +: PREG_W] = value;
  end

endmodule
