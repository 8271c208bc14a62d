`timescale 1ns/1ps

module cfr_tb;

  localparam int LATENCY = 296;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_OPS = 1 << 14;
  localparam int FIRST_CYCLE = -64;
  localparam int RELEASE_CYCLE = -24;
  localparam int HOST_GRACE_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 160.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_S1_GUARD = 16'h0006;
  localparam logic [15:0] ADDR_SPLIT = 16'h0014;

  localparam int SHADOWS = 9;
  localparam logic [15:0] SHADOW_ADDRESS [SHADOWS] = '{16'h0001, 16'h0004, 16'h0005, 16'h0006, 16'h0008,
                                                        16'h0009, 16'h000A, 16'h0010, 16'h0011};
  localparam logic [31:0] SHADOW_MASK [SHADOWS] = '{32'h3, 32'hF_FFFF, 32'hF, 32'hFF, 32'hF_FFFF,
                                                    32'hF, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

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
  logic bypass_known;
  int cycle;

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

  cfr_tb_monitor monitor (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .enable        (checking),
    .bypass_known  (bypass_known),
    .cycle         (cycle),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata)
  );

  real period_ns;
  real cfg_phase_ns;
  int seed;
  string test_name;
  string case_dir;

  logic [31:0] meta [2];
  logic [35:0] stim [MAX_CYCLES];
  logic [35:0] expected [MAX_CYCLES];
  logic [127:0] host_ops [MAX_OPS];
  int stim_cycles;
  int host_count;

  int errors;
  int mismatches;
  int host_done;
  int unchecked_accepted;
  int unchecked_refused;
  bit traffic;
  bit strobe_request;
  logic [23:0] kernel_shadow [int];
  logic [15:0] scale_written [$];
  int cpgs;
  int sweep_steps;

  int first_input;
  int first_output;
  int last_output;
  int valid_outputs;
  bit reset_before_output;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_tb: cycle %0d: %s", cycle, text);
  endtask

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // the simulator completes the time step after $finish, so the caller is held here
  task automatic give_up(string text);
    $display("cfr_tb: %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic load_case();
    case_dir = {cfr_tb_cases::cases_folder(), test_name};
    if (!readable({case_dir, "/meta.hex"}) || !readable({case_dir, "/stim.hex"}) || !readable({case_dir, "/expect.hex"}))
      give_up($sformatf("%s lacks meta.hex, stim.hex or expect.hex", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta);
    stim_cycles = int'(meta[0]);
    host_count = int'(meta[1]);
    if (stim_cycles <= LATENCY || stim_cycles > MAX_CYCLES)
      give_up($sformatf("meta.hex gives %0d cycles, outside %0d to %0d", stim_cycles, LATENCY + 1, MAX_CYCLES));
    if (host_count < 0 || host_count > MAX_OPS)
      give_up($sformatf("meta.hex gives %0d host operations, more than %0d", host_count, MAX_OPS));

    // bits 35:34 are zero in every line, so a line left at all ones was not read
    stim[stim_cycles - 1] = '1;
    expected[stim_cycles - 1] = '1;
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, expected);
    if (stim[stim_cycles - 1][35:34] !== 2'b00 || expected[stim_cycles - 1][35:34] !== 2'b00)
      give_up($sformatf("stim.hex or expect.hex has fewer than %0d lines", stim_cycles));

    if (host_count > 0) begin
      if (!readable({case_dir, "/host.hex"}))
        give_up($sformatf("%s lacks host.hex", case_dir));
      host_ops[host_count - 1] = '1;
      $readmemh({case_dir, "/host.hex"}, host_ops);
      if (host_ops[host_count - 1][15:0] !== 16'h0000)
        give_up($sformatf("host.hex has fewer than %0d lines", host_count));
    end
  endtask

  // stream driver and vector checker
  always @(negedge clk_core) begin
    logic [35:0] word;
    logic [32:0] got;

    if (cycle >= 0 && cycle < stim_cycles) begin
      got = {m_axis_tvalid, m_axis_tdata};
      if (!expected[cycle][33] && got !== expected[cycle][32:0]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("cfr_tb: cycle %0d: expected valid %0b data 0x%08h, got valid %0b data 0x%08h",
                   cycle, expected[cycle][32], expected[cycle][31:0], m_axis_tvalid, m_axis_tdata);
      end

      if (first_input < 0 && stim[cycle][32])
        first_input = cycle;
      if (first_input >= 0 && first_output < 0 && !rst_core_n)
        reset_before_output = 1;
      if (m_axis_tvalid === 1'b1) begin
        if (first_output < 0)
          first_output = cycle;
        last_output = cycle;
        valid_outputs++;
      end
    end

    if (cycle + 1 >= 0 && cycle + 1 < stim_cycles) begin
      word = stim[cycle + 1];
    end else if (traffic) begin
      word = '0;
      word[32] = ($urandom % 8) != 0;
      word[31:0] = $urandom;
    end else begin
      word = '0;
    end
    if (traffic && strobe_request) begin
      word[33] = 1'b1;
      strobe_request = 0;
    end
    win_strobe <= word[33];
    s_axis_tvalid <= word[32];
    s_axis_tdata <= word[31:0];
  end

  task automatic pulse_reset(input bit core, input bit cfg, input real core_ns, input real cfg_ns);
    fork
      if (core) begin
        rst_core_n = 1'b0;
        #(core_ns);
        rst_core_n = 1'b1;
      end
      if (cfg) begin
        rst_cfg_n = 1'b0;
        #(cfg_ns);
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  function automatic logic [15:0] kernel_key(logic [15:0] address, int cpg);
    logic [15:0] key;
    key = address;
    key[11:9] = 3'(cpg);
    return key;
  endfunction

  task automatic note_kernel_write(logic [15:0] address, logic [31:0] data);
    if (address[11:9] == 3'd7) begin
      for (int cpg = 0; cpg < 7; cpg++)
        kernel_shadow[int'(kernel_key(address, cpg))] = data[23:0];
    end else begin
      kernel_shadow[int'(address)] = data[23:0];
    end
  endtask

  // host operations of host.hex, in order
  task automatic run_host_ops();
    int index;
    index = 0;
    while (index < host_count) begin
      logic [127:0] op;
      int start;
      int kind;
      logic compared;
      logic expected_err;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] expected_rdata;
      logic error;
      logic [31:0] read_data;

      op = host_ops[index];
      start = int'(op[127:104]);
      kind = int'(op[103:100]);
      compared = !op[97];
      expected_err = op[96];
      address = op[95:80];
      data = op[79:48];
      expected_rdata = op[47:16];

      wait (cycle >= start);
      @(posedge clk_cfg);

      case (kind)
        1, 2: begin
          host.access(kind == 1, address, data, error, read_data);
          if (!compared) begin
            if (error === 1'b0)
              unchecked_accepted++;
            else
              unchecked_refused++;
          end else if (error !== expected_err) begin
            report($sformatf("host operation %0d, %s of 0x%04h: expected cfg_err %0b, got %b",
                             index, kind == 1 ? "write" : "read", address, expected_err, error));
          end
          if (compared && kind == 2 && read_data !== expected_rdata)
            report($sformatf("host operation %0d, read of 0x%04h: expected 0x%08h, got 0x%08h",
                             index, address, expected_rdata, read_data));
          if (kind == 1 && address[15] && error === 1'b0)
            note_kernel_write(address, data);
          if (kind == 1 && address[15:8] == 8'h01 && error === 1'b0 && data[11:0] != 0)
            scale_written.push_back(address);
          index++;
        end
        3, 4: begin
          bit core;
          bit cfg;
          real core_ns;
          real cfg_ns;
          core = kind == 3;
          cfg = kind == 4;
          core_ns = real'(data);
          cfg_ns = real'(data);

          // a core and a cfg reset with the same start cycle are applied together
          if (index + 1 < host_count && int'(host_ops[index + 1][127:104]) == start
              && int'(host_ops[index + 1][103:100]) == (core ? 4 : 3)) begin
            if (core) begin
              cfg = 1;
              cfg_ns = real'(host_ops[index + 1][79:48]);
            end else begin
              core = 1;
              core_ns = real'(host_ops[index + 1][79:48]);
            end
            index++;
          end
          index++;
          @(negedge clk_cfg);
          pulse_reset(core, cfg, core_ns, cfg_ns);
        end
        default: begin
          report($sformatf("host operation %0d has unknown kind %0d", index, kind));
          index++;
        end
      endcase
    end
    host_done = 1;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    host.access(1'b0, address, $urandom, error, data);
    if (error !== 1'b0 || data !== value)
      report($sformatf("%s: read of 0x%04h gave cfg_err %b data 0x%08h, expected 0x%08h", what, address, error, data, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] data;
    host.access(1'b1, address, value, error, data);
    if (error !== 1'b0)
      report($sformatf("%s: write of 0x%08h to 0x%04h gave cfg_err %b", what, value, address, error));
    else if (address[15])
      note_kernel_write(address, value);
  endtask

  function automatic logic [15:0] random_tap();
    logic [15:0] address;
    address = 16'h8000;
    address[12] = 1'($urandom % 2);
    address[11:9] = 3'($urandom % cpgs);
    address[8] = 1'($urandom % 2);
    address[7:0] = 8'($urandom);
    return address;
  endfunction

  function automatic logic [15:0] known_tap();
    int keys[$];
    foreach (kernel_shadow[key])
      if (key[11:9] < cpgs)
        keys.push_back(key);
    return 16'(keys[$urandom % keys.size()]);
  endfunction

  // a fraction of a clk_cfg cycle that keeps the reset edges off every clock edge
  function automatic real random_fraction();
    return real'(10 * ($urandom % 1990) + 1) / 1000.0;
  endfunction

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  task automatic commit_settings();
    strobe_request = 1;
    wait (strobe_request == 0);
    repeat (8) @(negedge clk_core);
  endtask

  // one access in flight and one queued, reset after offset cycles
  task automatic reset_step(input reset_kind_t kind, input bit leave_bypass, input int offset);
    bit core;
    bit cfg;
    logic [15:0] address_a;
    logic [31:0] value_a;
    logic [15:0] address_b;
    logic error_a;
    logic error_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] guard_before;
    logic [31:0] guard_after;
    logic [31:0] status;
    logic [31:0] guard;
    logic error;
    real delay;

    core = kind != CFG_RESET;
    cfg = kind != CORE_RESET;
    sweep_steps++;
    guard_before = 32'(1 + $urandom % 255);
    guard_after = 32'(1 + (guard_before + $urandom % 254) % 255);

    if (leave_bypass) begin
      expect_write(ADDR_CTRL, 32'h2, "leave bypass");
      commit_settings();
      expect_read(ADDR_STATUS, 32'h2, "status out of bypass");
      address_a = ADDR_S1_GUARD;
      value_a = guard_after;
      address_b = ADDR_CTRL;
    end else begin
      address_b = known_tap();
      do
        address_a = random_tap();
      while (address_a == address_b);
      value_a = 32'($urandom % (1 << 24));
    end
    if (core)
      expect_write(ADDR_S1_GUARD, guard_before, "guard before reset");

    @(posedge clk_cfg);
    delay = CFG_PERIOD_NS * offset + random_fraction();
    fork
      begin
        host.access(1'b1, address_a, value_a, error_a, data_a);
        host.access(1'b0, address_b, '0, error_b, data_b);
      end
      begin
        #(delay);
        pulse_reset(core, cfg, RESET_NS, RESET_NS);
      end
    join

    if (error_a !== 1'b0 || error_b !== 1'b0)
      report($sformatf("%s at offset %0d: cfg_err %b %b for accesses to 0x%04h and 0x%04h",
                       kind.name(), offset, error_a, error_b, address_a, address_b));

    if (leave_bypass) begin
      if (data_b !== 32'h2 && data_b !== 32'h3)
        report($sformatf("%s at offset %0d: CTRL read 0x%08h, expected 2 before or 3 after the reset",
                         kind.name(), offset, data_b));
      host.access(1'b0, ADDR_S1_GUARD, '0, error, guard);
      host.access(1'b0, ADDR_STATUS, '0, error, status);
      if (guard !== 32'h0 && guard !== guard_after)
        report($sformatf("%s at offset %0d: S1_GUARD read 0x%08h, expected 0 or 0x%08h",
                         kind.name(), offset, guard, guard_after));
      if (status !== {29'h0, guard == guard_after, 2'b11})
        report($sformatf("%s at offset %0d: STATUS read 0x%08h with S1_GUARD 0x%08h",
                         kind.name(), offset, status, guard));
      expect_read(address_b, 32'h3, "CTRL after reset");
      address_b = known_tap();
      expect_read(address_b, {8'h0, kernel_shadow[int'(address_b)]}, "kernel kept through reset");
    end else begin
      if (data_b !== {8'h0, kernel_shadow[int'(address_b)]})
        report($sformatf("%s at offset %0d: kernel read of 0x%04h gave 0x%08h, expected 0x%08h",
                         kind.name(), offset, address_b, data_b, {8'h0, kernel_shadow[int'(address_b)]}));
      note_kernel_write(address_a, value_a);
      expect_read(address_a, value_a, "kernel write across reset");
      if (core) begin
        expect_read(ADDR_S1_GUARD, 32'h0, "shadow register after reset");
        expect_read(ADDR_STATUS, 32'h3, "status after reset");
      end
    end
  endtask

  task automatic check_reset_values();
    expect_read(ADDR_CTRL, 32'h3, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h3, "STATUS reset value");
    expect_read(16'h0004, 32'h000F_FFFF, "S1_THRESHOLD reset value");
    expect_read(16'h0005, 32'h0, "S1_SHIFT reset value");
    expect_read(ADDR_S1_GUARD, 32'h0, "S1_GUARD reset value");
    expect_read(16'h0008, 32'h000F_FFFF, "S2_THRESHOLD reset value");
    expect_read(16'h0009, 32'h0, "S2_SHIFT reset value");
    expect_read(16'h000A, 32'h0, "S2_GUARD reset value");
    expect_read(16'h0010, 32'hFFFF_FFFF, "BUDGET_G reset value");
    expect_read(16'h0011, 32'hFFFF_FFFF, "BUDGET_L reset value");
    expect_read(16'h0012, 32'h0, "ENERGY_G reset value");
    expect_read(16'h0013, 32'h0, "ENERGY_L reset value");
    expect_read(ADDR_SPLIT, 32'h800, "SPLIT reset value");
    for (int i = 0; i < scale_written.size() && i < 8; i++)
      expect_read(scale_written[i], 32'h0, "scale entry after reset");
  endtask

  // every writable register read back, then cleared by a core reset
  task automatic check_register_writes();
    logic [31:0] values [SHADOWS];
    logic [15:0] scale_address [4];
    logic [31:0] scale_value [4];

    for (int i = 0; i < SHADOWS; i++) begin
      do
        values[i] = $urandom & SHADOW_MASK[i];
      while (values[i] == 0 || values[i] == SHADOW_MASK[i]);
      expect_write(SHADOW_ADDRESS[i], values[i], "shadow register");
    end
    // twice, so that a read that disturbs a register shows
    repeat (2)
      for (int i = 0; i < SHADOWS; i++)
        expect_read(SHADOW_ADDRESS[i], values[i], "shadow register read-back");
    expect_read(ADDR_STATUS, 32'hF, "STATUS with settings and budgets pending");

    // distinct entries in both tables, so a write that lands on the wrong entry shows
    for (int i = 0; i < 4; i++) begin
      scale_address[i] = 16'h0100 + 16'(i * 21 + (i / 2) * 64);
      scale_value[i] = 32'(1 + i * 1000 + $urandom % 900);
      expect_write(scale_address[i], scale_value[i], "scale entry");
      scale_written.push_front(scale_address[i]);
    end
    repeat (2)
      for (int i = 0; i < 4; i++)
        expect_read(scale_address[i], scale_value[i], "scale entry read-back");

    @(posedge clk_cfg);
    #(random_fraction());
    pulse_reset(1, 0, RESET_NS, RESET_NS);
    check_reset_values();
  endtask

  // an access raised in the first clk_cfg cycle after the reset ends
  task automatic first_access_step(input reset_kind_t kind);
    realtime released;
    int waited;
    logic error;
    logic [31:0] data;

    @(posedge clk_cfg);
    #(random_fraction());
    pulse_reset(kind != CFG_RESET, kind != CORE_RESET, RESET_NS, RESET_NS);
    released = $realtime;
    @(posedge clk_cfg);
    host.access(1'b0, ADDR_ID, '0, error, data);
    waited = int'((host.ack_time - released) / CFG_PERIOD_NS);
    if (error !== 1'b0 || data[31:8] !== 24'hCF5201)
      report($sformatf("first access after %s gave cfg_err %b data 0x%08h", kind.name(), error, data));
    if (waited > 16)
      report($sformatf("first access after %s took %0d clk_cfg cycles", kind.name(), waited));
  endtask

  task automatic reset_sweep();
    logic error;
    logic [31:0] data;
    int checks;

    // random traffic from here on, then a clean start in bypass
    traffic = 1;
    @(posedge clk_cfg);
    #(random_fraction());
    pulse_reset(1, 1, RESET_NS, RESET_NS);
    wait_cfg_cycles(8);
    bypass_known = 1;

    host.access(1'b0, ADDR_ID, '0, error, data);
    if (error !== 1'b0 || data[31:8] !== 24'hCF5201 || data[7:0] < 2 || data[7:0] > 5)
      report($sformatf("ID read gave cfg_err %b data 0x%08h", error, data));
    cpgs = (data[7:0] >= 2 && data[7:0] <= 5) ? int'(data[7:0]) : 2;
    check_reset_values();
    check_register_writes();

    for (int i = 0; i < 8; i++)
      expect_write(random_tap(), 32'($urandom % (1 << 24)), "kernel tap");

    for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++)
      for (int leave = 0; leave < (kind == CFG_RESET ? 1 : 2); leave++)
        for (int offset = 0; offset <= 14; offset++)
          reset_step(reset_kind_t'(kind), leave == 1, offset);

    for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++)
      first_access_step(reset_kind_t'(kind));
    check_reset_values();

    // kernels kept through every reset of the run
    checks = 0;
    foreach (kernel_shadow[key]) begin
      if (key[11:9] < cpgs && ($urandom % 4 == 0 || checks < 4)) begin
        expect_read(16'(key), {8'h0, kernel_shadow[key]}, "kernel kept to the end");
        checks++;
      end
      if (checks >= 24)
        break;
    end

    // bypass traffic back at the output after the last core reset
    repeat (LATENCY + 100) @(negedge clk_core);
    traffic = 0;
    repeat (16) @(negedge clk_core);
  endtask

  initial begin
    period_ns = 6.510;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    cfg_phase_ns = 7.123;
    if ($value$plusargs("seed=%d", seed))
      cfg_phase_ns = 1.003 + 0.01 * ((seed * 7919) % 1800);
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      give_up("no +test=NAME given");

    errors = 0;
    mismatches = 0;
    host_done = 0;
    unchecked_accepted = 0;
    unchecked_refused = 0;
    traffic = 0;
    strobe_request = 0;
    cpgs = 2;
    sweep_steps = 0;
    first_input = -1;
    first_output = -1;
    last_output = -1;
    valid_outputs = 0;
    reset_before_output = 0;
    checking = 1'b0;
    bypass_known = 1'b0;
    cycle = FIRST_CYCLE;
    stim_cycles = 0;
    host_count = 0;

    clk_core = 1'b0;
    clk_cfg = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    win_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    load_case();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(cfg_phase_ns);
        forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #((stim_cycles + 3 * HOST_GRACE_CYCLES) * period_ns + (test_name == "resets" ? 400000.0 : 0.0));
        give_up("watchdog expired");
      end
    join_none

    // both resets from time zero, released together before cycle 0
    wait (cycle == RELEASE_CYCLE);
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;

    fork
      run_host_ops();
    join_none

    wait (cycle >= stim_cycles);
    fork
      wait (host_done == 1);
      repeat (HOST_GRACE_CYCLES) @(negedge clk_core);
    join_any
    if (host_done != 1)
      report("host operations were not finished at the end of the stimulus");
    if (unchecked_accepted + unchecked_refused > 0)
      $display("cfr_tb: %0d accesses not compared, %0d accepted and %0d refused",
               unchecked_accepted + unchecked_refused, unchecked_accepted, unchecked_refused);

    if (test_name == "resets") begin
      reset_sweep();
      $display("cfr_tb: reset sweep of %0d steps, %0d accesses acknowledged inside a core reset, %0d across one, %0d across a cfg reset",
               sweep_steps, host.acks_in_core_reset, host.acks_across_core_reset, host.acks_across_cfg_reset);
    end

    if (first_input < 0 || first_output < 0 || reset_before_output)
      report("latency not measured: no valid output, or a core reset before the first one");
    else
      $display("FIGURE latency_cycles %0d", first_output - first_input);
    if (test_name == "workload") begin
      if (last_output > first_output)
        $display("FIGURE throughput_pct %0d", valid_outputs * 100 / (last_output - first_output + 1));
      else
        report("throughput not measured: no valid output");
    end

    $display("cfr_tb: %s, %0d cycles, %0d host operations, %0d mismatches, %0d bench errors, %0d host errors, %0d monitor errors",
             test_name, stim_cycles, host_count, mismatches, errors, host.errors, monitor.errors);
    $display("cfr_tb: monitor checked %0d valid and %0d bypass samples, %0d accesses acknowledged",
             monitor.checked_valid, monitor.checked_data, host.acknowledged);
    if (errors == 0 && mismatches == 0 && host.errors == 0 && monitor.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
