`timescale 1ns/1ps

module cfr_allocator_tb;

  localparam int CPGS = 5;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int REPORT_LIMIT = 10;

  string case_dir;
  real period_ns;
  logic clk;
  logic rst_n;

  logic stage_active;
  logic budget_exhausted;
  logic cand_valid;
  logic [19:0] cand_mag2;
  logic [19:0] next_mag2;
  logic [7:0] guard;
  logic alloc;
  logic [CPGS-1:0] alloc_onehot;

  logic [31:0] meta [2];
  logic [63:0] vectors [MAX_CYCLES];
  int cycles;
  int errors;
  int allocations;

  cfr_allocator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_active     (stage_active),
    .budget_exhausted (budget_exhausted),
    .cand_valid       (cand_valid),
    .cand_mag2        (cand_mag2),
    .next_mag2        (next_mag2),
    .guard            (guard),
    .alloc            (alloc),
    .alloc_onehot     (alloc_onehot)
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
    $display("cfr_allocator_tb: %s", text);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_allocator_tb: %s", text);
  endtask

  task automatic drive(logic [63:0] word);
    stage_active = word[0];
    budget_exhausted = word[1];
    cand_valid = word[2];
    cand_mag2 = word[22:3];
    next_mag2 = word[42:23];
    guard = word[50:43];
  endtask

  // outputs of cycle n against line n
  task automatic compare(int n);
    logic [4:0] expected_onehot;
    logic [4:0] got_onehot;
    expected_onehot = vectors[n][56:52];
    got_onehot = 5'(alloc_onehot);
    if (alloc !== vectors[n][51] || got_onehot !== expected_onehot)
      report($sformatf("cycle %0d: expected alloc %0b onehot %05b, got alloc %0b onehot %05b",
                       n, vectors[n][51], expected_onehot, alloc, got_onehot));
    if (alloc !== (|alloc_onehot) || $countones(alloc_onehot) > 1)
      report($sformatf("cycle %0d: alloc %0b does not agree with onehot %b", n, alloc, alloc_onehot));
    if (alloc === 1'b1)
      allocations++;
  endtask

  initial begin
    period_ns = 6.510;
    void'($value$plusargs("period_ns=%f", period_ns));
    errors = 0;
    allocations = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    drive('0);

    case_dir = {cfr_tb_cases::cases_folder(), "allocator"};
    if (!readable({case_dir, "/meta.hex"}) || !readable({case_dir, "/alloc.hex"}))
      give_up($sformatf("%s/meta.hex or alloc.hex is missing", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta);
    cycles = int'(meta[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      give_up($sformatf("meta.hex gives %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES));

    // the last line must be overwritten by the file
    vectors[cycles - 1] = '1;
    $readmemh({case_dir, "/alloc.hex"}, vectors);
    if (vectors[cycles - 1][63:57] !== 7'd0)
      give_up($sformatf("alloc.hex has fewer than %0d lines", cycles));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #((cycles + 200) * period_ns);
        give_up("watchdog expired");
      end
    join_none

    // reset with idle inputs, then release before cycle 0
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // inputs change and outputs are read at the falling edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      compare(n);
      drive(vectors[n]);
    end

    $display("cfr_allocator_tb: %0d cycles, %0d allocations, %0d errors", cycles, allocations, errors);
    if (allocations == 0)
      report("the vectors made no allocation");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
