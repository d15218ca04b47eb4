// Issue and commit tag station

module ren_tag_station
  import ren_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               accept,
  input  logic [ISS_W-1:0]   iss_in,
  input  logic [CMT_W-1:0]   cmt_in,
  output logic [ISS_W-1:0]   iss_out,
  output logic [CMT_W-1:0]   cmt_out
);

  localparam int LANES = ISSUE_LANES + COMMIT_LANES;

  // split lanes into valid bits and register numbers
  logic [LANES-1:0]        valid_in;
  logic [LANES*PREG_W-1:0] reg_in;
  logic [LANES-1:0]        valid_q;
  logic [LANES*PREG_W-1:0] reg_q;

  always_comb begin
    for (int l = 0; l < ISSUE_LANES; l++) begin
      valid_in[l]                   = iss_in[TAG_W*l] & accept;
      reg_in[PREG_W*l +: PREG_W]    = iss_in[TAG_W*l+1 +: PREG_W];
    end
    for (int l = 0; l < COMMIT_LANES; l++) begin
      valid_in[ISSUE_LANES+l]                = cmt_in[TAG_W*l] & accept;
      reg_in[PREG_W*(ISSUE_LANES+l) +: PREG_W] = cmt_in[TAG_W*l+1 +: PREG_W];
    end
  end

  // valid bits every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_in;
    end
  end

  // register numbers only when a lane is valid
  logic lane_clk;

  clock_gate u_reg_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    reg_q <= reg_in;
  end

  always_comb begin
    for (int l = 0; l < ISSUE_LANES; l++) begin
      iss_out[TAG_W*l +: TAG_W] = {reg_q[PREG_W*l +: PREG_W], valid_q[l]};
    end
    for (int l = 0; l < COMMIT_LANES; l++) begin
      cmt_out[TAG_W*l +: TAG_W] = {reg_q[PREG_W*(ISSUE_LANES+l) +: PREG_W], valid_q[ISSUE_LANES+l]};
    end
  end

endmodule
