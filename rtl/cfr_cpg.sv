module cfr_cpg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_enable,
  input  logic        scan_en,
  input  logic        active,
  input  logic        stopping,
  input  logic        start,
  input  logic [23:0] error_g,
  input  logic [23:0] error_l,
  input  logic        host_go,
  input  logic        host_we,
  input  logic        host_kernel,
  input  logic [7:0]  host_tap,
  input  logic [23:0] host_wdata,
  output logic [19:0] pulse_i,
  output logic [19:0] pulse_q,
  output logic [23:0] host_rdata
);

  logic               gate_open;
  logic               gated_clk;
  logic [3:0]         start_delay;
  logic               playing;
  logic               play_next;
  logic [7:0]         tap_addr;
  logic [7:0]         addr_next;
  logic               memory_enable;
  logic               memory_write;
  logic               memory_kernel;
  logic [23:0]        memory_wdata;
  logic [47:0]        memory_mask;
  logic [47:0]        memory_rdata;
  logic [47:0]        tap;
  logic               tap_read;
  logic               tap_valid;
  logic               product_valid;
  logic               partial_valid;
  logic               pulse_valid;
  logic [3:0]         host_pending;
  logic [2:0]         host_reading;
  logic signed [11:0] error_gi;
  logic signed [11:0] error_gq;
  logic signed [11:0] error_li;
  logic signed [11:0] error_lq;
  logic signed [11:0] tap_gi;
  logic signed [11:0] tap_gq;
  logic signed [11:0] tap_li;
  logic signed [11:0] tap_lq;
  logic signed [23:0] product [8];
  logic signed [24:0] partial_gi;
  logic signed [24:0] partial_li;
  logic signed [24:0] partial_gq;
  logic signed [24:0] partial_lq;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  // clock gate
  assign gate_open = start || (|start_delay) || playing || tap_read || tap_valid || product_valid
                     || partial_valid || pulse_valid || host_go || (|host_pending) || stopping;

  cfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // start pipeline, p+6 to p+9
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 4'd0;
    end else begin
      start_delay <= {start_delay[2:0], start} & {4{active}};
    end
  end

  // playback and host port
  always_comb begin
    play_next = playing && (tap_addr != 8'd255);
    addr_next = tap_addr + 8'd1;
    if (!active) begin
      play_next = 1'b0;
      addr_next = 8'd0;
    end
    if (active && start_delay[1]) begin
      play_next = 1'b1;
      addr_next = 8'd0;
    end
    // the host only accesses in bypass, when nothing plays, so it needs no bypass term here
    if (host_go) begin
      addr_next = host_tap;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      tap_addr <= 8'd0;
      memory_write <= 1'b0;
      memory_kernel <= 1'b0;
      memory_wdata <= 24'd0;
    end else begin
      playing <= play_next;
      if (playing || start_delay[1] || host_go || !active) begin
        tap_addr <= addr_next;
      end
      memory_write <= host_go && host_we;
      if (host_go) begin
        memory_kernel <= host_kernel;
        memory_wdata <= host_wdata;
      end
    end
  end

  // memory enable, no reset
  always_ff @(posedge clk) begin
    memory_enable <= sram_enable && (play_next || host_go);
  end

  assign memory_mask = memory_kernel ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  cfr_sram_kernel u_kernel (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (!memory_write),
    .addr       (tap_addr),
    .write_data ({memory_wdata, memory_wdata}),
    .write_mask (memory_mask),
    .read_data  (memory_rdata)
  );

  // tap capture at the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 48'd0;
    end else begin
      tap <= memory_rdata;
    end
  end

  // tap valid, p+9+k to p+13+k
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read <= 1'b0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      pulse_valid <= 1'b0;
    end else begin
      tap_read <= playing && active;
      tap_valid <= tap_read && active;
      product_valid <= tap_valid && active;
      partial_valid <= product_valid && active;
      pulse_valid <= partial_valid && active;
    end
  end

  // error register, p+10
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_gi <= 12'sd0;
      error_gq <= 12'sd0;
      error_li <= 12'sd0;
      error_lq <= 12'sd0;
    end else if (start_delay[3]) begin
      error_gi <= error_g[11:0];
      error_gq <= error_g[23:12];
      error_li <= error_l[11:0];
      error_lq <= error_l[23:12];
    end
  end

  // p+11+k: eight products
  assign tap_gi = tap[11:0];
  assign tap_gq = tap[23:12];
  assign tap_li = tap[35:24];
  assign tap_lq = tap[47:36];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        product[n] <= 24'sd0;
      end
    end else begin
      product[0] <= error_gi * tap_gi;
      product[1] <= error_gq * tap_gq;
      product[2] <= error_li * tap_li;
      product[3] <= error_lq * tap_lq;
      product[4] <= error_gi * tap_gq;
      product[5] <= error_gq * tap_gi;
      product[6] <= error_li * tap_lq;
      product[7] <= error_lq * tap_li;
    end
  end

  // p+12+k: each kernel's share
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_gi <= 25'sd0;
      partial_li <= 25'sd0;
      partial_gq <= 25'sd0;
      partial_lq <= 25'sd0;
    end else begin
      partial_gi <= 25'(product[0]) - 25'(product[1]);
      partial_li <= 25'(product[2]) - 25'(product[3]);
      partial_gq <= 25'(product[4]) + 25'(product[5]);
      partial_lq <= 25'(product[6]) + 25'(product[7]);
    end
  end

  // p+13+k: complex sum, rounded once
  assign sum_i = 26'(partial_gi) + 26'(partial_li) + 26'sd32;
  assign sum_q = 26'(partial_gq) + 26'(partial_lq) + 26'sd32;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_i <= 20'd0;
      pulse_q <= 20'd0;
    end else if (partial_valid && active) begin
      pulse_i <= 20'(sum_i >>> 6);
      pulse_q <= 20'(sum_q >>> 6);
    end else begin
      pulse_i <= 20'd0;
      pulse_q <= 20'd0;
    end
  end

  // host read return
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 4'd0;
      host_reading <= 3'd0;
      host_rdata <= 24'd0;
    end else begin
      host_pending <= {host_pending[2:0], host_go};
      host_reading <= {host_reading[1:0], host_go && !host_we};
      if (host_reading[2]) begin
        host_rdata <= memory_kernel ? tap[47:24] : tap[23:0];
      end else begin
        host_rdata <= 24'd0;
      end
    end
  end

endmodule
