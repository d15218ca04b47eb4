// Register port and crossing

module ren_regport
  import ren_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 rp_req,
  output logic                 rp_ack,
  input  logic                 rp_write,
  input  logic [RP_ADDR_W-1:0] rp_addr,
  input  logic [RP_DATA_W-1:0] rp_wdata,
  output logic [RP_DATA_W-1:0] rp_rdata,

  output logic                 rel_enable,
  output logic [6:0]           ckpt_limit,
  input  logic [6:0]           active_ckpts,
  input  logic                 recovery_busy,
  input  logic [8:0]           inc_releases,
  input  logic                 inc_parity,
  input  logic [2:0]           inc_renamed,
  input  logic                 inc_mispredict,
  input  logic                 inc_flush
);

  // register map
  localparam logic [RP_ADDR_W-1:0] ADDR_CONTROL    = 4'd0;
  localparam logic [RP_ADDR_W-1:0] ADDR_CKPT_LIMIT = 4'd1;
  localparam logic [RP_ADDR_W-1:0] ADDR_STATUS     = 4'd2;
  localparam logic [RP_ADDR_W-1:0] ADDR_RELEASES   = 4'd3;
  localparam logic [RP_ADDR_W-1:0] ADDR_PARITY     = 4'd4;
  localparam logic [RP_ADDR_W-1:0] ADDR_RENAMED    = 4'd5;
  localparam logic [RP_ADDR_W-1:0] ADDR_MISPREDICT = 4'd6;
  localparam logic [RP_ADDR_W-1:0] ADDR_FLUSHES    = 4'd7;

  localparam int COUNTERS = 5;
  localparam logic [6:0] LIMIT_RESET = 7'd64;

  // crossing signals
  logic reg_up;
  logic reg_request;
  logic reg_core_down_seen;
  logic core_up;
  logic core_ack;
  logic core_reg_down_seen;

  logic core_up_at_reg;
  logic ack_at_reg;
  logic reg_down_seen_at_reg;
  logic reg_up_at_core;
  logic request_at_core;
  logic core_down_seen_at_core;

  // synchronize core to reg
  sync_2ff u_sync_core_up (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_up),
    .q     (core_up_at_reg)
  );

  sync_2ff u_sync_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_at_reg)
  );

  sync_2ff u_sync_reg_down_seen (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_reg_down_seen),
    .q     (reg_down_seen_at_reg)
  );

  // synchronize reg to core
  sync_2ff u_sync_reg_up (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_up),
    .q     (reg_up_at_core)
  );

  sync_2ff u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_request),
    .q     (request_at_core)
  );

  sync_2ff u_sync_core_down_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_core_down_seen),
    .q     (core_down_seen_at_core)
  );

  // reg_clk side

  // Bit 0 of the state is the request that crosses and bit 1 is rp_ack, so
  // both leave straight from a flop.
  typedef enum logic [2:0] {
    REG_IDLE = 3'b000,
    REG_LOAD = 3'b100,
    REG_WAIT = 3'b001,
    REG_DONE = 3'b010
  } reg_state_t;

  reg_state_t reg_state;
  reg_state_t reg_state_next;

  logic                 reg_launch;
  logic                 reg_capture;
  logic                 reg_hold_write;
  logic [RP_ADDR_W-1:0] reg_hold_addr;
  logic [RP_DATA_W-1:0] reg_hold_wdata;
  logic [RP_DATA_W-1:0] reg_rdata;
  logic [RP_DATA_W-1:0] core_rdata_hold;
  logic                 reg_hold_gclk;
  logic                 reg_rdata_gclk;

  assign reg_launch  = (reg_state == REG_IDLE) && rp_req && reg_up && core_up_at_reg && !ack_at_reg;
  assign reg_capture = (reg_state == REG_WAIT) && core_up_at_reg && ack_at_reg;

  // next handshake state
  always_comb begin
    reg_state_next = reg_state;
    unique case (reg_state)
      REG_IDLE: if (reg_launch) reg_state_next = REG_LOAD;
      REG_LOAD: reg_state_next = core_up_at_reg ? REG_WAIT : REG_IDLE;
      REG_WAIT: begin
        if (!core_up_at_reg)  reg_state_next = REG_IDLE;
        else if (ack_at_reg)  reg_state_next = REG_DONE;
      end
      REG_DONE: if (!core_up_at_reg || !rp_req) reg_state_next = REG_IDLE;
      default:  reg_state_next = REG_IDLE;
    endcase
  end

  // A core reset drops the access in flight and rp_ack. The access is
  // issued again once the core side is back, if rp_req is still high.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) reg_state <= REG_IDLE;
    else            reg_state <= reg_state_next;
  end

  assign reg_request = reg_state[0];
  assign rp_ack      = reg_state[1];

  // bring the port up once the core side has seen it down
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_up             <= 1'b0;
      reg_core_down_seen <= 1'b1;
    end else begin
      reg_up             <= reg_up | reg_down_seen_at_reg;
      reg_core_down_seen <= !core_up_at_reg;
    end
  end

  // hold the request while it crosses
  clock_gate u_cg_reg_hold (
    .clk         (reg_clk),
    .enable      (reg_launch),
    .test_enable (scan_en),
    .gclk        (reg_hold_gclk)
  );

  // These flops have no reset, so a reg reset mid-access cannot move data
  // that the core side may be sampling.
  always_ff @(posedge reg_hold_gclk) begin
    reg_hold_write <= rp_write;
    reg_hold_addr  <= rp_addr;
    reg_hold_wdata <= rp_wdata;
  end

  // take the read data
  clock_gate u_cg_reg_rdata (
    .clk         (reg_clk),
    .enable      (reg_capture || !reg_rst_n),
    .test_enable (scan_en),
    .gclk        (reg_rdata_gclk)
  );

  always_ff @(posedge reg_rdata_gclk) begin
    if (!reg_rst_n) reg_rdata <= '0;
    else            reg_rdata <= core_rdata_hold;
  end

  assign rp_rdata = reg_rdata;

  // core_clk side

  typedef enum logic [1:0] {
    CORE_IDLE   = 2'd0,
    CORE_ACCESS = 2'd1,
    CORE_SETTLE = 2'd2,
    CORE_ACK    = 2'd3
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;

  logic                 core_accept;
  logic                 core_access;
  logic                 core_write;
  logic [RP_ADDR_W-1:0] core_addr;
  logic [RP_DATA_W-1:0] core_wdata;
  logic [RP_DATA_W-1:0] core_read_value;
  logic                 core_req_gclk;
  logic                 core_hold_gclk;

  logic                 control_enable;
  logic [6:0]           limit;
  logic                 limit_write_ok;

  logic [RP_DATA_W-1:0] counter      [COUNTERS];
  logic [RP_DATA_W-1:0] counter_inc  [COUNTERS];
  logic [COUNTERS-1:0]  counter_clear;
  logic [COUNTERS-1:0]  counter_gclk;

  // Requests are taken one cycle after core_up rises, to let a request
  // level dropped at the same reg edge as the down-seen flag catch up.
  assign core_accept = (core_state == CORE_IDLE) && core_up && reg_up_at_core && request_at_core;
  assign core_access = (core_state == CORE_ACCESS);

  // next access state
  always_comb begin
    core_state_next = core_state;
    unique case (core_state)
      CORE_IDLE:   if (core_accept) core_state_next = CORE_ACCESS;
      CORE_ACCESS: core_state_next = CORE_SETTLE;
      CORE_SETTLE: core_state_next = reg_up_at_core ? CORE_ACK : CORE_IDLE;
      CORE_ACK:    if (!request_at_core || !reg_up_at_core) core_state_next = CORE_IDLE;
      default:     core_state_next = CORE_IDLE;
    endcase
  end

  // The read data is loaded at the edge that ends CORE_ACCESS and the
  // acknowledge rises one core cycle later, so the data is settled before its
  // qualifier moves. The reg side loads reg_rdata only on reg_capture, at
  // least two reg_clk edges after the first synchronizer stage can see the
  // acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack   <= 1'b0;
    end else begin
      core_state <= core_state_next;
      core_ack   <= (core_state_next == CORE_ACK);
    end
  end

  // bring the core side up once the reg side has seen it down
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up            <= 1'b0;
      core_reg_down_seen <= 1'b1;
    end else begin
      core_up            <= core_up | core_down_seen_at_core;
      core_reg_down_seen <= !reg_up_at_core;
    end
  end

  // copy the held request
  clock_gate u_cg_core_req (
    .clk         (core_clk),
    .enable      (core_accept),
    .test_enable (scan_en),
    .gclk        (core_req_gclk)
  );

  always_ff @(posedge core_req_gclk) begin
    core_write <= reg_hold_write;
    core_addr  <= reg_hold_addr;
    core_wdata <= reg_hold_wdata;
  end

  // select the read value
  always_comb begin
    core_read_value = '0;
    unique case (core_addr)
      ADDR_CONTROL:    core_read_value[0]   = control_enable;
      ADDR_CKPT_LIMIT: core_read_value[6:0] = limit;
      ADDR_STATUS: begin
        core_read_value[6:0] = active_ckpts;
        core_read_value[8]   = recovery_busy;
      end
      ADDR_RELEASES:   core_read_value = counter[0];
      ADDR_PARITY:     core_read_value = counter[1];
      ADDR_RENAMED:    core_read_value = counter[2];
      ADDR_MISPREDICT: core_read_value = counter[3];
      ADDR_FLUSHES:    core_read_value = counter[4];
      default:         core_read_value = '0;
    endcase
  end

  // hold the read data while it crosses
  clock_gate u_cg_core_hold (
    .clk         (core_clk),
    .enable      (core_access),
    .test_enable (scan_en),
    .gclk        (core_hold_gclk)
  );

  // No reset here either: the reg side may sample this register while the
  // core domain enters reset.
  always_ff @(posedge core_hold_gclk) begin
    core_rdata_hold <= core_read_value;
  end

  // update control registers
  assign limit_write_ok = (core_wdata != '0) && (core_wdata <= RP_DATA_W'(LIMIT_RESET));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      control_enable <= 1'b1;
      limit          <= LIMIT_RESET;
    end else if (core_access && core_write) begin
      if (core_addr == ADDR_CONTROL)                     control_enable <= core_wdata[0];
      if (core_addr == ADDR_CKPT_LIMIT && limit_write_ok) limit          <= core_wdata[6:0];
    end
  end

  assign rel_enable = control_enable;
  assign ckpt_limit = limit;

  // count events
  assign counter_inc[0] = RP_DATA_W'(inc_releases);
  assign counter_inc[1] = RP_DATA_W'(inc_parity);
  assign counter_inc[2] = RP_DATA_W'(inc_renamed);
  assign counter_inc[3] = RP_DATA_W'(inc_mispredict);
  assign counter_inc[4] = RP_DATA_W'(inc_flush);

  // A write clears the counter, and that cycle's events are not counted.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = core_access && core_write && (core_addr == ADDR_RELEASES + RP_ADDR_W'(i));

    clock_gate u_cg_counter (
      .clk         (core_clk),
      .enable      (!core_rst_n || counter_clear[i] || (counter_inc[i] != '0)),
      .test_enable (scan_en),
      .gclk        (counter_gclk[i])
    );

    logic [RP_DATA_W-1:0] count;

    always_ff @(posedge counter_gclk[i]) begin
      if (!core_rst_n || counter_clear[i]) count <= '0;
      else                                  count <= count + counter_inc[i];
    end

    assign counter[i] = count;
  end

endmodule
