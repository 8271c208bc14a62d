module cfr_budget (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,

  input  logic        stage1_energy_valid,
  input  logic [15:0] stage1_energy_g,
  input  logic [15:0] stage1_energy_l,
  input  logic        stage2_energy_valid,
  input  logic [15:0] stage2_energy_g,
  input  logic [15:0] stage2_energy_l,

  input  logic        budget_write,
  input  logic [31:0] budget_g_shadow,
  input  logic [31:0] budget_l_shadow,
  output logic        budget_pending,

  output logic [12:0] split,
  output logic        both_exhausted,
  output logic        g_exhausted,
  output logic        l_exhausted,
  output logic [31:0] energy_g,
  output logic [31:0] energy_l
);

  localparam logic [12:0] SPLIT_ONE = 13'd4096;
  localparam logic [12:0] SPLIT_HALF = 13'd2048;
  localparam logic [3:0] LAST_PHASE = 4'd15;

  logic [15:0] charge_g1_q;
  logic [15:0] charge_l1_q;
  logic [15:0] charge_g2_q;
  logic [15:0] charge_l2_q;
  logic [16:0] charge_g;
  logic [16:0] charge_l;

  logic [31:0] total_g_q;
  logic [31:0] total_l_q;
  logic [32:0] total_g_sum;
  logic [32:0] total_l_sum;
  logic [31:0] energy_g_q;
  logic [31:0] energy_l_q;

  logic [31:0] budget_g_q;
  logic [31:0] budget_l_q;
  logic [31:0] budget_g_next;
  logic [31:0] budget_l_next;
  logic [31:0] remaining_g_q;
  logic [31:0] remaining_l_q;
  logic [31:0] base_g;
  logic [31:0] base_l;
  logic        zero_g_next;
  logic        zero_l_next;
  logic        zero_g_q;
  logic        zero_l_q;
  logic        both_exhausted_q;

  logic        budget_pending_q;
  logic        commit;
  logic [12:0] ratio_q;
  logic        ratio_valid_q;

  logic [3:0]  phase_q;
  logic [33:0] window_remainder_q;
  logic [32:0] window_divisor_q;
  logic [13:0] window_quotient_q;
  logic        window_valid_q;
  logic [34:0] window_step;

  logic        shadow_busy_q;
  logic [3:0]  shadow_phase_q;
  logic [33:0] shadow_remainder_q;
  logic [32:0] shadow_divisor_q;
  logic [13:0] shadow_quotient_q;
  logic        shadow_valid_q;
  logic        shadow_ready_q;
  logic [12:0] shadow_ratio_q;
  logic        shadow_ratio_valid_q;
  logic [34:0] shadow_step;

  logic [12:0] split_q;

  // restoring step, giving the quotient bit above the doubled remainder
  function automatic logic [34:0] divide_step(input logic [33:0] remainder, input logic [32:0] divisor);
    logic [34:0] trial;
    logic [33:0] kept;
    trial = {1'b0, remainder} - {2'b00, divisor};
    kept = trial[34] ? remainder : trial[33:0];
    return {~trial[34], kept << 1};
  endfunction

  // round(q / 2) half up, where q = floor(8192 * RG / (RG + RL)) is at most 8192
  function automatic logic [12:0] round_ratio(input logic [13:0] quotient);
    return 13'((quotient + 14'd1) >> 1);
  endfunction

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_g1_q <= '0;
      charge_l1_q <= '0;
      charge_g2_q <= '0;
      charge_l2_q <= '0;
    end else begin
      charge_g1_q <= stage1_energy_valid ? stage1_energy_g : '0;
      charge_l1_q <= stage1_energy_valid ? stage1_energy_l : '0;
      charge_g2_q <= stage2_energy_valid ? stage2_energy_g : '0;
      charge_l2_q <= stage2_energy_valid ? stage2_energy_l : '0;
    end
  end

  assign charge_g = {1'b0, charge_g1_q} + {1'b0, charge_g2_q};
  assign charge_l = {1'b0, charge_l1_q} + {1'b0, charge_l2_q};

  // window totals and snapshots
  assign total_g_sum = {1'b0, total_g_q} + {16'd0, charge_g};
  assign total_l_sum = {1'b0, total_l_q} + {16'd0, charge_l};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_g_q <= '0;
      total_l_q <= '0;
      energy_g_q <= '0;
      energy_l_q <= '0;
    end else if (strobe) begin
      total_g_q <= {15'd0, charge_g};
      total_l_q <= {15'd0, charge_l};
      energy_g_q <= total_g_q;
      energy_l_q <= total_l_q;
    end else begin
      total_g_q <= total_g_sum[32] ? '1 : total_g_sum[31:0];
      total_l_q <= total_l_sum[32] ? '1 : total_l_sum[31:0];
    end
  end

  // budgets in force
  assign commit = strobe && budget_pending_q && shadow_ready_q;
  assign budget_g_next = commit ? budget_g_shadow : budget_g_q;
  assign budget_l_next = commit ? budget_l_shadow : budget_l_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_g_q <= '1;
      budget_l_q <= '1;
      ratio_q <= SPLIT_HALF;
      ratio_valid_q <= 1'b1;
    end else if (commit) begin
      budget_g_q <= budget_g_shadow;
      budget_l_q <= budget_l_shadow;
      ratio_q <= shadow_ratio_q;
      ratio_valid_q <= shadow_ratio_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_pending_q <= 1'b0;
    end else if (budget_write) begin
      budget_pending_q <= 1'b1;
    end else if (commit) begin
      budget_pending_q <= 1'b0;
    end
  end

  // remaining budgets are kept as registers beside the totals, which lets the zero flags and
  // the both-exhausted flag show the state of their own cycle with no subtract behind the totals
  assign base_g = strobe ? budget_g_next : remaining_g_q;
  assign base_l = strobe ? budget_l_next : remaining_l_q;
  assign zero_g_next = base_g <= {15'd0, charge_g};
  assign zero_l_next = base_l <= {15'd0, charge_l};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_g_q <= '1;
      remaining_l_q <= '1;
      zero_g_q <= 1'b0;
      zero_l_q <= 1'b0;
      both_exhausted_q <= 1'b0;
    end else begin
      remaining_g_q <= zero_g_next ? '0 : base_g - {15'd0, charge_g};
      remaining_l_q <= zero_l_next ? '0 : base_l - {15'd0, charge_l};
      zero_g_q <= zero_g_next;
      zero_l_q <= zero_l_next;
      both_exhausted_q <= zero_g_next && zero_l_next;
    end
  end

  // window divider: takes RG and RL in phase 0, steps in phases 1 to 14, delivers in phase 15
  assign window_step = divide_step(window_remainder_q, window_divisor_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      window_remainder_q <= '0;
      window_divisor_q <= '0;
      window_quotient_q <= '0;
      window_valid_q <= 1'b0;
    end else begin
      phase_q <= strobe ? '0 : phase_q + 4'd1;
      if (phase_q == '0) begin
        window_remainder_q <= {2'b00, remaining_g_q};
        window_divisor_q <= {1'b0, remaining_g_q} + {1'b0, remaining_l_q};
        window_quotient_q <= '0;
        window_valid_q <= !(zero_g_q && zero_l_q);
      end else if (phase_q != LAST_PHASE) begin
        window_remainder_q <= window_step[33:0];
        window_quotient_q <= {window_quotient_q[12:0], window_step[34]};
      end
    end
  end

  // shadow divider: r0 of the written budgets, restarted by every budget write
  assign shadow_step = divide_step(shadow_remainder_q, shadow_divisor_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_busy_q <= 1'b0;
      shadow_phase_q <= '0;
      shadow_remainder_q <= '0;
      shadow_divisor_q <= '0;
      shadow_quotient_q <= '0;
      shadow_valid_q <= 1'b0;
      shadow_ready_q <= 1'b0;
      shadow_ratio_q <= SPLIT_HALF;
      shadow_ratio_valid_q <= 1'b1;
    end else if (budget_write) begin
      shadow_busy_q <= 1'b1;
      shadow_phase_q <= '0;
      shadow_ready_q <= 1'b0;
    end else if (shadow_busy_q) begin
      shadow_phase_q <= shadow_phase_q + 4'd1;
      if (shadow_phase_q == '0) begin
        shadow_remainder_q <= {2'b00, budget_g_shadow};
        shadow_divisor_q <= {1'b0, budget_g_shadow} + {1'b0, budget_l_shadow};
        shadow_quotient_q <= '0;
        shadow_valid_q <= budget_g_shadow != '0 || budget_l_shadow != '0;
      end else if (shadow_phase_q != LAST_PHASE) begin
        shadow_remainder_q <= shadow_step[33:0];
        shadow_quotient_q <= {shadow_quotient_q[12:0], shadow_step[34]};
      end else begin
        shadow_ratio_q <= round_ratio(shadow_quotient_q);
        shadow_ratio_valid_q <= shadow_valid_q;
        shadow_ready_q <= 1'b1;
        shadow_busy_q <= 1'b0;
      end
    end
  end

  // split, in order of priority
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_q <= SPLIT_HALF;
    end else if (strobe) begin
      if (commit && shadow_ratio_valid_q) begin
        split_q <= shadow_ratio_q;
      end else if (!commit && ratio_valid_q) begin
        split_q <= ratio_q;
      end
    end else if (zero_g_q && !zero_l_q) begin
      split_q <= '0;
    end else if (zero_l_q && !zero_g_q) begin
      split_q <= SPLIT_ONE;
    end else if (!zero_g_q && !zero_l_q && phase_q == LAST_PHASE && window_valid_q) begin
      split_q <= round_ratio(window_quotient_q);
    end
  end

  assign budget_pending = budget_pending_q;
  assign split = split_q;
  assign both_exhausted = both_exhausted_q;
  assign g_exhausted = zero_g_q;
  assign l_exhausted = zero_l_q;
  assign energy_g = energy_g_q;
  assign energy_l = energy_l_q;

endmodule
