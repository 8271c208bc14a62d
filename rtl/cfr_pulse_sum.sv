module cfr_pulse_sum #(
  parameter int CPGS_PER_STAGE = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         active,
  input  logic [CPGS_PER_STAGE*20-1:0] pulse_i,
  input  logic [CPGS_PER_STAGE*20-1:0] pulse_q,
  input  logic                         sample_valid,
  input  logic [31:0]                  sample,
  output logic                         out_valid,
  output logic [31:0]                  out_data
);

  // two groups keep the register's adders at most three pulses deep for 2 to 5 CPGs
  localparam int FIRST_GROUP = (CPGS_PER_STAGE + 1) / 2;

  logic signed [22:0] group_i [2];
  logic signed [22:0] group_q [2];
  logic signed [22:0] first_i [2];
  logic signed [22:0] first_q [2];
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;
  logic        [15:0] result_i;
  logic        [15:0] result_q;

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // p+14+k: two group sums
  always_comb begin
    group_i[0] = 23'sd0;
    group_q[0] = 23'sd0;
    group_i[1] = 23'sd0;
    group_q[1] = 23'sd0;
    for (int c = 0; c < CPGS_PER_STAGE; c++) begin
      if (c < FIRST_GROUP) begin
        group_i[0] = group_i[0] + 23'($signed(pulse_i[c*20 +: 20]));
        group_q[0] = group_q[0] + 23'($signed(pulse_q[c*20 +: 20]));
      end else begin
        group_i[1] = group_i[1] + 23'($signed(pulse_i[c*20 +: 20]));
        group_q[1] = group_q[1] + 23'($signed(pulse_q[c*20 +: 20]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        first_i[n] <= 23'sd0;
        first_q[n] <= 23'sd0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        first_i[n] <= active ? group_i[n] : 23'sd0;
        first_q[n] <= active ? group_q[n] : 23'sd0;
      end
    end
  end

  // p+15+k: subtract both groups and saturate
  assign difference_i = 24'($signed(sample[15:0])) - 24'(first_i[0]) - 24'(first_i[1]);
  assign difference_q = 24'($signed(sample[31:16])) - 24'(first_q[0]) - 24'(first_q[1]);
  assign result_i = saturate(difference_i);
  assign result_q = saturate(difference_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= sample_valid;
      out_data <= sample_valid ? {result_q, result_i} : 32'd0;
    end
  end

endmodule
