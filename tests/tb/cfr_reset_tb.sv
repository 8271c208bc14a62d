`timescale 1ns/1ps

module cfr_reset_tb;

  localparam real CORE_PERIOD_NS = 6.510;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 160.0;
  localparam int CORE_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  logic released;
  int core_checks;
  int cfg_checks;
  int errors;

  cfr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .win_strobe    (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_reset_tb: %0.3f ns: %s", $realtime, text);
  endtask

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #7.123;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // outputs are sampled at the falling edge, clear of the registers that drive them
  always @(negedge clk_core) begin
    if (released) begin
      core_checks++;
      if ($isunknown(m_axis_tvalid))
        report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      else if (!m_axis_tvalid && $isunknown(m_axis_tdata))
        report($sformatf("m_axis_tdata is %b with m_axis_tvalid low", m_axis_tdata));
    end
  end

  always @(negedge clk_cfg) begin
    if (released) begin
      cfg_checks++;
      if ($isunknown(cfg_ack))
        report($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(cfg_err))
        report($sformatf("cfg_err is %b", cfg_err));
    end
  end

  // both resets at their minimum length, from a state that is unknown throughout
  initial begin
    released = 1'b0;
    core_checks = 0;
    cfg_checks = 0;
    errors = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1'b1;
    repeat (CORE_CYCLES) @(negedge clk_core);

    $display("cfr_reset_tb: %0d clk_core and %0d clk_cfg cycles checked after a %0.0f ns reset",
             core_checks, cfg_checks, RESET_NS);
    if (errors == 0 && core_checks > 0 && cfg_checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
