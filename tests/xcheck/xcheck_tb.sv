// Reset check of the top level from unknown state

`timescale 1ps/1ps

module xcheck_tb;
  import ren_pkg::*;

  localparam int RESET_REG_CYCLES = 8;
  localparam int CHECK_FROM_REG_CYCLE = 5;
  localparam int RUN_CORE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic                       dec_valid = 1'b0;
  logic                       dec_ready;
  logic [DEC_W-1:0]           dec_group = '0;
  logic                       dsp_valid;
  logic                       dsp_ready = 1'b0;
  logic [DSP_W-1:0]           dsp_group;
  logic [ISS_W-1:0]           iss_tag = '0;
  logic [CMT_W-1:0]           cmt_prev = '0;
  logic                       cmt_flush = 1'b0;
  logic                       bru_valid = 1'b0;
  logic                       bru_mispredict = 1'b0;
  logic [CKPT_W-1:0]          bru_ckpt = '0;
  logic                       rp_req = 1'b0;
  logic                       rp_ack;
  logic                       rp_write = 1'b0;
  logic [RP_ADDR_W-1:0]       rp_addr = '0;
  logic [RP_DATA_W-1:0]       rp_wdata = '0;
  logic [RP_DATA_W-1:0]       rp_rdata;
  logic                       scan_en = 1'b0;
  logic                       scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic checking = 1'b0;
  logic in_reset = 1'b1;
  int   samples = 0;
  int   unknowns = 0;
  int   raised = 0;

  // core_clk at 937 ps, reg_clk at 4 ns
  always begin
    #468 core_clk = 1'b1;
    #469 core_clk = 1'b0;
  end

  always #2000 reg_clk = ~reg_clk;

  ren_top dut (.*);

  // report one unknown control output
  task automatic flag(input string name, input logic value, input string clock);
    unknowns++;
    if (unknowns <= 20)
      $display("xcheck: %s is %b at %0t ps (%s edge)", name, value, $time, clock);
  endtask

  // gather the slot valid bits of dsp_group
  function automatic logic [SLOTS-1:0] slot_valids();
    for (int s = 0; s < SLOTS; s++) slot_valids[s] = dsp_group[DSP_SLOT_W*s];
  endfunction

  // report a control output that is high without cause
  task automatic flag_high(input string name, input string clock);
    raised++;
    if (raised <= 20)
      $display("xcheck: %s is high at %0t ps (%s edge) with no request", name, $time, clock);
  endtask

  // check every control output
  task automatic sample(input string clock);
    samples++;
    if (dsp_valid === 1'b1)             flag_high("dsp_valid", clock);
    if (rp_ack === 1'b1)                flag_high("rp_ack", clock);
    if (|slot_valids() === 1'b1)        flag_high("a dsp_group slot valid", clock);
    if (in_reset && dec_ready === 1'b1) flag_high("dec_ready in reset", clock);

    if ($isunknown(dec_ready)) flag("dec_ready", dec_ready, clock);
    if ($isunknown(dsp_valid)) flag("dsp_valid", dsp_valid, clock);
    if ($isunknown(rp_ack))    flag("rp_ack", rp_ack, clock);
    for (int s = 0; s < SLOTS; s++)
      if ($isunknown(dsp_group[DSP_SLOT_W*s]))
        flag($sformatf("dsp_group slot %0d valid", s), dsp_group[DSP_SLOT_W*s], clock);
  endtask

  // Print the control outputs at every core_clk sample. The run from X and
  // runs from random starts must print the same trace.
  always @(negedge core_clk) begin
    if (checking) begin
      sample("core_clk");
      $display("xtrace %0t %b %b %b %b", $time, dec_ready, dsp_valid, rp_ack, slot_valids());
    end
  end

  always @(negedge reg_clk) if (checking) sample("reg_clk");

  initial begin
    $display("xcheck: clocks running, both resets asserted, inputs at 0");
    repeat (CHECK_FROM_REG_CYCLE) @(negedge reg_clk);
    checking = 1'b1;
    $display("xcheck: checking control outputs from %0t ps, in reset", $time);

    repeat (RESET_REG_CYCLES - CHECK_FROM_REG_CYCLE) @(negedge reg_clk);
    in_reset   = 1'b0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    $display("xcheck: both resets released at %0t ps", $time);

    repeat (RUN_CORE_CYCLES) @(negedge core_clk);
    checking = 1'b0;
    $display("xcheck: %0d samples, %0d unknown, %0d high", samples, unknowns, raised);

    if (samples == 0) begin
      $error("xcheck: no sample was taken");
      $display("XCHECK FAIL");
    end else if (unknowns != 0) begin
      $error("xcheck: %0d unknown control outputs after reset", unknowns);
      $display("XCHECK FAIL");
    end else if (raised != 0) begin
      $error("xcheck: %0d control outputs high with no request", raised);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #5us;
    $error("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
