// Broadcast launch register

module ren_broadcast
  import ren_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // group beat from R2
  input  logic                              beat_group,
  input  logic                              beat_squashed,
  input  logic [SLOTS*SRCS*PREG_W-1:0]      beat_src,
  input  logic [SLOTS*PREG_W-1:0]           beat_new,
  input  logic [SLOTS-1:0]                  beat_new_mark,
  input  logic [SLOTS*PREG_W-1:0]           beat_prev,
  input  logic [SLOTS-1:0]                  beat_prev_mark,
  input  logic [SLOTS*AREG_W-1:0]           beat_arch,
  input  logic                              beat_mark_any,
  input  logic                              beat_ckpt_write,
  input  logic [2:0]                        beat_branch_slot,
  input  logic [CKPT_W-1:0]                 beat_ckpt,
  input  logic [AREGS*PREG_W-1:0]           beat_ckpt_map,

  // recovery beats
  input  logic                              launch_restore,
  input  logic [CKPT_W-1:0]                 restore_ckpt,
  input  logic                              launch_flush,
  input  logic                              launch_keep,
  input  logic [2:0]                        keep_beat,
  input  logic [AREGS*PREG_W-1:0]           committed_map,

  // retirement and release enable
  input  logic                              retire,
  input  logic [CKPT_W-1:0]                 retire_ckpt,
  input  logic                              rel_enable,

  // launch register
  output logic                              bc_group,
  output logic                              bc_restore,
  output logic                              bc_flush,
  output logic                              bc_keep,
  output logic                              bc_rel_enable,
  output logic [SLOTS*SRCS*PREG_W-1:0]      bc_src,
  output logic [SLOTS*PREG_W-1:0]           bc_new,
  output logic [SLOTS-1:0]                  bc_new_mark,
  output logic [SLOTS*PREG_W-1:0]           bc_prev,
  output logic [SLOTS-1:0]                  bc_prev_mark,
  output logic [SLOTS*AREG_W-1:0]           bc_arch,
  output logic                              bc_mark_any,
  output logic                              bc_ckpt_write,
  output logic [2:0]                        bc_branch_slot,
  output logic [CKPT_W-1:0]                 bc_ckpt,
  output logic [AREGS*PREG_W-1:0]           bc_ckpt_map,
  output logic                              bc_retire,
  output logic [CKPT_W-1:0]                 bc_retire_ckpt
);

  // A squashed group only returns its new registers to the slices: its
  // sources, redefinitions and marks would leave stale counts behind.
  logic group_live;
  logic ckpt_write;

  assign group_live = beat_group & ~beat_squashed;
  assign ckpt_write = group_live & beat_ckpt_write;

  // pick six committed mappings for a keep beat
  logic [SLOTS*PREG_W-1:0] keep_regs;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep_regs[PREG_W*s +: PREG_W] = NO_REG;
      for (int b = 0; b < (AREGS + SLOTS - 1) / SLOTS; b++) begin
        if (keep_beat == 3'(b) && SLOTS * b + s < AREGS) begin
          keep_regs[PREG_W*s +: PREG_W] = committed_map[PREG_W*(SLOTS*b+s) +: PREG_W];
        end
      end
    end
  end

  // control bits, with a flush during and right after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_group       <= 1'b0;
      bc_restore     <= 1'b0;
      bc_flush       <= 1'b1;
      bc_keep        <= 1'b0;
      bc_rel_enable  <= 1'b0;
      bc_mark_any    <= 1'b0;
      bc_ckpt_write  <= 1'b0;
      bc_retire      <= 1'b0;
      bc_retire_ckpt <= '0;
      bc_ckpt        <= '0;
    end else begin
      bc_group       <= beat_group;
      bc_restore     <= launch_restore;
      bc_flush       <= launch_flush;
      bc_keep        <= launch_keep;
      bc_rel_enable  <= rel_enable;
      bc_mark_any    <= group_live & beat_mark_any;
      bc_ckpt_write  <= ckpt_write;
      bc_retire      <= retire;
      bc_retire_ckpt <= retire_ckpt;
      bc_ckpt        <= launch_restore ? restore_ckpt : beat_ckpt;
    end
  end

  // Register operands. They return to none on the beat after a group or
  // keep, and are loaded with none during reset, so idle beats carry none.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (beat_group | launch_keep | bc_group | bc_keep | ~rst_n),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    bc_src       <= group_live ? beat_src : {SLOTS*SRCS{NO_REG}};
    bc_prev      <= group_live ? beat_prev : {SLOTS{NO_REG}};
    bc_new_mark  <= group_live ? beat_new_mark : '0;
    bc_prev_mark <= group_live ? beat_prev_mark : '0;
    bc_arch      <= group_live ? beat_arch : '0;
    if (beat_group) begin
      bc_new <= beat_new;
    end else if (launch_keep) begin
      bc_new <= keep_regs;
    end else begin
      bc_new <= {SLOTS{NO_REG}};
    end
  end

  // checkpoint map and branch position
  logic ckpt_clk;

  clock_gate u_ckpt_gate (
    .clk         (clk),
    .enable      (ckpt_write),
    .test_enable (scan_en),
    .gclk        (ckpt_clk)
  );

  always_ff @(posedge ckpt_clk) begin
    bc_branch_slot <= beat_branch_slot;
    bc_ckpt_map    <= beat_ckpt_map;
  end

endmodule
