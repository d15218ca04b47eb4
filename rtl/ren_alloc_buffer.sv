// Allocation buffer

module ren_alloc_buffer
  import ren_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // offer queue heads
  input  logic [SLICES*2*INDEX_W-1:0]         head_index,
  input  logic [SLICES*2-1:0]                 head_avail,
  output logic [SLICES*2-1:0]                 pop,

  // registers taken by R1, oldest first
  input  logic                                take,
  input  logic [2:0]                          take_count,
  output logic [ALLOC_BUFFER*PREG_W-1:0]      regs,
  output logic [2:0]                          count
);

  localparam int RANK_W = $clog2(SLICES * 2 + 1);

  logic [PREG_W-1:0] entry [ALLOC_BUFFER];

  // rank the queue heads, lower slices first
  logic [RANK_W-1:0] rank_base [SLICES];
  logic [RANK_W-1:0] rank_total;

  always_comb begin
    rank_total = '0;
    for (int q = 0; q < SLICES; q++) begin
      rank_base[q] = rank_total;
      rank_total   = rank_total + RANK_W'(head_avail[2*q +: 2]);
    end
  end

  // line up the first six candidates
  logic [PREG_W-1:0] candidate [ALLOC_BUFFER];

  always_comb begin
    for (int r = 0; r < ALLOC_BUFFER; r++) begin
      candidate[r] = '0;
      for (int q = 0; q < SLICES; q++) begin
        if (head_avail[2*q +: 2] != 2'd0 && rank_base[q] == RANK_W'(r)) begin
          candidate[r] = candidate[r] | {SLICE_W'(q), head_index[INDEX_W*(2*q) +: INDEX_W]};
        end
        if (head_avail[2*q +: 2] == 2'd2 && rank_base[q] + RANK_W'(1) == RANK_W'(r)) begin
          candidate[r] = candidate[r] | {SLICE_W'(q), head_index[INDEX_W*(2*q+1) +: INDEX_W]};
        end
      end
    end
  end

  // work out what stays and what is refilled
  logic [2:0]        taken;
  logic [2:0]        keep;
  logic [2:0]        room;
  logic [2:0]        fill;

  assign taken = take ? take_count : 3'd0;
  assign keep  = count - taken;
  assign room  = 3'(ALLOC_BUFFER) - keep;

  always_comb begin
    if (rank_total < RANK_W'(room)) begin
      fill = rank_total[2:0];
    end else begin
      fill = room;
    end
  end

  // Pop what the refill uses from each queue. A head that is there always
  // ranks below the total, so it is compared against the room alone, which
  // keeps the minimum off this path. The pops are worked out for every amount
  // of room and the room selects among them, because the room depends on this
  // cycle's take, which comes last.
  logic [SLICES*2-1:0] pop_for_room [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int q = 0; q < SLICES; q++) begin
        pop_for_room[r][2*q +: 2] = 2'(head_avail[2*q +: 2] != 2'd0 && rank_base[q] < RANK_W'(r))
                                  + 2'(head_avail[2*q +: 2] == 2'd2 && rank_base[q] + RANK_W'(1) < RANK_W'(r));
      end
    end
  end

  assign pop = pop_for_room[room];

  // shift the kept registers down and append the new ones
  logic [PREG_W-1:0] entry_next [ALLOC_BUFFER];

  always_comb begin
    for (int p = 0; p < ALLOC_BUFFER; p++) begin
      entry_next[p] = '0;
      for (int i = 0; i < ALLOC_BUFFER; i++) begin
        if (3'(p) < keep && 3'(i) == 3'(p) + taken) begin
          entry_next[p] = entry[i];
        end
        if (3'(p) >= keep && 3'(i) == 3'(p) - keep) begin
          entry_next[p] = candidate[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= keep + fill;
    end
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((taken != 3'd0) | (fill != 3'd0)),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int p = 0; p < ALLOC_BUFFER; p++) begin
      entry[p] <= entry_next[p];
    end
  end

  always_comb begin
    for (int p = 0; p < ALLOC_BUFFER; p++) begin
      regs[PREG_W*p +: PREG_W] = entry[p];
    end
  end

endmodule
