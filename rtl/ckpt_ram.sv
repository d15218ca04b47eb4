// Checkpoint store

module ckpt_ram
  import ren_pkg::*;
#(
  parameter int WIDTH = REGS_PER_SLICE + 2 * PREG_W
) (
  input  logic              clk,

  input  logic              read_enable,
  input  logic [CKPT_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_free_word,
  output logic [WIDTH-1:0]  read_nre_word,

  input  logic              write_enable,
  input  logic [CKPT_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_free_word,
  input  logic [WIDTH-1:0]  write_nre_word
);

  localparam int MACRO_W = 64;

  logic [MACRO_W-1:0] free_data;
  logic [MACRO_W-1:0] nre_data;

  // Only the low WIDTH bits of each macro word are used. The rest are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_W-1:0] free_read;
  logic [MACRO_W-1:0] nre_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign free_data = MACRO_W'(write_free_word);
  assign nre_data = MACRO_W'(write_nre_word);

  // free bits and mappings 0 and 1
  fakeregfile_64x64 u_ram_free (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (free_read),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (free_data),
    .wmask_in  ({MACRO_W{1'b1}})
  );

  // never-release-early bits and mappings 2 and 3
  fakeregfile_64x64 u_ram_nre (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (nre_read),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (nre_data),
    .wmask_in  ({MACRO_W{1'b1}})
  );

  assign read_free_word = free_read[WIDTH-1:0];
  assign read_nre_word = nre_read[WIDTH-1:0];

endmodule
