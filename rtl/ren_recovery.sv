// Mispredict and flush sequencer

module ren_recovery
  import ren_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // pins
  input  logic                 bru_valid,
  input  logic                 bru_mispredict,
  input  logic [CKPT_W-1:0]    bru_ckpt,
  input  logic                 cmt_flush,

  // events, one cycle after the pins
  output logic                 kill,
  output logic                 squash,
  output logic                 mispredict,
  output logic                 flush,
  output logic                 resolve,
  output logic [CKPT_W-1:0]    event_ckpt,

  // pipeline control
  output logic                 starting,
  output logic                 busy,
  output logic                 decode_hold,

  // beats to launch
  output logic                 launch_restore,
  output logic                 launch_flush,
  output logic                 launch_keep,
  output logic [2:0]           keep_beat,
  output logic                 map_load,

  // counter increments
  output logic                 count_mispredict,
  output logic                 count_flush
);

  typedef enum logic [2:0] {
    IDLE,
    RESTORE,
    FLUSH_WAIT,
    KEEP,
    SETTLE
  } state_t;

  // Wait cycles counted from the registered event. A restore returns the
  // slices' maps four cycles after it is launched, and the lookups of the
  // flush cycle's commit lanes reach the committed map five cycles after
  // the pins.
  localparam logic [2:0] RESTORE_WAIT = 3'd4;
  localparam logic [2:0] FLUSH_WAIT_CYCLES = 3'd4;
  localparam logic [2:0] KEEP_BEATS = 3'((AREGS + SLOTS - 1) / SLOTS);
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // register the pins
  // Resolutions and flushes are ignored until dec_ready first rises after reset, and only the
  // mispredict counter sees the ignored ones. dec_ready follows the decode hold by a cycle, and so
  // does accepting.
  logic              bru_valid_q;
  logic              bru_mispredict_q;
  logic              bru_accept_q;
  logic              cmt_flush_q;
  logic              accepting;
  logic              init;
  logic              ends_next;

  assign starting = ~accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bru_valid_q      <= 1'b0;
      bru_mispredict_q <= 1'b0;
      bru_accept_q     <= 1'b0;
      cmt_flush_q      <= 1'b0;
      accepting        <= 1'b0;
    end else begin
      bru_valid_q      <= bru_valid;
      bru_mispredict_q <= bru_mispredict;
      bru_accept_q     <= accepting;
      cmt_flush_q      <= cmt_flush & accepting;
      accepting        <= ~init | ends_next;
    end
  end

  always_ff @(posedge clk) begin
    event_ckpt <= bru_ckpt;
  end

  // qualify the events
  state_t     state;
  state_t     state_next;
  logic [2:0] counter;
  logic [2:0] counter_next;
  logic       init_next;
  logic       in_flush;
  logic       held;

  assign in_flush   = (state == FLUSH_WAIT) | (state == KEEP) | (state == SETTLE);
  assign kill       = (bru_valid_q & bru_accept_q & bru_mispredict_q) | cmt_flush_q;
  assign flush      = cmt_flush_q;
  assign mispredict = bru_valid_q & bru_accept_q & bru_mispredict_q & ~cmt_flush_q & ~in_flush;
  assign resolve    = bru_valid_q & bru_accept_q & ~bru_mispredict_q & ~cmt_flush_q & ~in_flush;
  assign squash     = flush | mispredict;

  // step the sequence
  always_comb begin
    state_next   = state;
    counter_next = counter;
    init_next    = init;
    if (flush) begin
      state_next   = FLUSH_WAIT;
      counter_next = FLUSH_WAIT_CYCLES;
    end else if (mispredict) begin
      state_next   = RESTORE;
      counter_next = RESTORE_WAIT;
    end else begin
      case (state)
        RESTORE: begin
          counter_next = counter - 3'd1;
          if (counter == 3'd1) begin
            state_next = IDLE;
          end
        end
        FLUSH_WAIT: begin
          counter_next = counter - 3'd1;
          if (counter == 3'd1) begin
            state_next   = KEEP;
            counter_next = '0;
          end
        end
        KEEP: begin
          counter_next = counter + 3'd1;
          if (counter == KEEP_BEATS - 3'd1) begin
            state_next   = init ? SETTLE : IDLE;
            counter_next = SETTLE_CYCLES;
          end
        end
        SETTLE: begin
          counter_next = counter - 3'd1;
          if (counter == 3'd1) begin
            state_next = IDLE;
            init_next  = 1'b0;
          end
        end
        default: begin
          counter_next = '0;
        end
      endcase
    end
  end

  // Reset starts the flush sequence at its flush beat, so the slices see a
  // flush and then the committed map as keep beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= FLUSH_WAIT;
      counter <= 3'd1;
      init    <= 1'b1;
      held    <= 1'b1;
    end else begin
      state   <= state_next;
      counter <= counter_next;
      init    <= init_next;
      held    <= launch_flush | (held & launch_keep);
    end
  end

  // The slices hold their offers from a flush beat until a beat that is
  // neither flush nor keep. A flush that restarts the sequence while they
  // hold therefore sends flush beats until the keep beats start again, or
  // the slices would offer registers of the committed map.
  always_comb begin
    if (held) begin
      launch_flush = flush | (state == FLUSH_WAIT);
    end else begin
      launch_flush = (state == FLUSH_WAIT) & (counter == 3'd1) & ~flush;
    end
  end

  assign busy           = squash | (state != IDLE);

  // Hold decode until the last busy cycle, so that the group taken then goes
  // straight into R1. An event at the pins holds it from the next cycle on.

  always_comb begin
    case (state_next)
      IDLE:    ends_next = 1'b1;
      RESTORE: ends_next = counter_next == 3'd1;
      KEEP:    ends_next = (counter_next == KEEP_BEATS - 3'd1) & ~init_next;
      SETTLE:  ends_next = counter_next == 3'd1;
      default: ends_next = 1'b0;
    endcase
  end

  assign decode_hold = (((bru_valid & bru_mispredict) | cmt_flush) & accepting) | ~ends_next;
  assign launch_restore = mispredict;
  assign launch_keep    = (state == KEEP) & ~flush;
  assign keep_beat      = counter;
  assign map_load       = (state == KEEP) & (counter == 3'd0);

  assign count_mispredict = bru_valid_q & bru_mispredict_q;
  assign count_flush      = cmt_flush_q;

endmodule
