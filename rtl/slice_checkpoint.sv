// Checkpoint pointers, store and restore

module slice_checkpoint
  import ren_pkg::*;
#(
  parameter int REGS = REGS_PER_SLICE
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // beat
  input  logic                   group,
  input  logic                   ckpt_write,
  input  logic                   restore_beat,
  input  logic                   flush,
  input  logic                   retire_beat,
  input  logic [CKPT_W-1:0]      beat_ckpt,
  input  logic [CKPT_W-1:0]      beat_retire_ckpt,
  input  logic [CKPT_MAP_W-1:0]  ckpt_map,
  input  logic [REGS-1:0]        snap_free,
  input  logic [REGS-1:0]        snap_nre,

  // pointers and events for the register state
  output logic                   youngest_valid,
  output logic [CKPT_W-1:0]      youngest,
  output logic [CKPT_W-1:0]      oldest,
  output logic                   restore,
  output logic [CKPT_W-1:0]      restore_ckpt,
  output logic [CKPT_W-1:0]      restore_offset,
  output logic                   restore_youngest_after,
  output logic                   restore_retire_same,
  output logic                   youngest_retire_same,
  output logic                   retire,
  output logic [CKPT_W-1:0]      retire_ckpt,
  output logic [REGS-1:0]        ckpt_free,
  output logic [REGS-1:0]        ckpt_nre,

  // restore return
  output logic                   restore_valid,
  output logic [CKPT_MAP_W-1:0]  restore_map
);

  localparam int HALF_MAP_W = CKPT_MAP_W / 2;
  localparam int WORD_W = REGS + HALF_MAP_W;

  // A restore beat carries the restored index on bc_ckpt, so a group sharing
  // that beat cannot also write a checkpoint. Its checkpoint would be
  // discarded by the restore anyway, so the write is dropped.
  logic write_now;

  assign write_now = group && ckpt_write && !restore_beat && !flush;

  // register the word, write the macros a cycle later
  logic                write_pending;
  logic [CKPT_W-1:0]   write_address;
  logic [WORD_W-1:0]   write_free_word;
  logic [WORD_W-1:0]   write_nre_word;
  logic                write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= beat_ckpt;
    write_free_word <= {ckpt_map[HALF_MAP_W-1:0], snap_free};
    write_nre_word <= {ckpt_map[CKPT_MAP_W-1:HALF_MAP_W], snap_nre};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_now;
    end
  end

  // read the macros in the cycle after the restore beat
  logic                read_now;
  logic                restore_read;
  logic [CKPT_W-1:0]   read_ckpt;
  logic [WORD_W-1:0]   read_free_word;
  logic [WORD_W-1:0]   read_nre_word;

  assign read_now = restore_beat && !flush;

  ckpt_ram #(.WIDTH(WORD_W)) u_ckpt_ram (
    .clk             (clk),
    .read_enable     (read_now),
    .read_address    (beat_ckpt),
    .read_free_word  (read_free_word),
    .read_nre_word   (read_nre_word),
    .write_enable    (write_pending),
    .write_address   (write_address),
    .write_free_word (write_free_word),
    .write_nre_word  (write_nre_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_read <= 1'b0;
      restore <= 1'b0;
    end else begin
      restore_read <= read_now;
      restore <= restore_read && !flush;
    end
  end

  always_ff @(posedge clk) begin
    read_ckpt <= beat_ckpt;
    restore_ckpt <= read_ckpt;
  end

  // register the read data
  logic read_clk;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (restore_read || !reset_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ckpt_free <= read_free_word[REGS-1:0];
    ckpt_nre <= read_nre_word[REGS-1:0];
    if (!reset_n) begin
      restore_map <= '0;
    end else begin
      restore_map <= {read_nre_word[WORD_W-1:REGS], read_free_word[WORD_W-1:REGS]};
    end
  end

  assign restore_valid = restore;

  // A retire of the checkpoint being restored is held until the restore is
  // applied. Applied earlier it would invalidate the tags that the restore
  // needs to keep frees made after that checkpoint.
  logic retire_defer;
  logic retire_held;

  assign retire_defer = retire_beat
                        && ((restore_beat && (beat_retire_ckpt == beat_ckpt))
                            || (restore_read && (beat_retire_ckpt == read_ckpt)));
  assign retire = (retire_beat && !retire_defer) || (restore && retire_held);
  assign retire_ckpt = (restore && retire_held) ? restore_ckpt : beat_retire_ckpt;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      retire_held <= 1'b0;
    end else if (retire_defer) begin
      retire_held <= 1'b1;
    end else if (restore) begin
      retire_held <= 1'b0;
    end
  end

  // apply restore, retire and write in that order
  logic              any_active;
  logic [CKPT_W-1:0] youngest_restored;
  logic              retire_last;
  logic              active_kept;
  logic [CKPT_W-1:0] oldest_retired;

  assign youngest_restored = restore ? restore_ckpt : youngest;
  assign retire_last = retire && (retire_ckpt == youngest_restored);
  assign active_kept = any_active && !retire_last;
  assign oldest_retired = retire ? retire_ckpt + 1'b1 : oldest;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      any_active <= 1'b0;
      oldest <= '0;
      youngest <= '0;
    end else if (write_now) begin
      any_active <= 1'b1;
      oldest <= active_kept ? oldest_retired : beat_ckpt;
      youngest <= beat_ckpt;
    end else begin
      any_active <= active_kept;
      oldest <= oldest_retired;
      youngest <= youngest_restored;
    end
  end

  // measure the restore window from the oldest
  logic [CKPT_W-1:0] youngest_offset;

  assign youngest_valid = any_active;
  assign restore_offset = restore_ckpt - oldest;
  assign youngest_offset = youngest - oldest;
  assign restore_youngest_after = any_active && (youngest_offset >= restore_offset);
  assign restore_retire_same = restore_ckpt == retire_ckpt;
  assign youngest_retire_same = youngest == retire_ckpt;

endmodule
