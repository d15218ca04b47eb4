// Physical register state

module slice_register
  import ren_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // group, keep and flush beats
  input  logic                 alloc,
  input  logic                 alloc_early,
  input  logic                 alloc_mark,
  input  logic                 keep,
  input  logic                 redef,
  input  logic [PREG_W-1:0]    redef_succ,
  input  logic [AREG_W-1:0]    redef_arch,
  input  logic                 prev_unmarked,
  input  logic                 group_mark,
  input  logic                 flush,
  input  logic                 release_enable,

  // registered count sums
  input  logic [5:0]           count_delta,
  input  logic                 has_increment,
  input  logic                 has_decrement,

  // commit lanes and offers
  input  logic                 commit_hit,
  input  logic                 commit_multi,
  input  logic                 offer_pick,

  // checkpoint pointers, restore and retire
  input  logic                 youngest_valid,
  input  logic [CKPT_W-1:0]    youngest,
  input  logic [CKPT_W-1:0]    oldest,
  input  logic                 restore,
  input  logic [CKPT_W-1:0]    restore_ckpt,
  input  logic [CKPT_W-1:0]    restore_offset,
  input  logic                 restore_youngest_after,
  input  logic                 restore_retire_same,
  input  logic                 youngest_retire_same,
  input  logic                 retire,
  input  logic [CKPT_W-1:0]    retire_ckpt,
  input  logic                 ckpt_free,
  input  logic                 ckpt_nre,

  // state
  output logic                 free,
  output logic                 offered,
  output logic                 released,
  output logic                 release_ready,
  output logic                 snap_free,
  output logic                 snap_nre,
  output logic [PREG_W-1:0]    succ,
  output logic [AREG_W-1:0]    arch,
  output logic [PREG_W-1:0]    succ_old,
  output logic [AREG_W-1:0]    arch_old
);

  logic [2:0]        count;
  logic              redefined;
  logic              consumed;
  logic              release_pending;
  logic              free_tag_valid;
  logic [CKPT_W-1:0] free_tag;
  logic              prev_tag_valid;
  logic [CKPT_W-1:0] prev_tag;

  // close the count loop, NRE sticky
  logic [6:0] count_sum;
  logic       sum_negative;
  logic       sum_over;
  logic [2:0] count_loop;

  assign count_sum = {4'b0000, count} + {count_delta[5], count_delta};
  assign sum_negative = count_sum[6];
  assign sum_over = (count_sum[5:3] != 3'b000) || (count_sum[2:0] == COUNT_NRE);

  always_comb begin
    if (count == COUNT_NRE) begin
      count_loop = COUNT_NRE;
    end else if (sum_negative) begin
      count_loop = 3'd0;
    end else if (sum_over) begin
      count_loop = COUNT_NRE;
    end else begin
      count_loop = count_sum[2:0];
    end
  end

  // mark live mappings
  logic live;
  logic live_mark;
  logic set_nre;
  logic [2:0] count_next;

  assign live = !free && !redefined;
  assign live_mark = group_mark && live && !prev_unmarked;
  assign set_nre = alloc_mark || live_mark || keep || (restore && ckpt_nre);

  always_comb begin
    if (set_nre) begin
      count_next = COUNT_NRE;
    end else if (alloc) begin
      count_next = 3'd0;
    end else begin
      count_next = count_loop;
    end
  end

  // free on commit, re-check releases
  logic commit_free;
  logic release_apply;
  logic freed;

  assign commit_free = commit_hit && (!released || commit_multi);
  assign release_ready = release_pending && !free && !released && !flush;
  assign release_apply = release_ready && !commit_hit;
  assign freed = commit_free || release_apply;

  // take the checkpoint bits as of the branch slot
  assign snap_free = (free || freed) && !alloc_early;
  assign snap_nre = alloc_early ? alloc_mark : ((count_loop == COUNT_NRE) || live_mark);

  // Tags step through this cycle's frees, then the restore, then the retire.
  // The retire compare is made on each branch of the muxes to keep it off the
  // restore window compare.
  logic [CKPT_W-1:0] free_tag_offset;
  logic [CKPT_W-1:0] prev_tag_offset;
  logic              free_after_stored;
  logic              prev_after_stored;
  logic              free_after;
  logic              prev_after;
  logic              free_tag_valid_1;
  logic [CKPT_W-1:0] free_tag_1;
  logic              prev_tag_valid_1;
  logic [CKPT_W-1:0] prev_tag_1;
  logic              free_to_restore;
  logic              prev_to_restore;
  logic              free_retire_hit;
  logic              prev_retire_hit;
  logic              free_tag_stored_retire;
  logic              prev_tag_stored_retire;

  assign free_tag_offset = free_tag - oldest;
  assign prev_tag_offset = prev_tag - oldest;
  assign free_after_stored = free_tag_valid && (free_tag_offset >= restore_offset);
  assign prev_after_stored = prev_tag_valid && (prev_tag_offset >= restore_offset);

  assign free_tag_valid_1 = freed ? youngest_valid : free_tag_valid;
  assign free_tag_1 = freed ? youngest : free_tag;
  assign free_after = freed ? restore_youngest_after : free_after_stored;
  assign prev_tag_valid_1 = release_apply ? free_tag_valid : prev_tag_valid;
  assign prev_tag_1 = release_apply ? free_tag : prev_tag;
  assign prev_after = release_apply ? free_after_stored : prev_after_stored;

  assign free_to_restore = restore && free_after;
  assign prev_to_restore = restore && prev_after;

  assign free_tag_stored_retire = free_tag == retire_ckpt;
  assign prev_tag_stored_retire = prev_tag == retire_ckpt;

  always_comb begin
    if (free_to_restore) begin
      free_retire_hit = restore_retire_same;
    end else if (freed) begin
      free_retire_hit = youngest_retire_same;
    end else begin
      free_retire_hit = free_tag_stored_retire;
    end
    if (prev_to_restore) begin
      prev_retire_hit = restore_retire_same;
    end else if (release_apply) begin
      prev_retire_hit = free_tag_stored_retire;
    end else begin
      prev_retire_hit = prev_tag_stored_retire;
    end
    free_retire_hit = retire && free_tag_valid_1 && free_retire_hit;
    prev_retire_hit = retire && prev_tag_valid_1 && prev_retire_hit;
  end

  // update flags and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= 1'b1;
      offered <= 1'b0;
      redefined <= 1'b0;
      released <= 1'b0;
      consumed <= 1'b0;
      count <= 3'd0;
      release_pending <= 1'b0;
    end else begin
      count <= count_next;

      if (flush) begin
        free <= 1'b1;
      end else if (keep || alloc) begin
        free <= 1'b0;
      end else if (restore) begin
        free <= ckpt_free || free_after;
      end else if (freed) begin
        free <= 1'b1;
      end

      if (flush) begin
        released <= 1'b0;
      end else if (free_to_restore && (ckpt_free || prev_after)) begin
        released <= 1'b0;
      end else if (release_apply) begin
        released <= 1'b1;
      end else if (commit_hit) begin
        released <= 1'b0;
      end

      // set redefined over the clear for in-group redefinition
      if (redef) begin
        redefined <= 1'b1;
      end else if (alloc || keep) begin
        redefined <= 1'b0;
      end

      if (alloc || keep) begin
        consumed <= 1'b0;
      end else if (has_decrement) begin
        consumed <= 1'b1;
      end

      if (alloc) begin
        offered <= 1'b0;
      end else if (offer_pick) begin
        offered <= 1'b1;
      end

      // Decide on the state of this cycle and apply next cycle. An increment
      // still in the sum register blocks the decision, because a source read
      // in the redefiner's own group reaches the count a cycle after the
      // redefined bit.
      release_pending <= release_enable && (count == 3'd0) && !has_increment
                         && redefined && consumed && !released && !free;
    end
  end

  // step the tags
  logic tag_enable;
  logic tag_clk;

  assign tag_enable = !reset_n || flush || restore || retire || freed;

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!reset_n || flush) begin
      free_tag_valid <= 1'b0;
      prev_tag_valid <= 1'b0;
      free_tag <= '0;
      prev_tag <= '0;
    end else begin
      free_tag_valid <= free_tag_valid_1 && !free_retire_hit;
      prev_tag_valid <= prev_tag_valid_1 && !prev_retire_hit;
      free_tag <= free_to_restore ? restore_ckpt : free_tag_1;
      prev_tag <= prev_to_restore ? restore_ckpt : prev_tag_1;
    end
  end

  // write the successor pair on redefinition
  logic succ_clk;

  clock_gate u_gate_succ (
    .clk         (clk),
    .enable      (redef),
    .test_enable (scan_en),
    .gclk        (succ_clk)
  );

  always_ff @(posedge succ_clk) begin
    succ <= redef_succ;
    arch <= redef_arch;
  end

  // keep the older pair for an owed commit
  logic old_clk;

  clock_gate u_gate_old (
    .clk         (clk),
    .enable      (release_apply),
    .test_enable (scan_en),
    .gclk        (old_clk)
  );

  always_ff @(posedge old_clk) begin
    succ_old <= succ;
    arch_old <= arch;
  end

endmodule
