`timescale 1ns/1ps

// Release 1.4: a write to a read-only register is acknowledged without cfg_err and has no
// effect, the refusals stay as they were, and ID reads 0xCF52_0305. At the ports of cfr.
module cfr_readonly_tb;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam int ACK_LIMIT = 16;
  localparam int REPORT_LIMIT = 40;

  // each window carries the same burst of isolated peaks at the same distance from its strobe,
  // so every window closes with the same energies and counts
  localparam int BURST_START = 600;
  localparam int PEAKS = 12;
  localparam int PEAK_SPACING = 6;
  localparam logic [31:0] PEAK_SAMPLE = {16'sd20000, 16'sd20000};
  // the burst, stage two's copy of it and every pulse are over by then
  localparam int WINDOW_SETTLED = 1100;
  localparam int SWEEP_DISTANCES = 10;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_S1_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_S1_SHIFT = 16'h0005;
  localparam logic [15:0] ADDR_S1_GUARD = 16'h0006;
  localparam logic [15:0] ADDR_S2_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_S2_SHIFT = 16'h0009;
  localparam logic [15:0] ADDR_S2_GUARD = 16'h000A;
  localparam logic [15:0] ADDR_BUDGET_G = 16'h0010;
  localparam logic [15:0] ADDR_BUDGET_L = 16'h0011;
  localparam logic [15:0] ADDR_ENERGY_G = 16'h0012;
  localparam logic [15:0] ADDR_ENERGY_L = 16'h0013;
  localparam logic [15:0] ADDR_SPLIT = 16'h0014;
  localparam logic [15:0] ADDR_MISSED_S1 = 16'h0015;
  localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
  localparam logic [15:0] ADDR_S1_SCALE = 16'h0100;
  localparam logic [15:0] ADDR_S2_SCALE = 16'h0140;

  localparam logic [31:0] ID_VALUE = 32'hCF52_0305;

  // STATUS bits
  localparam logic [31:0] BYPASS = 32'h01;
  localparam logic [31:0] STAGE2_EN = 32'h02;
  localparam logic [31:0] PENDING = 32'h04;
  localparam logic [31:0] BUDGET_PENDING = 32'h08;
  localparam logic [31:0] G_EXHAUSTED = 32'h10;
  localparam logic [31:0] L_EXHAUSTED = 32'h20;

  // every register, in address order, with its reset value
  localparam int REGISTERS = 16;
  localparam logic [15:0] REGISTER_ADDRESS [REGISTERS] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0004, 16'h0005, 16'h0006, 16'h0008, 16'h0009,
    16'h000A, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0016};
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
    32'hCF52_0305, 32'h3, 32'h3, 32'hF_FFFF, 32'h0, 32'h0, 32'hF_FFFF, 32'h0,
    32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h800, 32'h0, 32'h0};
  localparam int STATUS_INDEX = 2;

  localparam int READ_ONLY = 7;
  localparam logic [15:0] READ_ONLY_ADDRESS [READ_ONLY] = '{
    ADDR_ID, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT, ADDR_MISSED_S1, ADDR_MISSED_S2};
  // their places among REGISTER_ADDRESS
  localparam int READ_ONLY_INDEX [READ_ONLY] = '{0, 2, 11, 12, 13, 14, 15};

  localparam int UNMAPPED = 11;
  localparam logic [15:0] UNMAPPED_ADDRESS [UNMAPPED] = '{
    16'h0003, 16'h0007, 16'h000B, 16'h000F, 16'h0017, 16'h00FF, 16'h0180, 16'h7FFF,
    16'hA000, 16'hC000, 16'hFFFF};

  // settings of the traffic windows: stage two on, a threshold below the peaks, budgets that the
  // first pulses use up, so that later peaks of both stages are missed
  localparam logic [31:0] THRESHOLD = 32'h1_0000;
  localparam logic [31:0] S1_SHIFT = 32'hD;
  localparam logic [31:0] S1_GUARD = 32'h3;
  localparam logic [31:0] S2_SHIFT = 32'hC;
  localparam logic [31:0] S2_GUARD = 32'h2;
  localparam logic [31:0] BUDGET_G = 32'h1;
  localparam logic [31:0] BUDGET_L = 32'h2;
  localparam logic [31:0] SCALE = 32'h400;
  localparam logic [31:0] SPLIT_1_2 = 32'h555;

  typedef logic [31:0] values_t [REGISTERS];
  typedef enum int {CORE_RESET, CFG_RESET, BOTH_RESETS} reset_kind_t;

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
  int checks;
  int core_cycles;
  int test_start;
  int read_only_writes;
  bit traffic;
  values_t reference;

  always @(posedge clk_core)
    core_cycles++;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_readonly_tb: %0.3f ns: %s", $realtime, text);
  endtask

  // the simulator completes the time step after $finish, so the caller is held here
  task automatic stop(string text);
    $display("cfr_readonly_tb: %0.3f ns: %s", $realtime, text);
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

  function automatic string reset_name(reset_kind_t which);
    case (which)
      CORE_RESET: return "core reset";
      CFG_RESET: return "cfg reset";
      default: return "core and cfg reset";
    endcase
  endfunction

  task automatic begin_test(string text);
    $display("%s", text);
    test_start = core_cycles;
  endtask

  task automatic end_test(string name);
    $display("%s: %0d clk_core cycles", name, core_cycles - test_start);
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
    if (waited > ACK_LIMIT)
      fail($sformatf("%s of 0x%04h took %0d clk_cfg cycles from cfg_req to cfg_ack, more than %0d",
                     kind(write), address, waited, ACK_LIMIT));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    access(1'b0, address, $urandom, error, data);
    checks++;
    if (error !== 1'b0 || data !== value)
      fail($sformatf("%s: read of 0x%04h gave cfg_err %b data 0x%08h, expected 0x%08h",
                     what, address, error, data, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    access(1'b1, address, value, error, data);
    checks++;
    if (error !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to 0x%04h gave cfg_err %b", what, value, address, error));
  endtask

  task automatic expect_refused(input logic write, input logic [15:0] address, input logic [31:0] value,
                                input string what);
    logic error;
    logic [31:0] data;
    access(write, address, value, error, data);
    checks++;
    if (error !== 1'b1 || data !== '0)
      fail($sformatf("%s: %s of 0x%04h gave cfg_err %b data 0x%08h, expected a refusal",
                     what, kind(write), address, error, data));
  endtask

  // a write to a read-only register: acknowledged, no cfg_err
  task automatic read_only_write(input int index, input logic [31:0] value, input string what);
    expect_write(READ_ONLY_ADDRESS[index], value, what);
    read_only_writes++;
  endtask

  task automatic read_all(output values_t values);
    logic error;
    for (int i = 0; i < REGISTERS; i++) begin
      access(1'b0, REGISTER_ADDRESS[i], '0, error, values[i]);
      checks++;
      if (error !== 1'b0)
        fail($sformatf("read of 0x%04h gave cfg_err %b", REGISTER_ADDRESS[i], error));
    end
  endtask

  // every register, the snapshots among them, reads what it read before
  task automatic expect_all(input values_t expected, input string what);
    for (int i = 0; i < REGISTERS; i++)
      expect_read(REGISTER_ADDRESS[i], expected[i], what);
  endtask

  function automatic logic [15:0] kernel_address(int stage, int cpg, int kernel, int tap);
    return {1'b1, 2'b00, 1'(stage), 3'(cpg), 1'(kernel), 8'(tap)};
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // lets the handshake return to idle, so that no access is in flight
  task automatic settle();
    repeat (8) @(posedge clk_cfg);
  endtask

  task automatic burst();
    wait_core(BURST_START - 1);
    for (int i = 0; i < PEAKS; i++) begin
      s_axis_tdata = PEAK_SAMPLE;
      @(negedge clk_core);
      s_axis_tdata = '0;
      wait_core(PEAK_SPACING - 1);
    end
  endtask

  // one strobe cycle from the next falling edge, and the window's burst
  task automatic pulse_strobe();
    @(negedge clk_core);
    win_strobe = 1'b1;
    @(negedge clk_core);
    win_strobe = 1'b0;
    if (traffic)
      fork
        burst();
      join_none
  endtask

  task automatic closed_window();
    pulse_strobe();
    wait_core(WINDOW_SETTLED);
  endtask

  // a reset of 200 ns from a random phase, and an access raised in the first clk_cfg cycle after it
  task automatic pulse_reset(input reset_kind_t which);
    @(posedge clk_cfg);
    #(0.003 + 0.001 * real'($urandom % 19000));
    if (which != CFG_RESET)
      rst_core_n = 1'b0;
    if (which != CORE_RESET)
      rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_id_and_reset_values();
    values_t values;
    logic error;
    logic [31:0] data;
    begin_test("a: ID 0xCF52_0305, every register at its reset value");
    access(1'b0, ADDR_ID, '0, error, data);
    checks++;
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("ID read gave cfg_err %b data 0x%08h, expected 0x%08h", error, data, ID_VALUE));
    expect_all(REGISTER_RESET, "reset value");
    end_test("a");
  endtask

  task automatic test_reset_state();
    values_t expected;
    begin_test("b: writes to every read-only register at the reset values, each followed by STATUS; unmapped refused");
    for (int i = 0; i < READ_ONLY; i++) begin
      read_only_write(i, 32'hFFFF_FFFF, "read-only write after reset");
      expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "STATUS after a read-only write");
      read_only_write(i, 32'h0000_0000, "read-only write of zero after reset");
      expect_read(READ_ONLY_ADDRESS[i], REGISTER_RESET[READ_ONLY_INDEX[i]],
                  "read-only register after its write");
    end
    expect_all(REGISTER_RESET, "after the read-only writes in the reset state");

    for (int i = 0; i < UNMAPPED; i++) begin
      expect_refused(1'b1, UNMAPPED_ADDRESS[i], 32'h5A5A_5A5A, "unmapped write");
      expect_refused(1'b0, UNMAPPED_ADDRESS[i], '0, "unmapped read");
    end
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN, "STATUS after the unmapped writes");
    end_test("b");
  endtask

  // in bypass: zero kernels in stage one, so that its pulses are known, illegal CPGs and a
  // broadcast read refused, the scale table of stage one, and the settings of the windows
  task automatic test_load();
    begin_test("c: stage one's kernels and scale table loaded in bypass, illegal CPG and broadcast read refused, settings written");
    for (int kernel = 0; kernel < 2; kernel++)
      for (int tap = 0; tap < 256; tap++)
        expect_write(kernel_address(0, 7, kernel, tap), '0, "kernel load");
    for (int stage = 0; stage < 2; stage++)
      for (int cpg = 5; cpg < 7; cpg++) begin
        expect_refused(1'b1, kernel_address(stage, cpg, 0, 128), 32'h0012_3456, "kernel write to an illegal CPG");
        expect_refused(1'b0, kernel_address(stage, cpg, 1, 128), '0, "kernel read of an illegal CPG");
      end
    expect_refused(1'b0, kernel_address(0, 7, 0, 128), '0, "broadcast kernel read");
    expect_refused(1'b0, kernel_address(1, 7, 1, 3), '0, "broadcast kernel read");
    for (int cpg = 0; cpg < 5; cpg++)
      expect_read(kernel_address(0, cpg, 0, 128), '0, "kernel tap after the refused writes");

    for (int index = 0; index < 64; index++)
      expect_write(ADDR_S1_SCALE + 16'(index), SCALE, "scale load");
    expect_read(ADDR_S1_SCALE + 16'd15, SCALE, "scale entry");

    expect_write(ADDR_S1_THRESHOLD, THRESHOLD, "setting");
    expect_write(ADDR_S1_SHIFT, S1_SHIFT, "setting");
    expect_write(ADDR_S1_GUARD, S1_GUARD, "setting");
    expect_write(ADDR_S2_THRESHOLD, THRESHOLD, "setting");
    expect_write(ADDR_S2_SHIFT, S2_SHIFT, "setting");
    expect_write(ADDR_S2_GUARD, S2_GUARD, "setting");
    expect_write(ADDR_BUDGET_G, BUDGET_G, "setting");
    expect_write(ADDR_BUDGET_L, BUDGET_L, "setting");
    expect_write(ADDR_CTRL, STAGE2_EN, "leave bypass");
    expect_read(ADDR_STATUS, BYPASS | STAGE2_EN | PENDING | BUDGET_PENDING, "STATUS with the settings written");
    end_test("c");
  endtask

  // three windows with the same burst; the registers after the third are the reference
  task automatic test_windows();
    begin_test("d: windows with peaks, then the reference values of every register");
    traffic = 1;
    settle();
    wait_core(64);
    closed_window();
    closed_window();
    closed_window();
    read_all(reference);
    checks++;
    if (reference[11] == 0 || reference[12] == 0 || reference[14] == 0 || reference[15] == 0)
      fail($sformatf("a window with peaks closed with ENERGY_G %0d ENERGY_L %0d MISSED_S1 %0d MISSED_S2 %0d, expected none zero",
                     reference[11], reference[12], reference[14], reference[15]));
    checks++;
    if (reference[STATUS_INDEX] !== (STAGE2_EN | G_EXHAUSTED | L_EXHAUSTED) || reference[13] !== SPLIT_1_2)
      fail($sformatf("STATUS 0x%02h SPLIT 0x%03h in a window with peaks, expected 0x%02h and 0x%03h",
                     reference[STATUS_INDEX], reference[13], STAGE2_EN | G_EXHAUSTED | L_EXHAUSTED, SPLIT_1_2));
    expect_all(reference, "a second read of every register");
    $display("d: ENERGY_G %0d, ENERGY_L %0d, SPLIT 0x%03h, MISSED_S1 %0d, MISSED_S2 %0d",
             reference[11], reference[12], reference[13], reference[14], reference[15]);
    end_test("d");
  endtask

  // in mid-window, with PENDING clear and then set
  task automatic test_mid_window();
    values_t pending;
    begin_test("e: read-only writes in mid-window, with PENDING clear and set; scale and kernel accesses refused outside bypass");
    for (int i = 0; i < READ_ONLY; i++) begin
      read_only_write(i, 32'hFFFF_FFFF, "read-only write in mid-window");
      expect_read(ADDR_STATUS, reference[STATUS_INDEX], "STATUS after a read-only write");
      read_only_write(i, ~reference[READ_ONLY_INDEX[i]], "read-only write of the complement");
      expect_read(READ_ONLY_ADDRESS[i], reference[READ_ONLY_INDEX[i]], "read-only register after its write");
    end
    expect_all(reference, "after read-only writes in mid-window");

    // the refused writes would change the pulses of the next windows
    expect_refused(1'b1, ADDR_S1_SCALE + 16'd15, 32'hFFF, "scale write outside bypass");
    expect_refused(1'b0, ADDR_S1_SCALE + 16'd15, '0, "scale read outside bypass");
    expect_refused(1'b1, ADDR_S2_SCALE + 16'd15, 32'hFFF, "scale write outside bypass");
    expect_refused(1'b0, ADDR_S2_SCALE, '0, "scale read outside bypass");
    expect_refused(1'b1, kernel_address(0, 7, 0, 128), 32'h0080_0800, "kernel write outside bypass");
    expect_refused(1'b1, kernel_address(0, 2, 1, 128), 32'h0080_0800, "kernel write outside bypass");
    expect_refused(1'b0, kernel_address(0, 2, 1, 128), '0, "kernel read outside bypass");
    expect_refused(1'b0, kernel_address(1, 4, 0, 0), '0, "kernel read outside bypass");
    expect_refused(1'b1, 16'h0017, 32'hFFFF_FFFF, "unmapped write outside bypass");
    expect_all(reference, "after the refused accesses");

    // S1_GUARD written with its own value: PENDING, and a read-only write must not clear it
    expect_write(ADDR_S1_GUARD, S1_GUARD, "shadow write");
    pending = reference;
    pending[STATUS_INDEX] = reference[STATUS_INDEX] | PENDING;
    for (int i = 0; i < READ_ONLY; i++)
      read_only_write(i, 32'h5A5A_5A5A, "read-only write with PENDING set");
    expect_all(pending, "after read-only writes with PENDING set");

    // the next windows have the same settings, and the refused accesses changed nothing
    closed_window();
    expect_all(reference, "the window after the refused accesses");
    end_test("e");
  endtask

  // a read-only write raised 0 to SWEEP_DISTANCES - 1 clk_core cycles before the strobe, so that
  // one of them is performed in the strobe's own cycle; the strobe still closes the window
  task automatic test_strobe_sweep();
    int index;
    begin_test("f: read-only writes swept across the window strobe, one performed in the strobe's cycle");
    for (int distance = 0; distance < SWEEP_DISTANCES; distance++) begin
      index = distance % READ_ONLY;
      @(posedge clk_cfg);
      fork
        read_only_write(index, 32'hFFFF_FFFF, $sformatf("read-only write %0d cycles before a strobe", distance));
        begin
          @(posedge cfg_req);
          wait_core(distance);
          pulse_strobe();
        end
      join
      wait_core(WINDOW_SETTLED);
      expect_all(reference, $sformatf("the window after a read-only write %0d cycles before its strobe", distance));
    end
    end_test("f");
  endtask

  // a read-only write raised in the first clk_cfg cycle after a reset, acknowledged within 16
  // cycles of the release
  task automatic write_after_reset(input reset_kind_t which, input int index, input values_t expected);
    realtime released;
    int waited;
    pulse_reset(which);
    released = $realtime;
    @(posedge clk_cfg);
    read_only_write(index, 32'hFFFF_FFFF, $sformatf("read-only write in the first cycle after a %s", reset_name(which)));
    waited = int'((host.ack_time - released) / CFG_PERIOD_NS);
    checks++;
    if (host.raise_time - released > CFG_PERIOD_NS * 1.5)
      fail($sformatf("the write after a %s was raised %0.3f ns after the release", reset_name(which),
                     host.raise_time - released));
    if (waited > ACK_LIMIT)
      fail($sformatf("the write after a %s was acknowledged %0d clk_cfg cycles after the release",
                     reset_name(which), waited));
    expect_all(expected, $sformatf("after a read-only write in the first cycle after a %s", reset_name(which)));
  endtask

  task automatic test_resets();
    begin_test("g: a read-only write in the first clk_cfg cycle after a cfg reset, a core reset and both, for each register");
    // a cfg reset leaves the core as it was
    for (int i = 0; i < READ_ONLY; i++)
      write_after_reset(CFG_RESET, i, reference);
    // no burst is in flight, and the core resets start without traffic
    traffic = 0;
    for (int i = 0; i < READ_ONLY; i++)
      write_after_reset(CORE_RESET, i, REGISTER_RESET);
    for (int i = 0; i < READ_ONLY; i++)
      write_after_reset(BOTH_RESETS, i, REGISTER_RESET);

    // a core reset keeps the kernels, and the refused kernel writes left them as loaded
    expect_read(kernel_address(0, 0, 0, 128), '0, "kernel tap after the core resets");
    expect_read(kernel_address(0, 2, 1, 128), '0, "kernel tap after the core resets");
    expect_read(kernel_address(0, 4, 0, 128), '0, "kernel tap after the core resets");
    expect_read(ADDR_S1_SCALE + 16'd15, '0, "scale entry after the core resets");
    end_test("g");
  endtask

  initial begin
    period_ns = 6.51;
    void'($value$plusargs("period_ns=%f", period_ns));

    // a phase of 1.003 ns plus whole 10 ps keeps every clk_cfg edge at least 2 ps off the clk_core edges at 6.51 ns
    cfg_phase_ns = 1.003 + 0.01 * real'($urandom % 1800);

    errors = 0;
    checks = 0;
    core_cycles = 0;
    read_only_writes = 0;
    traffic = 0;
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

    $display("cfr_readonly_tb: clk_core %0.3f ns, clk_cfg %0.1f ns from %0.3f ns", period_ns, CFG_PERIOD_NS, cfg_phase_ns);
    #(RESET_NS);
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;

    test_id_and_reset_values();
    test_reset_state();
    test_load();
    test_windows();
    test_mid_window();
    test_strobe_sweep();
    test_resets();

    $display("cfr_readonly_tb: %0d clk_core cycles, %0d accesses acknowledged, %0d read-only writes, %0d checks, %0d bench errors, %0d host errors",
             core_cycles, host.acknowledged, read_only_writes, checks, errors, host.errors);
    if (errors == 0 && host.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d bench errors, %0d host errors", errors, host.errors);
    end
    $finish;
  end

endmodule
