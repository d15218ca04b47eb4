// Decode stage

module ren_decode
  import ren_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           dec_valid,
  output logic                           dec_ready,
  input  logic [DEC_W-1:0]               dec_group,

  input  logic                           squash,
  input  logic                           hold,
  input  logic                           take,

  output logic                           group_valid,
  output logic [SLOTS*DEC_SLOT_W-1:0]    group_slots,
  output logic [SLOTS-1:0]               part_mask,
  output logic                           parity_error
);

  localparam int DATA_W = SLOTS * DEC_SLOT_W;

  // Slots of the next part: every slot from the first one still to do up to,
  // but not including, the second valid branch among them.
  function automatic logic [SLOTS-1:0] cut_part(input logic [DATA_W-1:0] slots,
                                                input logic [SLOTS-1:0] todo);
    logic seen;
    logic cut;
    cut_part = '0;
    seen = 1'b0;
    cut = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (todo[s] && slots[DEC_SLOT_W*s] && slots[DEC_SLOT_W*s+1]) begin
        cut = cut | seen;
        seen = 1'b1;
      end
      cut_part[s] = todo[s] & ~cut;
    end
  endfunction

  logic              main_valid;
  logic [DATA_W-1:0] main_slots;
  logic [SLOTS-1:0]  main_part;
  logic [SLOTS-1:0]  main_rest;
  logic              skid_valid;
  logic [DATA_W-1:0] skid_slots;
  logic [SLOTS-1:0]  skid_part;
  logic [SLOTS-1:0]  skid_rest;

  // check parity at the pins
  logic [DEC_PARITY_W-1:0] parity_sum;

  always_comb begin
    parity_sum = dec_group[DATA_W +: DEC_PARITY_W];
    for (int j = 0; j < DATA_W; j++) begin
      parity_sum[j % DEC_PARITY_W] = parity_sum[j % DEC_PARITY_W] ^ dec_group[j];
    end
  end

  // cut the incoming group
  logic              accept;
  logic [DATA_W-1:0] pin_slots;
  logic [SLOTS-1:0]  pin_part;
  logic [SLOTS-1:0]  pin_rest;

  assign accept    = dec_valid & dec_ready;
  assign pin_slots = dec_group[DATA_W-1:0];
  assign pin_part  = cut_part(pin_slots, {SLOTS{1'b1}});
  assign pin_rest  = ~pin_part;

  // cut the rest of the held group
  logic             part_last;
  logic [SLOTS-1:0] next_part;

  assign part_last = ~|main_rest;
  assign next_part = cut_part(main_slots, main_rest);

  // choose what each register takes
  logic main_done;
  logic load_skid_to_main;
  logic load_pins_to_main;
  logic load_pins_to_skid;
  logic advance_part;
  logic main_valid_next;
  logic skid_valid_next;
  logic [SLOTS-1:0] main_rest_next;

  assign main_done         = ~main_valid | (take & part_last);
  assign load_skid_to_main = ~squash & main_done & skid_valid;
  assign load_pins_to_main = accept & (squash | (main_done & ~skid_valid));
  assign load_pins_to_skid = accept & ~squash & ~main_done;
  assign advance_part      = take & ~part_last;

  always_comb begin
    if (squash) begin
      main_valid_next = accept;
      skid_valid_next = 1'b0;
    end else if (main_done) begin
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
    end
  end

  always_comb begin
    if (load_skid_to_main) begin
      main_rest_next = skid_rest;
    end else if (load_pins_to_main) begin
      main_rest_next = pin_rest;
    end else if (advance_part) begin
      main_rest_next = main_rest & ~next_part;
    end else begin
      main_rest_next = main_rest;
    end
  end

  // Take a new group only when the held one leaves with its next part, so a
  // group never waits behind the cuts of the one before it.
  logic ready_next;

  assign ready_next = ~skid_valid_next
                    & ~hold
                    & ~(main_valid_next & |main_rest_next);

  // control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      dec_ready    <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      main_valid   <= main_valid_next;
      skid_valid   <= skid_valid_next;
      dec_ready    <= ready_next;
      parity_error <= accept & |parity_sum;
    end
  end

  // main register
  logic main_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_skid_to_main | load_pins_to_main | advance_part),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (load_skid_to_main) begin
      main_slots <= skid_slots;
      main_part  <= skid_part;
    end else if (load_pins_to_main) begin
      main_slots <= pin_slots;
      main_part  <= pin_part;
    end else begin
      main_part  <= next_part;
    end
    main_rest <= main_rest_next;
  end

  // skid register
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_pins_to_skid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slots <= pin_slots;
    skid_part  <= pin_part;
    skid_rest  <= pin_rest;
  end

  assign group_valid = main_valid;
  assign group_slots = main_slots;
  assign part_mask   = main_part;

endmodule
