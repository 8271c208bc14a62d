`timescale 1ns/1ps

module cfr_tb_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        enable,
  input logic        bypass_known,
  input int          cycle,
  input logic        s_axis_tvalid,
  input logic [31:0] s_axis_tdata,
  input logic        m_axis_tvalid,
  input logic [31:0] m_axis_tdata
);

  localparam int LATENCY = 296;
  localparam int DEPTH = 512;
  localparam int REPORT_LIMIT = 10;

  // the core reset is synchronized in assertion too, so the output may run on
  // for a few cycles after the pin falls.
  localparam int ASSERT_GRACE = 6;

  // samples near a core reset release may or may not enter the pipeline
  localparam int RELEASE_MARGIN = 8;

  int errors;
  int checked_valid;
  int checked_data;
  bit in_reset;
  bit reset_seen;
  int reset_first;
  int reset_last;

  logic history_valid [DEPTH];
  logic [31:0] history_data [DEPTH];
  int history_cycle [DEPTH];

  initial begin
    errors = 0;
    checked_valid = 0;
    checked_data = 0;
    in_reset = 0;
    reset_seen = 0;
    reset_first = 0;
    reset_last = 0;
    for (int i = 0; i < DEPTH; i++)
      history_cycle[i] = 0;
  end

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_tb_monitor: cycle %0d: %s", cycle, text);
  endtask

  // inputs change by nonblocking assignment at this edge, so the values read
  // here are the ones that the input register holds in this cycle.
  always @(negedge clk_core) begin
    int slot;
    int source;
    int source_slot;

    if (!rst_core_n) begin
      if (!in_reset)
        reset_first = cycle;
      in_reset = 1;
      reset_seen = 1;
      reset_last = cycle;
    end else begin
      in_reset = 0;
    end

    slot = cycle & (DEPTH - 1);
    history_valid[slot] = s_axis_tvalid;
    history_data[slot] = s_axis_tdata;
    history_cycle[slot] = cycle;

    if (enable) begin
      // zero data outside valid cycles
      if (m_axis_tvalid !== 1'b1 && m_axis_tdata !== '0)
        report($sformatf("m_axis_tdata is 0x%08h while m_axis_tvalid is %b", m_axis_tdata, m_axis_tvalid));
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        report("m_axis_tvalid is unknown");

      // valid held low during and after a core reset
      if (in_reset && cycle - reset_first >= ASSERT_GRACE && m_axis_tvalid !== 1'b0)
        report($sformatf("m_axis_tvalid is high %0d cycles into a core reset", cycle - reset_first));
      if (!in_reset && reset_seen && cycle - reset_last <= LATENCY && m_axis_tvalid !== 1'b0)
        report($sformatf("m_axis_tvalid is high %0d cycles after a core reset", cycle - reset_last));

      // input valid delayed by the latency, and the sample itself in bypass
      source = cycle - LATENCY;
      source_slot = source & (DEPTH - 1);
      if (history_cycle[source_slot] == source) begin
        if (!in_reset && (!reset_seen || reset_last < source - RELEASE_MARGIN)) begin
          checked_valid++;
          if (m_axis_tvalid !== history_valid[source_slot])
            report($sformatf("m_axis_tvalid is %b, but s_axis_tvalid of cycle %0d was %b",
                             m_axis_tvalid, source, history_valid[source_slot]));
        end
        if (bypass_known && m_axis_tvalid === 1'b1) begin
          checked_data++;
          if (history_valid[source_slot] !== 1'b1 || m_axis_tdata !== history_data[source_slot])
            report($sformatf("bypass output 0x%08h, but the input of cycle %0d was valid %b data 0x%08h",
                             m_axis_tdata, source, history_valid[source_slot], history_data[source_slot]));
        end
      end
    end
  end

endmodule
