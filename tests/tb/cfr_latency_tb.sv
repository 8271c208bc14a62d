`timescale 1ns/1ps

module cfr_latency_tb #(
  parameter int CPGS_PER_STAGE = 5
);

  localparam int LATENCY = 296;
  localparam real CORE_PERIOD_NS = 6.510;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real TIMEOUT_NS = 2.0e6;
  localparam int SAMPLES = 600;
  localparam int PEAK_AT = 400;
  localparam int REPORT_LIMIT = 10;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_S1_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_S2_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_S1_SCALE = 16'h0100;
  localparam logic [15:0] ADDR_S2_SCALE = 16'h0140;
  localparam logic [15:0] ADDR_KERNEL_BROADCAST = 16'h8E00;

  // a peak of 0.5 with a scale of 0.5 and a lone centre tap of 1.0 is halved by every active stage
  localparam logic [31:0] PEAK = 32'h0000_4000;
  localparam logic [11:0] SCALE = 12'h800;
  localparam logic [19:0] THRESHOLD = 20'd4096;

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic win_strobe;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  logic checking;
  int errors;

  cfr #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .win_strobe    (win_strobe),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  cfr_tb_host host (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .rst_core_n (rst_core_n),
    .enable     (checking),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata)
  );

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_latency_tb: %s", text);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic error;
    logic [31:0] data;
    host.access(1'b1, address, value, error, data);
    if (error !== 1'b0)
      report($sformatf("write of 0x%08h to 0x%04h gave cfg_err %b", value, address, error));
  endtask

  task automatic read(input logic [15:0] address, input logic [31:0] value);
    logic error;
    logic [31:0] data;
    host.access(1'b0, address, 32'd0, error, data);
    if (error !== 1'b0 || data !== value)
      report($sformatf("read of 0x%04h gave cfg_err %b data 0x%08h, expected 0x%08h", address, error, data, value));
  endtask

  task automatic strobe();
    @(negedge clk_core);
    win_strobe <= 1'b1;
    @(negedge clk_core);
    win_strobe <= 1'b0;
    repeat (16) @(negedge clk_core);
  endtask

  // pins change at the falling edge, and the port registers take them at the next rising one
  task automatic measure(input string name, input logic [1:0] control, input logic [15:0] residual);
    logic        sent_valid [SAMPLES + LATENCY + 1];
    logic [31:0] sent_data [SAMPLES + LATENCY + 1];
    int first_in;
    int first_out;
    int mismatches;
    logic [32:0] expected;
    logic [15:0] peak_out;

    write(ADDR_CTRL, {30'd0, control});
    strobe();

    first_in = -1;
    first_out = -1;
    mismatches = 0;
    peak_out = 'x;
    for (int n = 0; n < SAMPLES + LATENCY + 1; n++) begin
      if (n < SAMPLES && n >= 8) begin
        sent_valid[n] = (n == PEAK_AT) || ($urandom % 8 != 0);
        sent_data[n] = {6'd0, 10'($urandom), 6'd0, 10'($urandom)};
      end else begin
        sent_valid[n] = 1'b0;
        sent_data[n] = 'x;
      end
      if (n == PEAK_AT)
        sent_data[n] = PEAK;
      if (first_in < 0 && sent_valid[n])
        first_in = n;

      if (first_out < 0 && m_axis_tvalid === 1'b1)
        first_out = n - 1;
      if (n > LATENCY) begin
        expected = sent_valid[n - LATENCY - 1] ? {1'b1, sent_data[n - LATENCY - 1]} : 33'd0;
        if (n - LATENCY - 1 == PEAK_AT) begin
          expected[15:0] = residual;
          peak_out = m_axis_tdata[15:0];
        end
        if ({m_axis_tvalid, m_axis_tdata} !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            report($sformatf("%s: sample %0d: expected valid %0b data 0x%08h, got valid %b data 0x%08h",
                             name, n - LATENCY - 1, expected[32], expected[31:0], m_axis_tvalid, m_axis_tdata));
        end
      end else if (m_axis_tvalid !== 1'b0) begin
        mismatches++;
        report($sformatf("%s: valid output %0d cycles after the stream started", name, n));
      end

      s_axis_tvalid <= sent_valid[n];
      s_axis_tdata <= sent_valid[n] ? sent_data[n] : 32'd0;
      @(negedge clk_core);
    end
    if (mismatches > 0)
      report($sformatf("%s: %0d output cycles differ", name, mismatches));

    $display("latency cpgs %0d %s %0d cycles, peak %0d to %0d", CPGS_PER_STAGE, name,
             first_out < 0 ? -1 : first_out - first_in, PEAK[15:0], peak_out);
    if (first_out - first_in != LATENCY)
      report($sformatf("%s: latency %0d, expected %0d", name, first_out - first_in, LATENCY));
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

  initial begin
    #(TIMEOUT_NS);
    $display("cfr_latency_tb: no verdict after %0.0f ns", TIMEOUT_NS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    checking = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    win_strobe = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_core);
    checking = 1'b1;
    read(ADDR_ID, {16'hCF52, 8'h01, 8'(CPGS_PER_STAGE)});

    // tables and kernels, loaded in bypass
    for (int index = 0; index < 64; index++) begin
      write(ADDR_S1_SCALE + 16'(index), {20'd0, SCALE});
      write(ADDR_S2_SCALE + 16'(index), {20'd0, SCALE});
    end
    for (int stage = 0; stage < 2; stage++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int tap = 0; tap < 256; tap++)
          write(ADDR_KERNEL_BROADCAST | 16'(stage << 12) | 16'(kernel << 8) | 16'(tap),
                tap == 128 ? 32'd1024 : 32'd0);
    write(ADDR_S1_THRESHOLD, {12'd0, THRESHOLD});
    write(ADDR_S2_THRESHOLD, {12'd0, THRESHOLD});

    // one line per configuration
    measure("bypass", 2'b11, 16'h4000);
    measure("both_stages", 2'b10, 16'h1000);
    measure("stage_two_disabled", 2'b00, 16'h2000);

    errors += host.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
