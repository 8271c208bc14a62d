// SRAM enables at a core reset: every enable pin of every SRAM macro, A_MEN of each kernel SRAM
// and A_MEN and B_MEN of each delay-line SRAM, must be low at the first edge of its clock after the
// core's reset falls (specification, Clocks and resets; design review, finding 7). The SRAM clock
// pins take clk_core without a gate in every configuration.
//
// The checker is bound from the bench into the SRAM macros and into the design's top, CFR_TOP (cfr
// unless defined), so it adds nothing to the synthesized logic, and it runs on the RTL and on
// netlists alike, where the macros and the top keep their names and pins. The core's reset is
// taken from the reset sequencer (cfr_reset_sync with SRAM_STEP set) where the RTL has one. A
// netlist has none, and there the core's reset is the pin delayed by the sequencer's five
// registers; on the RTL the two must agree at every clk_core edge. In test mode the pin drives the
// core's reset directly and the checker judges nothing.
//
// A core reset counts only after the core's reset has been seen to rise, so the random state of a
// simulation's start is not judged. Each run ends with a summary line, and with an error when no
// kernel or no delay-line SRAM enable pin was bound.

package cfr_sram_check_pkg;
  logic core_rst_n = 1'b1;       // the core's reset as the checker takes it
  logic test_mode = 1'b0;
  bit   armed = 1'b0;            // the core's reset has been seen to rise
  bit   sequencer = 1'b0;        // the RTL's sequencer is bound
  logic sequencer_rst_n = 1'b1;  // its core reset output
  int   kernel_pins = 0;
  int   delay_pins = 0;
  int   falls = 0;
  int   checks = 0;
  int   misses = 0;
endpackage

// bound into cfr_reset_sync; only the core's instance, with SRAM_STEP set, reports
module cfr_sram_check_sequencer #(
  parameter bit CORE = 1'b0
) (
  input logic rst_n
);
  if (CORE) begin : g_core
    initial cfr_sram_check_pkg::sequencer = 1'b1;
    always_comb cfr_sram_check_pkg::sequencer_rst_n = rst_n;
  end
endmodule

// bound into the design's top: the core's reset, the pin model and the run's summary
module cfr_sram_check_reset #(
  parameter int STAGES = 5  // sequencer registers from the pin to the core's reset
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic test_mode
);
  logic [STAGES-1:0] pin_q = '0;
  logic seen_low = 1'b0;
  logic last_rst_n = 1'b0;

  always @(posedge clk_core) pin_q <= {pin_q[STAGES-2:0], rst_core_n};

  always_comb begin
    cfr_sram_check_pkg::test_mode = test_mode;
    cfr_sram_check_pkg::core_rst_n = cfr_sram_check_pkg::sequencer ? cfr_sram_check_pkg::sequencer_rst_n
                                                                   : pin_q[STAGES-1];
  end

  always @(posedge clk_core) begin
    if (!test_mode) begin
      if (cfr_sram_check_pkg::armed && cfr_sram_check_pkg::sequencer &&
          cfr_sram_check_pkg::sequencer_rst_n !== pin_q[STAGES-1])
        $error("cfr_sram_enable_check: the sequencer's core reset is %b where the pin model gives %b",
               cfr_sram_check_pkg::sequencer_rst_n, pin_q[STAGES-1]);
      if (cfr_sram_check_pkg::armed && last_rst_n === 1'b1 && cfr_sram_check_pkg::core_rst_n === 1'b0)
        cfr_sram_check_pkg::falls++;
      if (seen_low && cfr_sram_check_pkg::core_rst_n === 1'b1)
        cfr_sram_check_pkg::armed = 1'b1;
      if (cfr_sram_check_pkg::core_rst_n === 1'b0)
        seen_low = 1'b1;
    end
    last_rst_n = cfr_sram_check_pkg::core_rst_n;
  end

  final begin
    $display("cfr_sram_enable_check: %0d kernel and %0d delay-line enable pins, core reset from the %s, %0d core resets, %0d pin checks, %0d high",
             cfr_sram_check_pkg::kernel_pins, cfr_sram_check_pkg::delay_pins,
             cfr_sram_check_pkg::sequencer ? "sequencer" : "pin model", cfr_sram_check_pkg::falls,
             cfr_sram_check_pkg::checks, cfr_sram_check_pkg::misses);
    if (cfr_sram_check_pkg::kernel_pins == 0 || cfr_sram_check_pkg::delay_pins == 0)
      $error("cfr_sram_enable_check: no kernel or no delay-line SRAM enable pin was bound");
  end
endmodule

// bound into each SRAM macro, once for each port
module cfr_sram_check_enable #(
  parameter string PIN = "A_MEN",
  parameter bit DELAY_LINE = 1'b0
) (
  input logic clk,
  input logic enable
);
  logic last_rst_n = 1'b0;

  initial begin
    if (DELAY_LINE) cfr_sram_check_pkg::delay_pins++;
    else cfr_sram_check_pkg::kernel_pins++;
  end

  always @(posedge clk) begin
    if (cfr_sram_check_pkg::armed && !cfr_sram_check_pkg::test_mode && last_rst_n === 1'b1 &&
        cfr_sram_check_pkg::core_rst_n === 1'b0) begin
      cfr_sram_check_pkg::checks++;
      if (enable !== 1'b0) begin
        cfr_sram_check_pkg::misses++;
        $error("cfr_sram_enable_check: %m: %s is %b at the first edge after the core reset fell", PIN, enable);
      end
    end
    last_rst_n = cfr_sram_check_pkg::core_rst_n;
  end
endmodule

`ifndef CFR_TOP
`define CFR_TOP cfr
`endif

bind `CFR_TOP cfr_sram_check_reset u_sram_check_reset (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .test_mode  (test_mode)
);

bind cfr_reset_sync cfr_sram_check_sequencer #(
  .CORE (SRAM_STEP)
) u_sram_check_sequencer (
  .rst_n (rst_n)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist cfr_sram_check_enable #(
  .PIN ("A_MEN")
) u_sram_check_a (
  .clk    (A_CLK),
  .enable (A_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist cfr_sram_check_enable #(
  .PIN        ("A_MEN"),
  .DELAY_LINE (1'b1)
) u_sram_check_a (
  .clk    (A_CLK),
  .enable (A_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist cfr_sram_check_enable #(
  .PIN        ("B_MEN"),
  .DELAY_LINE (1'b1)
) u_sram_check_b (
  .clk    (B_CLK),
  .enable (B_MEN)
);
