// Offer queues, one a slice

module ren_offer_queues
  import ren_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // offers from the slices
  input  logic [SLICES*OFFERS-1:0]            offer_valid,
  input  logic [SLICES*OFFERS*INDEX_W-1:0]    offer_index,
  output logic [SLICES*2-1:0]                 offer_credit,

  // two oldest entries of each queue, and how many of them are there
  output logic [SLICES*2*INDEX_W-1:0]         head_index,
  output logic [SLICES*2-1:0]                 head_avail,
  input  logic [SLICES*2-1:0]                 pop
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  for (genvar q = 0; q < SLICES; q++) begin : g_queue
    logic [PTR_W-1:0]   head;
    logic [PTR_W:0]     count;
    logic [INDEX_W-1:0] entry [QUEUE_DEPTH];
    logic [INDEX_W-1:0] index0;
    logic [INDEX_W-1:0] index1;
    logic               push0;
    logic               push1;
    logic [1:0]         popped;
    logic [PTR_W-1:0]   tail0;
    logic [PTR_W-1:0]   tail1;
    logic [1:0]         credit;
    logic [1:0]         avail;

    assign index0 = offer_index[INDEX_W*(OFFERS*q)   +: INDEX_W];
    assign index1 = offer_index[INDEX_W*(OFFERS*q+1) +: INDEX_W];
    assign popped = pop[2*q +: 2];

    assign push0 = offer_valid[OFFERS*q];
    assign push1 = offer_valid[OFFERS*q+1];

    // write offers behind the last entry
    assign tail0 = head + count[PTR_W-1:0];
    assign tail1 = tail0 + PTR_W'(push0);

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic write0;
      logic write1;
      logic entry_clk;
      logic [INDEX_W-1:0] value;

      assign write0 = push0 & (tail0 == PTR_W'(e));
      assign write1 = push1 & (tail1 == PTR_W'(e));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write0 | write1),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write0 ? index0 : index1;
      end

      assign entry[e] = value;
    end

    // pointers, fill and credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head      <= '0;
        count     <= '0;
        credit    <= '0;
      end else begin
        head      <= head + PTR_W'(popped);
        count     <= count + (PTR_W+1)'(push0) + (PTR_W+1)'(push1) - (PTR_W+1)'(popped);
        credit    <= popped;
      end
    end

    assign offer_credit[2*q +: 2] = credit;

    // present the two oldest entries
    assign head_index[INDEX_W*(2*q)   +: INDEX_W] = entry[head];
    assign head_index[INDEX_W*(2*q+1) +: INDEX_W] = entry[head + PTR_W'(1)];
    assign avail = (count >= (PTR_W+1)'(2)) ? 2'd2 : count[1:0];
    assign head_avail[2*q +: 2] = avail;
  end

endmodule
