// Speculative map table

module ren_spec_map
  import ren_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // reads for R1
  input  logic [SLOTS*(SRCS+1)*AREG_W-1:0]    read_arch,
  output logic [SLOTS*(SRCS+1)*PREG_W-1:0]    read_reg,
  output logic [AREGS*PREG_W-1:0]             map_state,

  // group writes, later slot wins
  input  logic [SLOTS-1:0]                    write,
  input  logic [SLOTS*AREG_W-1:0]             write_arch,
  input  logic [SLOTS*PREG_W-1:0]             write_reg,

  // checkpoint restore, four entries a slice
  input  logic [SLICES-1:0]                   restore_valid,
  input  logic [SLICES*CKPT_MAP_W-1:0]        restore_map,

  // load from the committed map
  input  logic                                load,
  input  logic [AREGS*PREG_W-1:0]             load_map
);

  localparam int READS = SLOTS * (SRCS + 1);

  logic [PREG_W-1:0] entry [AREGS];

  // read ports
  always_comb begin
    for (int p = 0; p < READS; p++) begin
      read_reg[PREG_W*p +: PREG_W] = entry[read_arch[AREG_W*p +: AREG_W]];
    end
    for (int a = 0; a < AREGS; a++) begin
      map_state[PREG_W*a +: PREG_W] = entry[a];
    end
  end

  // Entries have no reset: the reset sequence loads them from the committed map.
  for (genvar a = 0; a < AREGS; a++) begin : g_entry
    logic              group_hit;
    logic [PREG_W-1:0] group_reg;
    logic              restore_hit;
    logic              entry_clk;
    logic [PREG_W-1:0] value;

    // pick the last slot writing this entry
    always_comb begin
      group_hit = 1'b0;
      group_reg = write_reg[PREG_W-1:0];
      for (int s = 0; s < SLOTS; s++) begin
        if (write[s] && write_arch[AREG_W*s +: AREG_W] == AREG_W'(a)) begin
          group_hit = 1'b1;
          group_reg = write_reg[PREG_W*s +: PREG_W];
        end
      end
    end

    assign restore_hit = restore_valid[a / AREGS_PER_SLICE];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | restore_hit | group_hit),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        value <= load_map[PREG_W*a +: PREG_W];
      end else if (restore_hit) begin
        value <= restore_map[CKPT_MAP_W*(a / AREGS_PER_SLICE) + PREG_W*(a % AREGS_PER_SLICE) +: PREG_W];
      end else begin
        value <= group_reg;
      end
    end

    assign entry[a] = value;
  end

endmodule
