module cfr_reset_sync #(
  parameter bit SRAM_STEP = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic sram_enable
);

  logic sync_first_q;
  logic sync_second_q;
  logic reset_q;

  if (SRAM_STEP) begin : g_sequenced

    logic sram_enable_q;
    logic sram_idle_q;

    // the pin is sampled like data, so assertion is synchronous as well
    always_ff @(posedge clk) begin
      sync_first_q <= rst_pin_n;
      sync_second_q <= sync_first_q;
    end

    // the sram enable registers take sram_enable_q at the next edge, and the core reset
    // asserts one edge after that, so a reset never lands in an sram access
    always_ff @(posedge clk) begin
      sram_enable_q <= sync_second_q;
      sram_idle_q <= sram_enable_q;
      reset_q <= sram_idle_q;
    end

    // the core reset may fall only once the sram enable registers have gone low
    assert property (@(posedge clk) $fell(reset_q) |-> !$past(sram_idle_q));

    assign sram_enable = test_mode ? rst_pin_n : sram_enable_q;

  end else begin : g_plain

    // asynchronous assertion, synchronized release
    always_ff @(posedge clk or negedge rst_pin_n) begin
      if (!rst_pin_n) begin
        sync_first_q <= 1'b0;
        sync_second_q <= 1'b0;
      end else begin
        sync_first_q <= 1'b1;
        sync_second_q <= sync_first_q;
      end
    end

    assign reset_q = sync_second_q;
    assign sram_enable = reset_q;

  end

  assign rst_n = test_mode ? rst_pin_n : reset_q;

endmodule
