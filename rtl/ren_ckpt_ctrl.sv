// Checkpoint control

module ren_ckpt_ctrl
  import ren_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // allocation by R1
  input  logic                 alloc,
  output logic [CKPT_W-1:0]    next_index,
  input  logic [6:0]           limit,
  output logic                 branch_stall,
  output logic [6:0]           active,

  // branch resolution and recovery
  input  logic                 resolve,
  input  logic                 mispredict,
  input  logic [CKPT_W-1:0]    resolve_index,
  input  logic                 flush,

  // in-order retirement
  input  logic                 retire_block,
  output logic                 retire,
  output logic [CKPT_W-1:0]    retire_index
);

  logic [CKPT_W-1:0] oldest;
  logic [CKPT_W-1:0] next;
  logic [6:0]        count;
  logic [CKPT_W-1:0] kept;

  // retire the oldest checkpoint once resolved
  logic [CKPTS-1:0] resolved;

  assign retire       = ~retire_block & (count != 7'd0) & resolved[oldest];
  assign retire_index = oldest;

  // A mispredict keeps the checkpoints from the oldest up to its own.
  assign kept = resolve_index - oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      next   <= '0;
      count  <= '0;
    end else if (flush) begin
      oldest <= '0;
      next   <= '0;
      count  <= '0;
    end else if (mispredict) begin
      next   <= resolve_index + CKPT_W'(1);
      count  <= {1'b0, kept} + 7'd1;
    end else begin
      if (alloc) begin
        next <= next + CKPT_W'(1);
      end
      if (retire) begin
        oldest <= oldest + CKPT_W'(1);
      end
      count <= count + 7'(alloc) - 7'(retire);
    end
  end

  // Resolved bits need no reset, because each is cleared when its index is
  // handed out and is never read before that.
  logic resolved_clk;

  clock_gate u_resolved_gate (
    .clk         (clk),
    .enable      (alloc | resolve | mispredict),
    .test_enable (scan_en),
    .gclk        (resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    for (int c = 0; c < CKPTS; c++) begin
      if ((resolve | mispredict) && resolve_index == CKPT_W'(c)) begin
        resolved[c] <= 1'b1;
      end else if (alloc && next == CKPT_W'(c)) begin
        resolved[c] <= 1'b0;
      end
    end
  end

  assign next_index   = next;
  assign active       = count;
  assign branch_stall = count >= limit;

endmodule
