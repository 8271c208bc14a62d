module cfr_c4 (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  input  logic        win_strobe,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // four CPGs a stage, ten SRAMs
  cfr #(
    .CPGS_PER_STAGE (4)
  ) u_cfr (.*);

endmodule
