module cfr_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic [19:0] threshold,
  input  logic [3:0]  shift,
  input  logic [12:0] split,
  input  logic        scale_write,
  input  logic        scale_read,
  input  logic [5:0]  scale_index,
  input  logic [11:0] scale_wdata,
  output logic        cand_valid,
  output logic [19:0] cand_mag2,
  output logic [19:0] next_mag2,
  output logic [11:0] scale,
  output logic [23:0] error_g,
  output logic [23:0] error_l
);

  logic signed [15:0] sample_i [1:4];
  logic signed [15:0] sample_q [1:4];
  logic        [30:0] square_i;
  logic        [30:0] square_q;
  logic        [19:0] mag2;
  logic        [20:0] excess;
  logic        [20:0] excess_shifted;
  logic        [5:0]  index;
  logic        [11:0] table_entry [64];
  logic        [5:0]  read_index;
  logic signed [11:0] product_i;
  logic signed [11:0] product_q;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [11:0] split_i;
  logic signed [11:0] split_q;
  logic signed [11:0] error_i_hold;
  logic signed [11:0] error_q_hold;
  logic signed [11:0] error_g_i;
  logic signed [11:0] error_g_q;

  // p+1: squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= 31'd0;
      square_q <= 31'd0;
    end else begin
      square_i <= 31'($signed(sample[15:0]) * $signed(sample[15:0]));
      square_q <= 31'($signed(sample[31:16]) * $signed(sample[31:16]));
    end
  end

  // p+2: magnitude squared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag2 <= 20'd0;
    end else begin
      mag2 <= 20'(({1'b0, square_i} + {1'b0, square_q} + 32'd2048) >> 12);
    end
  end

  // p+3: candidate and scale index
  assign excess = {1'b0, mag2} - {1'b0, threshold};
  assign excess_shifted = excess >> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_mag2 <= 20'd0;
      index <= 6'd0;
    end else begin
      cand_valid <= (mag2 > threshold) && (mag2 >= cand_mag2);
      cand_mag2 <= mag2;
      index <= (excess_shifted > 21'd63) ? 6'd63 : excess_shifted[5:0];
    end
  end

  assign next_mag2 = mag2;

  // scale table
  for (genvar n = 0; n < 64; n++) begin : g_table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_entry[n] <= 12'd0;
      end else if (scale_write && (scale_index == 6'(n))) begin
        table_entry[n] <= scale_wdata;
      end
    end
  end

  // p+4: table read, shared with host reads in bypass
  assign read_index = scale_read ? scale_index : index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 12'd0;
    end else begin
      scale <= table_entry[read_index];
    end
  end

  // sample alignment up to p+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 4; n++) begin
        sample_i[n] <= 16'sd0;
        sample_q[n] <= 16'sd0;
      end
    end else begin
      sample_i[1] <= sample[15:0];
      sample_q[1] <= sample[31:16];
      for (int n = 2; n <= 4; n++) begin
        sample_i[n] <= sample_i[n-1];
        sample_q[n] <= sample_q[n-1];
      end
    end
  end

  // p+5: x * s, with the rounding constant of e added in the product
  // only bits 27:16 are stored, because e takes no other bit of the product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 12'sd0;
      product_q <= 12'sd0;
    end else begin
      product_i <= 12'((28'(sample_i[4] * $signed({1'b0, scale})) + 28'sd32768) >>> 16);
      product_q <= 12'((28'(sample_q[4] * $signed({1'b0, scale})) + 28'sd32768) >>> 16);
    end
  end

  // p+6: error, rounded to Q1.11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= 12'sd0;
      error_q <= 12'sd0;
    end else begin
      error_i <= product_i;
      error_q <= product_q;
    end
  end

  // p+7: a * e, with the rounding constant of eG added in the product
  // only bits 23:12 are stored, because eG takes no other bit of the product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_i <= 12'sd0;
      split_q <= 12'sd0;
      error_i_hold <= 12'sd0;
      error_q_hold <= 12'sd0;
    end else begin
      split_i <= 12'(25'($signed({1'b0, split}) * error_i + 25'sd2048) >>> 12);
      split_q <= 12'(25'($signed({1'b0, split}) * error_q + 25'sd2048) >>> 12);
      error_i_hold <= error_i;
      error_q_hold <= error_q;
    end
  end

  // p+8: eG and eL
  assign error_g_i = split_i;
  assign error_g_q = split_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_g <= 24'd0;
      error_l <= 24'd0;
    end else begin
      error_g <= {error_g_q, error_g_i};
      error_l <= {error_q_hold - error_g_q, error_i_hold - error_g_i};
    end
  end

endmodule
