`timescale 1ns/1ps

module cfr_budget_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int REPORT_LIMIT = 10;

  string case_dir;
  real period_ns;
  logic clk;
  logic rst_n;

  logic        strobe;
  logic        stage1_energy_valid;
  logic [15:0] stage1_energy_g;
  logic [15:0] stage1_energy_l;
  logic        stage2_energy_valid;
  logic [15:0] stage2_energy_g;
  logic [15:0] stage2_energy_l;
  logic        budget_write;
  logic [31:0] budget_g_shadow;
  logic [31:0] budget_l_shadow;
  logic        budget_pending;
  logic [12:0] split;
  logic        both_exhausted;
  logic        g_exhausted;
  logic        l_exhausted;
  logic [31:0] energy_g;
  logic [31:0] energy_l;

  logic [31:0] meta [1];
  logic [215:0] vectors [MAX_CYCLES];
  int cycles;
  int errors;
  int strobes;
  int split_changes;

  cfr_budget dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .strobe              (strobe),
    .stage1_energy_valid (stage1_energy_valid),
    .stage1_energy_g     (stage1_energy_g),
    .stage1_energy_l     (stage1_energy_l),
    .stage2_energy_valid (stage2_energy_valid),
    .stage2_energy_g     (stage2_energy_g),
    .stage2_energy_l     (stage2_energy_l),
    .budget_write        (budget_write),
    .budget_g_shadow     (budget_g_shadow),
    .budget_l_shadow     (budget_l_shadow),
    .budget_pending      (budget_pending),
    .split               (split),
    .both_exhausted      (both_exhausted),
    .g_exhausted         (g_exhausted),
    .l_exhausted         (l_exhausted),
    .energy_g            (energy_g),
    .energy_l            (energy_l)
  );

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
    $display("cfr_budget_tb: %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_budget_tb: %s", text);
  endtask

  task automatic drive(logic [215:0] word);
    strobe = word[0];
    budget_write = word[1];
    budget_g_shadow = word[33:2];
    budget_l_shadow = word[65:34];
    stage1_energy_valid = word[66];
    stage1_energy_g = word[82:67];
    stage1_energy_l = word[98:83];
    stage2_energy_valid = word[99];
    stage2_energy_g = word[115:100];
    stage2_energy_l = word[131:116];
  endtask

  function automatic string outputs_text(logic [80:0] outputs);
    return $sformatf("split %0d pending %0b exhausted G %0b L %0b both %0b energy %0d %0d",
                     outputs[13:1], outputs[0], outputs[15], outputs[16], outputs[14],
                     outputs[48:17], outputs[80:49]);
  endfunction

  // outputs of cycle n against line n
  task automatic compare(int n);
    logic [80:0] expected;
    logic [80:0] got;
    expected = vectors[n][212:132];
    got = {energy_l, energy_g, l_exhausted, g_exhausted, both_exhausted, split, budget_pending};
    if (got !== expected)
      report($sformatf("cycle %0d: expected %s, got %s", n, outputs_text(expected), outputs_text(got)));
    if (n > 0 && split !== vectors[n - 1][145:133])
      split_changes++;
  endtask

  initial begin
    period_ns = 6.510;
    void'($value$plusargs("period_ns=%f", period_ns));
    errors = 0;
    strobes = 0;
    split_changes = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    drive('0);

    case_dir = {cfr_tb_cases::cases_folder(), "budget_unit"};
    if (!readable({case_dir, "/meta.hex"}) || !readable({case_dir, "/budget.hex"}))
      give_up($sformatf("%s/meta.hex or budget.hex is missing", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta);
    cycles = int'(meta[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      give_up($sformatf("meta.hex gives %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES));

    // the last line must be overwritten by the file
    vectors[cycles - 1] = '1;
    $readmemh({case_dir, "/budget.hex"}, vectors);
    if (vectors[cycles - 1][215:213] !== 3'd0)
      give_up($sformatf("budget.hex has fewer than %0d lines", cycles));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #((cycles + 200) * period_ns);
        give_up("watchdog expired");
      end
    join_none

    repeat (8) @(negedge clk);

    // The reset is released in cycle 0 itself, because the divider phase counts from the edge
    // that ends it. Inputs change and outputs are read at the falling edge.
    rst_n = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      if (n > 0)
        @(negedge clk);
      compare(n);
      drive(vectors[n]);
      if (strobe)
        strobes++;
    end

    $display("cfr_budget_tb: %0d cycles, %0d strobes, %0d split changes, %0d errors",
             cycles, strobes, split_changes, errors);
    if (strobes == 0 || split_changes == 0)
      report("the vectors made no strobe or no change of the split");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
