// Free register offers

module slice_offer
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [REGS-1:0]            free,
  input  logic [REGS-1:0]            offered,
  input  logic [REGS-1:0]            released,
  input  logic                       hold,
  input  logic [1:0]                 credit_return,

  output logic [REGS-1:0]            pick,
  output logic [OFFERS-1:0]          offer_valid,
  output logic [OFFERS*INDEX_W-1:0]  offer_index,
  output logic [OFFERS-1:0]          offer_released
);

  localparam logic [3:0] CREDITS_RESET = 4'(QUEUE_DEPTH);

  logic [REGS-1:0] candidate;
  logic [REGS-1:0] below;
  logic [REGS-1:0] above;
  logic [REGS-1:0] lowest;
  logic [REGS-1:0] highest;
  logic            several;
  logic [3:0]      credits;
  logic            make_low;
  logic            make_high;
  logic [INDEX_W-1:0] low_index;
  logic [INDEX_W-1:0] high_index;

  assign candidate = free & ~offered;

  // Build prefix ORs in log steps so the picks stay a few gates deep.
  always_comb begin
    logic [REGS-1:0] up;
    logic [REGS-1:0] down;
    up = candidate;
    down = candidate;
    for (int step = 1; step < REGS; step = step * 2) begin
      up = up | (up << step);
      down = down | (down >> step);
    end
    below = up << 1;
    above = down >> 1;
  end

  assign lowest = candidate & ~below;
  assign highest = candidate & ~above;
  assign several = |(candidate & below);

  // encode the picks
  always_comb begin
    low_index = '0;
    high_index = '0;
    for (int r = 0; r < REGS; r++) begin
      low_index = low_index | (lowest[r] ? INDEX_W'(r) : '0);
      high_index = high_index | (highest[r] ? INDEX_W'(r) : '0);
    end
  end

  // spend a credit per offer
  assign make_low = !hold && (|candidate) && (credits != 4'd0);
  assign make_high = !hold && several && (credits >= 4'd2);
  assign pick = (make_low ? lowest : '0) | (make_high ? highest : '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDITS_RESET;
      offer_valid <= '0;
      offer_index <= '0;
      offer_released <= '0;
    end else begin
      credits <= credits - 4'(make_low) - 4'(make_high) + 4'(credit_return);
      offer_valid <= {make_high, make_low};
      offer_index <= {high_index, low_index};
      offer_released <= {|(highest & released), |(lowest & released)};
    end
  end

endmodule
