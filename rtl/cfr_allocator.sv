module cfr_allocator #(
  parameter int CPGS_PER_STAGE = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stage_active,
  input  logic                      budget_exhausted,
  input  logic                      cand_valid,
  input  logic [19:0]               cand_mag2,
  input  logic [19:0]               next_mag2,
  input  logic [7:0]                guard,
  output logic                      alloc,
  output logic [CPGS_PER_STAGE-1:0] alloc_onehot
);

  logic [3:0]                active_history;
  logic [7:0]                distance;
  logic [7:0]                busy_count [CPGS_PER_STAGE];
  logic [CPGS_PER_STAGE-1:0] free;
  logic [CPGS_PER_STAGE-1:0] choice;
  logic                      peak;
  logic                      enabled;
  logic                      spaced;
  logic                      grant;

  // decision
  always_comb begin
    for (int i = 0; i < CPGS_PER_STAGE; i++) begin
      free[i] = busy_count[i] == 8'd0;
    end
  end

  assign choice = free & (~free + CPGS_PER_STAGE'(1));
  assign peak = cand_valid && (cand_mag2 > next_mag2);
  assign enabled = stage_active && (&active_history) && !budget_exhausted;
  assign spaced = distance >= guard;
  assign grant = peak && enabled && spaced && (|free);

  // activity of cycles p-1 to p+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_history <= 4'd0;
    end else begin
      active_history <= {active_history[2:0], stage_active};
    end
  end

  // distance from the last allocated peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 8'd255;
    end else if (!stage_active) begin
      distance <= 8'd255;
    end else if (grant) begin
      distance <= 8'd1;
    end else if (distance != 8'd255) begin
      distance <= distance + 8'd1;
    end
  end

  // busy counters
  for (genvar i = 0; i < CPGS_PER_STAGE; i++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_count[i] <= 8'd0;
      end else if (!stage_active) begin
        busy_count[i] <= 8'd0;
      end else if (grant && choice[i]) begin
        busy_count[i] <= 8'd255;
      end else if (!free[i]) begin
        busy_count[i] <= busy_count[i] - 8'd1;
      end
    end
  end

  // decision registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc <= 1'b0;
      alloc_onehot <= '0;
    end else begin
      alloc <= grant;
      alloc_onehot <= grant ? choice : '0;
    end
  end

endmodule
