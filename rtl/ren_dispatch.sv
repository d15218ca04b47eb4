// Dispatch stage

module ren_dispatch
  import ren_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // from R2
  input  logic               push,
  input  logic [DSP_W-1:0]   push_group,
  input  logic [2:0]         push_count,
  output logic               ready,

  // squash registered from the pins
  input  logic               kill,

  // pins
  output logic               dsp_valid,
  input  logic               dsp_ready,
  output logic [DSP_W-1:0]   dsp_group,

  output logic [2:0]         renamed
);

  logic               main_valid;
  logic [2:0]         main_count;
  logic               skid_valid;
  logic [DSP_W-1:0]   skid_group;
  logic [2:0]         skid_count;

  // Gate the output with the registered mispredict or flush, so a squashed
  // group is never offered in the cycle after the event.
  logic fire;

  assign dsp_valid = main_valid & ~kill;
  assign fire      = dsp_valid & dsp_ready;

  // choose what each register takes
  logic main_free;
  logic load_skid_to_main;
  logic load_push_to_main;
  logic load_push_to_skid;
  logic main_valid_next;
  logic skid_valid_next;

  assign main_free         = ~main_valid | fire;
  assign load_skid_to_main = main_free & skid_valid;
  assign load_push_to_main = main_free & ~skid_valid & push;
  assign load_push_to_skid = ~main_free & push;

  always_comb begin
    if (kill) begin
      main_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end else if (main_free) begin
      main_valid_next = skid_valid | push;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid | push;
    end
  end

  // control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
      renamed    <= '0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready      <= ~skid_valid_next;
      renamed    <= fire ? main_count : 3'd0;
    end
  end

  // Main register. Its slot valid bits are reset so that the outputs are
  // known from reset on.
  logic [SLOTS-1:0]      main_slot_valid;
  logic [DSP_SLOT_W-2:0] main_slot_body [SLOTS];
  logic                  main_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_skid_to_main | load_push_to_main | ~rst_n),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  always_ff @(posedge main_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        main_slot_valid[s] <= 1'b0;
      end else if (load_skid_to_main) begin
        main_slot_valid[s] <= skid_group[DSP_SLOT_W*s];
      end else begin
        main_slot_valid[s] <= push_group[DSP_SLOT_W*s];
      end
    end
  end

  always_ff @(posedge main_clk) begin
    if (load_skid_to_main) begin
      main_count <= skid_count;
      for (int s = 0; s < SLOTS; s++) begin
        main_slot_body[s] <= skid_group[DSP_SLOT_W*s+1 +: DSP_SLOT_W-1];
      end
    end else begin
      main_count <= push_count;
      for (int s = 0; s < SLOTS; s++) begin
        main_slot_body[s] <= push_group[DSP_SLOT_W*s+1 +: DSP_SLOT_W-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      dsp_group[DSP_SLOT_W*s +: DSP_SLOT_W] = {main_slot_body[s], main_slot_valid[s]};
    end
  end

  // skid register
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_push_to_skid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_group <= push_group;
    skid_count <= push_count;
  end

endmodule
