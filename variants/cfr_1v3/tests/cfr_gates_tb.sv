`timescale 1ns/1ps

module cfr_gates_tb;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_RESET_NS = 200.0;
  localparam real CORE_RESET_NS = 300.0;
  localparam real HELD_REQUEST_NS = 100.0;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam int ACK_LIMIT = 16;
  localparam int REPORT_LIMIT = 20;
  localparam int SCALE_ENTRIES = 128;
  localparam int LATENCY = 296;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_S1_GUARD = 16'h0006;
  localparam logic [15:0] ADDR_S2_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_S2_SHIFT = 16'h0009;
  localparam logic [15:0] ADDR_BUDGET_G = 16'h0010;
  localparam logic [15:0] ADDR_BUDGET_L = 16'h0011;
  localparam logic [15:0] ADDR_ENERGY_G = 16'h0012;
  localparam logic [15:0] ADDR_ENERGY_L = 16'h0013;
  localparam logic [15:0] ADDR_SPLIT = 16'h0014;
  localparam logic [15:0] ADDR_MISSED_S1 = 16'h0015;
  localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
  localparam logic [15:0] ADDR_SCALE = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'hCF52_0205;
  localparam logic [31:0] SPLIT_RESET = 32'h0000_0800;

  // STATUS bits
  localparam logic [31:0] BYPASS = 32'h1;
  localparam logic [31:0] STAGE2_EN = 32'h2;
  localparam logic [31:0] PENDING = 32'h4;
  localparam logic [31:0] BUDGET_PENDING = 32'h8;

  // shadow registers in address order
  localparam int SHADOWS = 9;
  localparam logic [15:0] SHADOW_ADDRESS [SHADOWS] = '{16'h0001, 16'h0004, 16'h0005, 16'h0006, 16'h0008,
                                                        16'h0009, 16'h000A, 16'h0010, 16'h0011};
  localparam logic [31:0] SHADOW_MASK [SHADOWS] = '{32'h3, 32'hF_FFFF, 32'hF, 32'hFF, 32'hF_FFFF,
                                                    32'hF, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] SHADOW_RESET [SHADOWS] = '{32'h3, 32'hF_FFFF, 32'h0, 32'h0, 32'hF_FFFF,
                                                     32'h0, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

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
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic checking;

  cfr dut (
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  real period_ns;
  real cfg_phase_ns;
  int errors;
  int core_cycles;
  int longest_wait;
  int stream_valid;
  int test_start;
  realtime test_start_time;

  bit spacing_watch;
  bit request_seen;
  int request_low;
  int gaps;
  int widest_gap;

  logic [11:0] scale_values [SCALE_ENTRIES];

  always @(posedge clk_core)
    core_cycles++;

  // zero in gives zero out in every mode
  always @(negedge clk_core) begin
    if (checking) begin
      if (m_axis_tvalid === 1'b1)
        stream_valid++;
      if (m_axis_tvalid === 1'bx || m_axis_tdata !== '0)
        fail($sformatf("output valid %b data 0x%08h, expected zero data", m_axis_tvalid, m_axis_tdata));
    end
  end

  // clk_cfg cycles with cfg_req low between two requests
  always @(posedge clk_cfg) begin
    if (spacing_watch) begin
      if (cfg_req === 1'b1) begin
        if (request_low > 0) begin
          gaps++;
          if (request_low > widest_gap)
            widest_gap = request_low;
        end
        request_low = 0;
        request_seen = 1;
      end else if (request_seen) begin
        request_low++;
      end
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_gates_tb: %0.3f ns: %s", $realtime, text);
  endtask

  // the simulator completes the time step after $finish, so the caller is held here
  task automatic stop(string text);
    $display("cfr_gates_tb: %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
    wait (1'b0);
  endtask

  function automatic string kind(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic begin_test(string text);
    $display("%s", text);
    test_start = core_cycles;
    test_start_time = $realtime;
  endtask

  task automatic end_test(string name);
    $display("%s: %0d clk_core cycles, %0.2f us", name, core_cycles - test_start,
             ($realtime - test_start_time) / 1000.0);
  endtask

  // a stalled handshake ends the run, because every later access would wait behind it
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] read_data);
    int acknowledged;
    int waited;
    acknowledged = host.acknowledged;
    host.access(write, address, data, error, read_data);
    if (host.acknowledged == acknowledged)
      stop($sformatf("control port stalled at the %s of 0x%04h", kind(write), address));
    waited = int'((host.ack_time - host.raise_time) / CFG_PERIOD_NS);
    if (waited > longest_wait)
      longest_wait = waited;
    if (waited > ACK_LIMIT)
      fail($sformatf("%s of 0x%04h took %0d clk_cfg cycles from cfg_req to cfg_ack, more than %0d",
                     kind(write), address, waited, ACK_LIMIT));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    access(1'b0, address, $urandom, error, data);
    if (error !== 1'b0 || data !== value)
      fail($sformatf("%s: read of 0x%04h gave cfg_err %b data 0x%08h, expected 0x%08h",
                     what, address, error, data, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    access(1'b1, address, value, error, data);
    if (error !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to 0x%04h gave cfg_err %b", what, value, address, error));
  endtask

  task automatic expect_refused(input logic write, input logic [15:0] address, input string what);
    logic error;
    logic [31:0] data;
    access(write, address, $urandom, error, data);
    if (error !== 1'b1 || data !== '0)
      fail($sformatf("%s: %s of 0x%04h gave cfg_err %b data 0x%08h, expected a refusal",
                     what, kind(write), address, error, data));
  endtask

  // lets the handshake return to idle, so that no access is in flight
  task automatic settle();
    repeat (8) @(posedge clk_cfg);
  endtask

  // settings are in force in both stages from the third cycle after the strobe register
  task automatic window_strobe();
    @(negedge clk_core);
    win_strobe = 1'b1;
    @(negedge clk_core);
    win_strobe = 1'b0;
    repeat (8) @(negedge clk_core);
  endtask

  function automatic logic [31:0] ratio(logic [31:0] budget_g, logic [31:0] budget_l);
    longint sum;
    sum = longint'(budget_g) + longint'(budget_l);
    return 32'((longint'(budget_g) * 8192 + sum) / (2 * sum));
  endfunction

  task automatic check_reset_values(string what);
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, what);
    for (int i = 0; i < SHADOWS; i++)
      expect_read(SHADOW_ADDRESS[i], SHADOW_RESET[i], what);
    expect_read(ADDR_ENERGY_G, 32'h0, what);
    expect_read(ADDR_ENERGY_L, 32'h0, what);
    expect_read(ADDR_SPLIT, SPLIT_RESET, what);
  endtask

  task automatic test_reset_values();
    begin_test("a: ID, CTRL, STATUS, thresholds, shifts, guards, budgets, energies and SPLIT at their reset values");
    check_reset_values("reset value");
    end_test("a");
  endtask

  task automatic test_back_to_back();
    logic [31:0] values [SHADOWS];

    begin_test("b: writes then reads of every shadow register back to back, cfg_req low for one clk_cfg cycle between accesses");
    for (int i = 0; i < SHADOWS; i++)
      do
        values[i] = $urandom;
      while ((values[i] & SHADOW_MASK[i]) == SHADOW_RESET[i] || (values[i] & SHADOW_MASK[i]) == 0);

    longest_wait = 0;
    request_seen = 0;
    request_low = 0;
    gaps = 0;
    widest_gap = 0;
    spacing_watch = 1;

    // bits outside the fields are set too, and must read back as zero
    for (int i = 0; i < SHADOWS; i++)
      expect_write(SHADOW_ADDRESS[i], values[i], "back-to-back write");
    for (int i = 0; i < SHADOWS; i++)
      expect_read(SHADOW_ADDRESS[i], values[i] & SHADOW_MASK[i], "back-to-back read-back");
    for (int i = 0; i < SHADOWS; i++)
      expect_write(SHADOW_ADDRESS[i], SHADOW_RESET[i], "back-to-back restore");
    for (int i = 0; i < SHADOWS; i++)
      expect_read(SHADOW_ADDRESS[i], SHADOW_RESET[i], "back-to-back read-back of the restored values");

    @(posedge clk_cfg);
    spacing_watch = 0;
    if (gaps != 4 * SHADOWS - 1 || widest_gap != 1)
      fail($sformatf("back-to-back accesses: %0d gaps between requests, widest %0d clk_cfg cycles, expected %0d of 1",
                     gaps, widest_gap, 4 * SHADOWS - 1));
    $display("b: %0d accesses, at most %0d clk_cfg cycles from cfg_req to cfg_ack", 4 * SHADOWS, longest_wait);
    end_test("b");
  endtask

  task automatic test_pending();
    logic [31:0] budget_g;

    begin_test("c: PENDING and BUDGET_PENDING set by a write, cleared by a window strobe, settings in force after it");

    // the restores of test b are pending
    settle();
    window_strobe();
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "status after the first strobe");

    expect_write(ADDR_CTRL, 32'h0, "leave bypass, stage two off");
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING, "status with CTRL written");
    expect_read(ADDR_CTRL, 32'h0, "CTRL shadow");
    settle();
    window_strobe();
    expect_read(ADDR_STATUS, 32'h0, "status with CTRL committed");
    expect_refused(1'b0, ADDR_SCALE, "scale read outside bypass");
    expect_refused(1'b1, ADDR_SCALE + 16'h41, "scale write outside bypass");

    expect_write(ADDR_CTRL, 32'h3, "back to bypass");
    expect_read(ADDR_STATUS, PENDING, "status with CTRL written");
    settle();
    window_strobe();
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "status back in bypass");

    do
      budget_g = $urandom;
    while (budget_g == 0 || budget_g == '1);
    expect_write(ADDR_BUDGET_G, budget_g, "budget write");
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING | BUDGET_PENDING, "status with BUDGET_G written");

    // the shadow divider needs 17 cycles, so the budgets then wait for the strobe alone
    repeat (64) @(negedge clk_core);
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING | BUDGET_PENDING, "status with the ratio ready");
    settle();
    window_strobe();
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "status with the budgets committed");
    expect_read(ADDR_BUDGET_G, budget_g, "BUDGET_G shadow");
    expect_read(ADDR_SPLIT, ratio(budget_g, '1), "SPLIT of the committed budgets");
    $display("c: BUDGET_G 0x%08h committed, SPLIT 0x%03h", budget_g, ratio(budget_g, '1));
    end_test("c");
  endtask

  task automatic test_scale_tables();
    bit used [4096];

    begin_test("d: all 64 entries of both scale tables written with distinct values in bypass and read back");
    for (int i = 0; i < 4096; i++)
      used[i] = 0;
    for (int i = 0; i < SCALE_ENTRIES; i++) begin
      do
        scale_values[i] = 12'($urandom);
      while (scale_values[i] == 0 || used[scale_values[i]]);
      used[scale_values[i]] = 1;
    end

    for (int i = 0; i < SCALE_ENTRIES; i++)
      expect_write(ADDR_SCALE + 16'(i), {20'($urandom), scale_values[i]}, "scale write");
    for (int i = 0; i < SCALE_ENTRIES; i++)
      expect_read(ADDR_SCALE + 16'(i), {20'h0, scale_values[i]}, "scale read-back");
    end_test("d");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] threshold;
    logic [31:0] previous;
    logic error;
    logic [31:0] data;
    int crossed;
    int acknowledged;

    begin_test("e: cfg reset of 200 ns during a write, the write and a new access complete with correct data");
    crossed = host.acks_across_cfg_reset;
    previous = 32'hF_FFFF;

    // the reset lands 1 to 5 clk_cfg cycles after cfg_req rises
    for (int offset = 1; offset <= 5; offset++) begin
      do
        threshold = $urandom & 32'hF_FFFF;
      while (threshold == previous);
      previous = threshold;

      acknowledged = host.acknowledged;
      @(posedge clk_cfg);
      fork
        host.access(1'b1, ADDR_S2_THRESHOLD, threshold, error, data);
        begin
          #(CFG_PERIOD_NS / 2.0 + offset * CFG_PERIOD_NS + 3.001);
          rst_cfg_n = 1'b0;
          #(CFG_RESET_NS);
          rst_cfg_n = 1'b1;
        end
      join
      if (host.acknowledged == acknowledged)
        stop($sformatf("control port stalled after a cfg reset at offset %0d", offset));
      if (error !== 1'b0)
        fail($sformatf("write across a cfg reset at offset %0d gave cfg_err %b", offset, error));

      expect_read(ADDR_S2_THRESHOLD, threshold, $sformatf("first access after a cfg reset at offset %0d", offset));
      expect_read(ADDR_ID, ID_VALUE, "ID after a cfg reset");
    end

    // the core keeps its state through a cfg reset
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING, "status after the cfg resets");
    expect_read(ADDR_SCALE + 16'd5, {20'h0, scale_values[5]}, "scale entry after the cfg resets");
    $display("e: %0d of 5 writes were answered only after their cfg reset", host.acks_across_cfg_reset - crossed);
    end_test("e");
  endtask

  // a core reset with a request raised inside it, held by the host until cfg_ack
  task automatic core_reset_with_request(input logic write, input logic [15:0] address, input logic [31:0] value,
                                         output logic error, output logic [31:0] data);
    realtime released;
    int acknowledged;

    acknowledged = host.acknowledged;
    @(posedge clk_cfg);
    #(3.001);
    fork
      begin
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        released = $realtime;
      end
      begin
        #(HELD_REQUEST_NS);
        host.access(write, address, value, error, data);
      end
    join
    if (host.acknowledged == acknowledged)
      stop($sformatf("control port stalled after a core reset, at the %s of 0x%04h", kind(write), address));
    if (host.raise_time >= released)
      fail("the request was raised only after the core reset");
    if (host.ack_time <= released)
      fail($sformatf("%s of 0x%04h raised in a core reset acknowledged at %0.3f ns, before the release at %0.3f ns",
                     kind(write), address, host.ack_time, released));
  endtask

  task automatic test_core_reset();
    logic [31:0] budget_l;
    logic error;
    logic [31:0] data;

    begin_test("f: core reset of 300 ns with a request held in it, performed after the release, registers at reset values");
    do
      budget_l = $urandom;
    while (budget_l == 0 || budget_l == '1);
    expect_write(ADDR_CTRL, 32'h1, "stage two off");
    expect_write(ADDR_S1_GUARD, 32'h33, "guard before the core reset");
    expect_write(ADDR_S2_SHIFT, 32'h9, "shift before the core reset");
    expect_write(ADDR_BUDGET_L, budget_l, "budget before the core reset");
    repeat (32) @(negedge clk_core);
    settle();
    window_strobe();
    expect_read(ADDR_STATUS, BYPASS, "status before the core reset");
    expect_read(ADDR_SCALE + 16'd70, {20'h0, scale_values[70]}, "scale entry before the core reset");

    core_reset_with_request(1'b0, ADDR_CTRL, '0, error, data);
    if (error !== 1'b0 || data !== SHADOW_RESET[0])
      fail($sformatf("CTRL read held through a core reset gave cfg_err %b data 0x%08h, expected 0x%08h",
                     error, data, SHADOW_RESET[0]));
    check_reset_values("after a core reset");
    for (int i = 0; i < SCALE_ENTRIES; i++)
      expect_read(ADDR_SCALE + 16'(i), 32'h0, "scale entry after a core reset");

    core_reset_with_request(1'b1, ADDR_S1_GUARD, 32'h5A, error, data);
    if (error !== 1'b0)
      fail($sformatf("S1_GUARD write held through a core reset gave cfg_err %b", error));
    expect_read(ADDR_S1_GUARD, 32'h5A, "S1_GUARD written after a core reset");
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING, "status with the write after a core reset");
    expect_read(ADDR_CTRL, SHADOW_RESET[0], "CTRL after the second core reset");
    end_test("f");
  endtask

  task automatic test_missed();
    begin_test("g: MISSED_S1 and MISSED_S2 zero after a core reset and after a strobe with no traffic, writes refused");
    expect_read(ADDR_MISSED_S1, 32'h0, "MISSED_S1 after a core reset");
    expect_read(ADDR_MISSED_S2, 32'h0, "MISSED_S2 after a core reset");
    expect_refused(1'b1, ADDR_MISSED_S1, "MISSED_S1 write");
    expect_refused(1'b1, ADDR_MISSED_S2, "MISSED_S2 write");
    settle();
    window_strobe();
    expect_read(ADDR_MISSED_S1, 32'h0, "MISSED_S1 after a strobe");
    expect_read(ADDR_MISSED_S2, 32'h0, "MISSED_S2 after a strobe");
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "status after the strobe");
    end_test("g");
  endtask

  initial begin
    period_ns = 6.51;
    void'($value$plusargs("period_ns=%f", period_ns));

    // a phase of 1.003 ns plus whole 10 ps keeps every clk_cfg edge at least 2 ps off the clk_core edges at 6.51 ns
    cfg_phase_ns = 1.003 + 0.01 * real'($urandom % 1800);

    errors = 0;
    core_cycles = 0;
    longest_wait = 0;
    stream_valid = 0;
    spacing_watch = 0;
    request_seen = 0;
    request_low = 0;
    gaps = 0;
    widest_gap = 0;
    checking = 1'b0;

    clk_core = 1'b0;
    clk_cfg = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    win_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_phase_ns);
        forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #(WATCHDOG_NS);
        stop("watchdog expired");
      end
    join_none

    $display("cfr_gates_tb: clk_core %0.3f ns, clk_cfg %0.1f ns from %0.3f ns", period_ns, CFG_PERIOD_NS, cfg_phase_ns);
    #(CFG_RESET_NS);
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;

    test_reset_values();
    test_back_to_back();
    test_pending();
    test_scale_tables();
    test_cfg_reset();
    test_core_reset();
    test_missed();

    // the output is valid again once the last core reset has left the pipeline
    repeat (LATENCY + 8) @(negedge clk_core);
    if (stream_valid == 0 || m_axis_tvalid !== 1'b1)
      fail($sformatf("%0d valid output samples, output valid %b at the end", stream_valid, m_axis_tvalid));

    $display("cfr_gates_tb: %0d clk_core cycles, %0d accesses acknowledged, %0d zero output samples, %0d bench errors, %0d host errors",
             core_cycles, host.acknowledged, stream_valid, errors, host.errors);
    if (errors == 0 && host.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d bench errors, %0d host errors", errors, host.errors);
    end
    $finish;
  end

endmodule
