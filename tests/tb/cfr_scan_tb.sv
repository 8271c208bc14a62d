`timescale 1ns/1ps

module cfr_scan_tb #(
  parameter int CYCLES = 1024
);

  localparam real PERIOD_NS = 40.0;

  logic clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] pattern [CYCLES];
  string path;

  // both clocks run in phase at the shift period, with the reset pins released
  cfr dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_cfg       (clk),
    .rst_cfg_n     (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .m_axis_tvalid (),
    .m_axis_tdata  (),
    .win_strobe    (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_err       (),
    .cfg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan_out is sampled before scan_in changes, both at the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", path)) begin
      $display("cfr_scan_tb: no +pattern=FILE");
      $display("BENCH FAIL");
      $finish;
    end
    pattern[CYCLES - 1] = 'x;
    $readmemh(path, pattern);
    if ($isunknown(pattern[CYCLES - 1])) begin
      $display("cfr_scan_tb: %s has fewer than %0d lines", path, CYCLES);
      $display("BENCH FAIL");
      $finish;
    end

    clk = 1'b0;
    scan_in = 16'd0;
    for (int n = 0; n < CYCLES; n++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      $display("shift %0d %b", n, scan_out);
      scan_in = pattern[n];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
    end
    $display("shift end");
    $finish;
  end

endmodule
