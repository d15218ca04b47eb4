// Rename unit top level

module ren_top
  import ren_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                reg_clk,
  input  logic                                rst_core_n,
  input  logic                                rst_reg_n,

  // decode
  input  logic                                dec_valid,
  output logic                                dec_ready,
  input  logic [DEC_W-1:0]                    dec_group,

  // dispatch
  output logic                                dsp_valid,
  input  logic                                dsp_ready,
  output logic [DSP_W-1:0]                    dsp_group,

  // issue tags
  input  logic [ISS_W-1:0]                    iss_tag,

  // commit
  input  logic [CMT_W-1:0]                    cmt_prev,
  input  logic                                cmt_flush,

  // branch resolution
  input  logic                                bru_valid,
  input  logic                                bru_mispredict,
  input  logic [CKPT_W-1:0]                   bru_ckpt,

  // register port
  input  logic                                rp_req,
  output logic                                rp_ack,
  input  logic                                rp_write,
  input  logic [RP_ADDR_W-1:0]                rp_addr,
  input  logic [RP_DATA_W-1:0]                rp_wdata,
  output logic [RP_DATA_W-1:0]                rp_rdata,

  // scan
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out
);

endmodule
