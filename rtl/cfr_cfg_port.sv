module cfr_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        request_q;
  logic        take;
  logic        answer;
  logic        held_we_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        cfg_ack_q;
  logic        cfg_err_q;
  logic [31:0] cfg_rdata_q;

  // levels from the core
  cfr_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  cfr_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // both synchronizers restart together after a cfg reset, and the acknowledge is therefore
  // seen as it really is before the core is seen ready, so a stale acknowledge never answers
  assign take = cfg_req && !request_q && !acknowledge_sync && core_ready_sync;
  assign answer = request_q && acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (answer) begin
      request_q <= 1'b0;
    end
  end

  // held fields, without reset so that a cfg reset never disturbs a capture in the core
  always_ff @(posedge clk) begin
    if (take) begin
      held_we_q <= cfg_we;
      held_addr_q <= cfg_addr;
      held_wdata_q <= cfg_wdata;
    end
  end

  // answer to the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_err_q <= 1'b0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= answer;
      if (answer) begin
        cfg_err_q <= core_error;
        cfg_rdata_q <= core_rdata;
      end
    end
  end

  assign request = request_q;
  assign held_we = held_we_q;
  assign held_addr = held_addr_q;
  assign held_wdata = held_wdata_q;
  assign cfg_ack = cfg_ack_q;
  assign cfg_err = cfg_err_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
