module cfr_stage #(
  parameter int CPGS_PER_STAGE = 5,
  parameter bit GATED          = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        cfg_active,
  input  logic [19:0] cfg_threshold,
  input  logic [3:0]  cfg_shift,
  input  logic [7:0]  cfg_guard,
  input  logic [12:0] split,
  input  logic        budget_exhausted,
  output logic        energy_valid,
  output logic [15:0] energy_g,
  output logic [15:0] energy_l,
  input  logic        host_valid,
  input  logic        host_we,
  input  logic [12:0] host_addr,
  input  logic [23:0] host_wdata,
  output logic        host_rvalid,
  output logic [23:0] host_rdata
);

  // cycles from host_valid to host_rvalid
  localparam int HOST_LATENCY = 6;

  logic        sample_valid;
  logic [31:0] sample;
  logic [1:0]  active_delay;
  logic        active;
  logic        active_before;
  logic [19:0] threshold_delay [2];
  logic [3:0]  shift_delay [2];
  logic [7:0]  guard_delay [2];
  logic [12:0] split_delay [2];
  logic [1:0]  exhausted_delay;
  logic        stopping;

  logic        detector_enable;
  logic        detector_clk;
  logic        cand_valid;
  logic [19:0] cand_mag2;
  logic [19:0] next_mag2;
  logic [11:0] scale;
  logic [23:0] error_g;
  logic [23:0] error_l;
  logic        alloc;
  logic [CPGS_PER_STAGE-1:0] alloc_onehot;

  logic [CPGS_PER_STAGE-1:0] start_broadcast;
  logic [23:0]               error_g_broadcast [CPGS_PER_STAGE];
  logic [23:0]               error_l_broadcast [CPGS_PER_STAGE];
  logic [CPGS_PER_STAGE*20-1:0] pulse_i;
  logic [CPGS_PER_STAGE*20-1:0] pulse_q;
  logic [23:0]               cpg_rdata [CPGS_PER_STAGE];

  logic        delayed_valid;
  logic [31:0] delayed_sample;

  logic [10:5] charge;
  logic [22:0] square_gi;
  logic [22:0] square_gq;
  logic [22:0] square_li;
  logic [22:0] square_lq;
  logic [15:0] sum_g;
  logic [15:0] sum_l;

  logic        host_we_held;
  logic        host_kernel_held;
  logic [7:0]  host_tap_held;
  logic [23:0] host_wdata_held;
  logic [CPGS_PER_STAGE-1:0] host_go;
  logic        scale_write;
  logic        scale_read;
  logic [HOST_LATENCY-2:0] host_busy;
  logic [HOST_LATENCY-2:0] scale_reading;
  logic [11:0] scale_held;
  logic [23:0] rdata_merge;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= 32'd0;
    end else begin
      sample_valid <= in_valid;
      sample <= in_valid ? in_data : 32'd0;
    end
  end

  // settings in force, two registers behind the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= 2'd0;
      active_before <= 1'b0;
      exhausted_delay <= 2'd0;
      for (int n = 0; n < 2; n++) begin
        threshold_delay[n] <= 20'd0;
        shift_delay[n] <= 4'd0;
        guard_delay[n] <= 8'd0;
        split_delay[n] <= 13'd0;
      end
    end else begin
      active_delay <= {active_delay[0], cfg_active};
      active_before <= active_delay[1];
      exhausted_delay <= {exhausted_delay[0], budget_exhausted};
      threshold_delay[0] <= cfg_threshold;
      threshold_delay[1] <= threshold_delay[0];
      shift_delay[0] <= cfg_shift;
      shift_delay[1] <= shift_delay[0];
      guard_delay[0] <= cfg_guard;
      guard_delay[1] <= guard_delay[0];
      split_delay[0] <= split;
      split_delay[1] <= split_delay[0];
    end
  end

  assign active = active_delay[1];
  assign stopping = active_before && !active;

  // detector and allocator clock
  if (GATED) begin : g_gate
    logic [3:0] active_trail;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_trail <= 4'd0;
      end else begin
        active_trail <= {active_trail[2:0], active_delay[1]};
      end
    end

    assign detector_enable = active || (|active_trail) || scale_write || scale_read;

    cfr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (detector_enable),
      .test_enable (scan_en),
      .gated_clk   (detector_clk)
    );
  end else begin : g_free
    assign detector_clk = clk;
  end

  cfr_detector u_detector (
    .clk         (detector_clk),
    .rst_n       (rst_n),
    .sample      (sample),
    .threshold   (threshold_delay[1]),
    .shift       (shift_delay[1]),
    .split       (split_delay[1]),
    .scale_write (scale_write),
    .scale_read  (scale_read),
    .scale_index (host_tap_held[5:0]),
    .scale_wdata (host_wdata_held[11:0]),
    .cand_valid  (cand_valid),
    .cand_mag2   (cand_mag2),
    .next_mag2   (next_mag2),
    .scale       (scale),
    .error_g     (error_g),
    .error_l     (error_l)
  );

  cfr_allocator #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE)
  ) u_allocator (
    .clk              (detector_clk),
    .rst_n            (rst_n),
    .stage_active     (active),
    .budget_exhausted (exhausted_delay[1]),
    .cand_valid       (cand_valid),
    .cand_mag2        (cand_mag2),
    .next_mag2        (next_mag2),
    .guard            (guard_delay[1]),
    .alloc            (alloc),
    .alloc_onehot     (alloc_onehot)
  );

  // broadcast registers
  // each CPG has its own copy so that placement can put it beside that CPG, and synthesis must not merge them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_broadcast <= '0;
      for (int c = 0; c < CPGS_PER_STAGE; c++) begin
        error_g_broadcast[c] <= 24'd0;
        error_l_broadcast[c] <= 24'd0;
      end
    end else begin
      start_broadcast <= active ? alloc_onehot : '0;
      for (int c = 0; c < CPGS_PER_STAGE; c++) begin
        error_g_broadcast[c] <= active ? error_g : 24'd0;
        error_l_broadcast[c] <= active ? error_l : 24'd0;
      end
    end
  end

  // pulse generators
  for (genvar c = 0; c < CPGS_PER_STAGE; c++) begin : g_cpg
    cfr_cpg u_cpg (
      .clk         (clk),
      .rst_n       (rst_n),
      .sram_enable (sram_enable),
      .scan_en     (scan_en),
      .active      (active),
      .stopping    (stopping),
      .start       (start_broadcast[c]),
      .error_g     (error_g_broadcast[c]),
      .error_l     (error_l_broadcast[c]),
      .host_go     (host_go[c]),
      .host_we     (host_we_held),
      .host_kernel (host_kernel_held),
      .host_tap    (host_tap_held),
      .host_wdata  (host_wdata_held),
      .pulse_i     (pulse_i[c*20 +: 20]),
      .pulse_q     (pulse_q[c*20 +: 20]),
      .host_rdata  (cpg_rdata[c])
    );
  end

  // main path
  cfr_delay_line u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_enable (sram_enable),
    .in_valid    (sample_valid),
    .in_data     (sample),
    .out_valid   (delayed_valid),
    .out_data    (delayed_sample)
  );

  cfr_pulse_sum #(
    .CPGS_PER_STAGE (CPGS_PER_STAGE)
  ) u_pulse_sum (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (active),
    .pulse_i      (pulse_i),
    .pulse_q      (pulse_q),
    .sample_valid (delayed_valid),
    .sample       (delayed_sample),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // energies of eG and eL, p+9 to p+11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge <= '0;
      square_gi <= 23'd0;
      square_gq <= 23'd0;
      square_li <= 23'd0;
      square_lq <= 23'd0;
      sum_g <= 16'd0;
      sum_l <= 16'd0;
    end else begin
      charge <= {charge[9:5], alloc} & {6{active}};
      square_gi <= 23'($signed(error_g[11:0]) * $signed(error_g[11:0]));
      square_gq <= 23'($signed(error_g[23:12]) * $signed(error_g[23:12]));
      square_li <= 23'($signed(error_l[11:0]) * $signed(error_l[11:0]));
      square_lq <= 23'($signed(error_l[23:12]) * $signed(error_l[23:12]));
      sum_g <= 16'(({1'b0, square_gi} + {1'b0, square_gq} + 24'd128) >> 8);
      sum_l <= 16'(({1'b0, square_li} + {1'b0, square_lq} + 24'd128) >> 8);
    end
  end

  // the charge needs the stage active up to p+11, which the first setting register already shows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_g <= 16'd0;
      energy_l <= 16'd0;
    end else if (charge[10] && active && active_delay[0]) begin
      energy_valid <= 1'b1;
      energy_g <= sum_g;
      energy_l <= sum_l;
    end else begin
      energy_valid <= 1'b0;
      energy_g <= 16'd0;
      energy_l <= 16'd0;
    end
  end

  // host access to the scale table and the kernels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we_held <= 1'b0;
      host_kernel_held <= 1'b0;
      host_tap_held <= 8'd0;
      host_wdata_held <= 24'd0;
      host_go <= '0;
      scale_write <= 1'b0;
      scale_read <= 1'b0;
    end else begin
      if (host_valid) begin
        host_we_held <= host_we;
        host_kernel_held <= host_addr[8];
        host_tap_held <= host_addr[7:0];
        host_wdata_held <= host_wdata;
      end
      for (int c = 0; c < CPGS_PER_STAGE; c++) begin
        host_go[c] <= host_valid && host_addr[12]
                      && ((host_addr[11:9] == 3'(c)) || ((host_addr[11:9] == 3'd7) && host_we));
      end
      scale_write <= host_valid && !host_addr[12] && host_we;
      scale_read <= host_valid && !host_addr[12] && !host_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= '0;
      scale_reading <= '0;
      scale_held <= 12'd0;
      host_rvalid <= 1'b0;
      host_rdata <= 24'd0;
    end else begin
      host_busy <= {host_busy[HOST_LATENCY-3:0], host_valid};
      scale_reading <= {scale_reading[HOST_LATENCY-3:0], host_valid && !host_addr[12] && !host_we};
      if (scale_reading[1]) begin
        scale_held <= scale;
      end
      host_rvalid <= host_busy[HOST_LATENCY-2];
      host_rdata <= host_busy[HOST_LATENCY-2] ? rdata_merge : 24'd0;
    end
  end

  always_comb begin
    rdata_merge = scale_reading[HOST_LATENCY-2] ? {12'd0, scale_held} : 24'd0;
    for (int c = 0; c < CPGS_PER_STAGE; c++) begin
      rdata_merge = rdata_merge | cpg_rdata[c];
    end
  end

endmodule
