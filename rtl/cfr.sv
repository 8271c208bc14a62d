module cfr #(
  parameter int CPGS_PER_STAGE = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  input  logic        win_strobe,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched after placement and connect scan_in then
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // three transfer registers between the stages and three before the output port register
  localparam int TRANSFER_STAGES = 3;

  logic        core_rst_n;
  logic        sram_enable;
  logic        cfg_rst_n;

  logic        request;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        core_ready;
  logic        read_error;
  logic [31:0] read_data;

  logic        input_valid_q;
  logic [31:0] input_data_q;
  logic        strobe_q;
  logic        ingress_valid_q;
  logic [31:0] ingress_data_q;
  logic [TRANSFER_STAGES-1:0]       middle_valid_q;
  logic [TRANSFER_STAGES-1:0][31:0] middle_data_q;
  logic [TRANSFER_STAGES-1:0]       egress_valid_q;
  logic [TRANSFER_STAGES-1:0][31:0] egress_data_q;
  logic        output_valid_q;
  logic [31:0] output_data_q;

  logic        bypass;
  logic        stage2_enable;
  logic        stage1_active;
  logic        stage2_active;
  logic [19:0] stage1_threshold;
  logic [3:0]  stage1_shift;
  logic [7:0]  stage1_guard;
  logic [19:0] stage2_threshold;
  logic [3:0]  stage2_shift;
  logic [7:0]  stage2_guard;

  logic        budget_write;
  logic [31:0] budget_g;
  logic [31:0] budget_l;
  logic        budget_pending;
  logic        g_exhausted;
  logic        l_exhausted;
  logic        both_exhausted;
  logic [12:0] split;
  logic [31:0] energy_g;
  logic [31:0] energy_l;

  logic [1:0]  host_valid;
  logic        host_we;
  logic [12:0] host_addr;
  logic [23:0] host_wdata;
  logic [1:0]  host_rvalid;
  logic [23:0] stage1_host_rdata;
  logic [23:0] stage2_host_rdata;

  logic        stage1_out_valid;
  logic [31:0] stage1_out_data;
  logic        stage2_out_valid;
  logic [31:0] stage2_out_data;
  logic        stage1_energy_valid;
  logic [15:0] stage1_energy_g;
  logic [15:0] stage1_energy_l;
  logic        stage2_energy_valid;
  logic [15:0] stage2_energy_g;
  logic [15:0] stage2_energy_l;

  // resets
  cfr_reset_sync #(
    .SRAM_STEP (1'b1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .sram_enable (sram_enable)
  );

  // the front end has no memory, so its enable output stays open
  /* verilator lint_off PINCONNECTEMPTY */
  cfr_reset_sync #(
    .SRAM_STEP (1'b0)
  ) u_cfg_reset (
    .clk         (clk_cfg),
    .rst_pin_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n),
    .sram_enable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // control port
  cfr_cfg_port u_cfg_port (
    .clk         (clk_cfg),
    .rst_n       (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .request     (request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .core_ready  (core_ready),
    .core_error  (read_error),
    .core_rdata  (read_data)
  );

  cfr_regs #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request           (request),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .read_error        (read_error),
    .read_data         (read_data),
    .strobe            (strobe_q),
    .bypass            (bypass),
    .stage2_enable     (stage2_enable),
    .stage1_threshold  (stage1_threshold),
    .stage1_shift      (stage1_shift),
    .stage1_guard      (stage1_guard),
    .stage2_threshold  (stage2_threshold),
    .stage2_shift      (stage2_shift),
    .stage2_guard      (stage2_guard),
    .budget_write      (budget_write),
    .budget_g          (budget_g),
    .budget_l          (budget_l),
    .budget_pending    (budget_pending),
    .g_exhausted       (g_exhausted),
    .l_exhausted       (l_exhausted),
    .energy_g          (energy_g),
    .energy_l          (energy_l),
    .split             (split),
    .host_valid        (host_valid),
    .host_we           (host_we),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rvalid       (host_rvalid),
    .stage1_host_rdata (stage1_host_rdata),
    .stage2_host_rdata (stage2_host_rdata)
  );

  // budget tracker
  cfr_budget u_budget (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .strobe              (strobe_q),
    .stage1_energy_valid (stage1_energy_valid),
    .stage1_energy_g     (stage1_energy_g),
    .stage1_energy_l     (stage1_energy_l),
    .stage2_energy_valid (stage2_energy_valid),
    .stage2_energy_g     (stage2_energy_g),
    .stage2_energy_l     (stage2_energy_l),
    .budget_write        (budget_write),
    .budget_g_shadow     (budget_g),
    .budget_l_shadow     (budget_l),
    .budget_pending      (budget_pending),
    .split               (split),
    .both_exhausted      (both_exhausted),
    .g_exhausted         (g_exhausted),
    .l_exhausted         (l_exhausted),
    .energy_g            (energy_g),
    .energy_l            (energy_l)
  );

  // port and transfer registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid_q <= 1'b0;
      input_data_q <= '0;
      strobe_q <= 1'b0;
      ingress_valid_q <= 1'b0;
      ingress_data_q <= '0;
      middle_valid_q <= '0;
      middle_data_q <= '0;
      egress_valid_q <= '0;
      egress_data_q <= '0;
      output_valid_q <= 1'b0;
      output_data_q <= '0;
    end else begin
      input_valid_q <= s_axis_tvalid;
      input_data_q <= s_axis_tvalid ? s_axis_tdata : '0;
      strobe_q <= win_strobe;
      ingress_valid_q <= input_valid_q;
      ingress_data_q <= input_data_q;
      middle_valid_q <= {middle_valid_q[TRANSFER_STAGES-2:0], stage1_out_valid};
      middle_data_q <= {middle_data_q[TRANSFER_STAGES-2:0], stage1_out_data};
      egress_valid_q <= {egress_valid_q[TRANSFER_STAGES-2:0], stage2_out_valid};
      egress_data_q <= {egress_data_q[TRANSFER_STAGES-2:0], stage2_out_data};
      output_valid_q <= egress_valid_q[TRANSFER_STAGES-1];
      output_data_q <= egress_data_q[TRANSFER_STAGES-1];
    end
  end

  // stage activity from the settings in force
  assign stage1_active = !bypass;
  assign stage2_active = !bypass && stage2_enable;

  cfr_stage #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE),
    .GATED          (1'b0)
  ) u_stage1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .sram_enable      (sram_enable),
    .scan_en          (scan_en),
    .in_valid         (ingress_valid_q),
    .in_data          (ingress_data_q),
    .out_valid        (stage1_out_valid),
    .out_data         (stage1_out_data),
    .cfg_active       (stage1_active),
    .cfg_threshold    (stage1_threshold),
    .cfg_shift        (stage1_shift),
    .cfg_guard        (stage1_guard),
    .split            (split),
    .budget_exhausted (both_exhausted),
    .energy_valid     (stage1_energy_valid),
    .energy_g         (stage1_energy_g),
    .energy_l         (stage1_energy_l),
    .host_valid       (host_valid[0]),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rvalid      (host_rvalid[0]),
    .host_rdata       (stage1_host_rdata)
  );

  cfr_stage #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE),
    .GATED          (1'b1)
  ) u_stage2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .sram_enable      (sram_enable),
    .scan_en          (scan_en),
    .in_valid         (middle_valid_q[TRANSFER_STAGES-1]),
    .in_data          (middle_data_q[TRANSFER_STAGES-1]),
    .out_valid        (stage2_out_valid),
    .out_data         (stage2_out_data),
    .cfg_active       (stage2_active),
    .cfg_threshold    (stage2_threshold),
    .cfg_shift        (stage2_shift),
    .cfg_guard        (stage2_guard),
    .split            (split),
    .budget_exhausted (both_exhausted),
    .energy_valid     (stage2_energy_valid),
    .energy_g         (stage2_energy_g),
    .energy_l         (stage2_energy_l),
    .host_valid       (host_valid[1]),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rvalid      (host_rvalid[1]),
    .host_rdata       (stage2_host_rdata)
  );

  assign m_axis_tvalid = output_valid_q;
  assign m_axis_tdata = output_data_q;
  assign scan_out = '0;

endmodule
