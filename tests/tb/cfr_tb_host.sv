`timescale 1ns/1ps

module cfr_tb_host (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        enable,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  localparam int ACK_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam realtime RESET_MARGIN_NS = 40.0;

  typedef enum int {IDLE, WAIT_ACK, LOWER} state_t;

  state_t state;
  int errors;
  int issued;
  int completed;
  int acknowledged;
  int wait_cycles;
  int acks_in_core_reset;
  int acks_across_core_reset;
  int acks_across_cfg_reset;
  bit crossed_core_reset;
  bit crossed_cfg_reset;

  logic pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_data;
  logic result_err;
  logic [31:0] result_rdata;

  realtime raise_time;
  realtime ack_time;
  realtime core_assert_time;
  realtime core_release_time;
  bit core_in_reset;

  bit held_valid;
  logic held_err;
  logic [31:0] held_rdata;
  bit cfg_reset_before;
  bit cfg_reset_previous;
  bit ack_previous;

  initial begin
    state = IDLE;
    errors = 0;
    issued = 0;
    completed = 0;
    acknowledged = 0;
    wait_cycles = 0;
    acks_in_core_reset = 0;
    acks_across_core_reset = 0;
    acks_across_cfg_reset = 0;
    crossed_core_reset = 0;
    crossed_cfg_reset = 0;
    raise_time = 0;
    ack_time = 0;
    core_assert_time = 0;
    core_release_time = 0;
    core_in_reset = 1;
    held_valid = 0;
    cfg_reset_before = 1;
    cfg_reset_previous = 1;
    ack_previous = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("cfr_tb_host: %0.3f ns: %s", $realtime, text);
  endtask

  // one access, from raising cfg_req to lowering it after cfg_ack
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] read_data);
    int ticket;
    pending_write = write;
    pending_address = address;
    pending_data = data;
    issued++;
    ticket = issued;
    wait (completed == ticket);
    error = result_err;
    read_data = result_rdata;
  endtask

  always @(negedge rst_core_n) begin
    core_assert_time = $realtime;
    core_in_reset = 1;
  end

  always @(posedge rst_core_n) begin
    core_release_time = $realtime;
    core_in_reset = 0;
  end

  // drive from the state of the previous cycle, then observe this one. the pins
  // change at the falling edge to stay clear of the sampling edge, also behind
  // a clock tree in a netlist.
  always @(negedge clk_cfg) begin
    bit raised_now;
    raised_now = 0;

    case (state)
      IDLE: begin
        if (issued != completed) begin
          cfg_req <= 1'b1;
          cfg_we <= pending_write;
          cfg_addr <= pending_address;
          cfg_wdata <= pending_data;
          raise_time = $realtime;
          wait_cycles = 0;
          crossed_core_reset = 0;
          crossed_cfg_reset = 0;
          raised_now = 1;
          state = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        wait_cycles++;
        if (wait_cycles > ACK_TIMEOUT) begin
          report($sformatf("no cfg_ack within %0d cycles for %s of 0x%04h",
                           ACK_TIMEOUT, pending_write ? "write" : "read", pending_address));
          result_err = 1'bx;
          result_rdata = 'x;
          cfg_req <= 1'b0;
          completed++;
          state = IDLE;
        end
      end
      LOWER: begin
        cfg_req <= 1'b0;
        completed++;
        state = IDLE;
      end
    endcase

    if (!rst_cfg_n)
      cfg_reset_before = 1;
    if (state == WAIT_ACK && !rst_core_n)
      crossed_core_reset = 1;
    if (state == WAIT_ACK && !rst_cfg_n)
      crossed_cfg_reset = 1;

    // a reset asserted at this very edge may not have cleared cfg_ack yet
    if (enable) begin
      if (!rst_cfg_n && cfg_reset_previous && cfg_ack !== 1'b0)
        report("cfg_ack is not low during a cfg reset");

      if (cfg_ack === 1'b1) begin
        if (ack_previous) begin
          report("cfg_ack is high for more than one cycle");
        end else if (state == WAIT_ACK && !raised_now) begin
          result_err = cfg_err;
          result_rdata = cfg_rdata;
          ack_time = $realtime;
          acknowledged++;
          if (core_in_reset)
            acks_in_core_reset++;
          else if (crossed_core_reset)
            acks_across_core_reset++;
          if (crossed_cfg_reset)
            acks_across_cfg_reset++;
          if (cfg_err === 1'b1 && cfg_rdata !== '0)
            report($sformatf("refused access to 0x%04h returned data 0x%08h, not zero", pending_address, cfg_rdata));
          if (core_in_reset && raise_time >= core_assert_time + RESET_MARGIN_NS)
            report($sformatf("access to 0x%04h raised during a core reset was acknowledged before the reset ended",
                             pending_address));
          held_valid = 1;
          held_err = cfg_err;
          held_rdata = cfg_rdata;
          cfg_reset_before = 0;
          state = LOWER;
        end else begin
          report("cfg_ack without a request");
        end
      end else if (cfg_ack !== 1'b0) begin
        report("cfg_ack is unknown");
      end else if (held_valid && !cfg_reset_before && (cfg_err !== held_err || cfg_rdata !== held_rdata)) begin
        report($sformatf("cfg_err and cfg_rdata changed from %0b 0x%08h to %0b 0x%08h between acknowledges",
                         held_err, held_rdata, cfg_err, cfg_rdata));
        held_err = cfg_err;
        held_rdata = cfg_rdata;
      end
    end
    cfg_reset_previous = !rst_cfg_n;
    ack_previous = cfg_ack === 1'b1;
  end

endmodule
