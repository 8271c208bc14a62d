module cfr_regs #(
  parameter int CPGS_PER_STAGE = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic        core_ready,
  output logic        read_error,
  output logic [31:0] read_data,

  input  logic        strobe,
  output logic        bypass,
  output logic        stage2_enable,
  output logic [19:0] stage1_threshold,
  output logic [3:0]  stage1_shift,
  output logic [7:0]  stage1_guard,
  output logic [19:0] stage2_threshold,
  output logic [3:0]  stage2_shift,
  output logic [7:0]  stage2_guard,

  output logic        budget_write,
  output logic [31:0] budget_g,
  output logic [31:0] budget_l,
  input  logic        budget_pending,
  input  logic        g_exhausted,
  input  logic        l_exhausted,
  input  logic [31:0] energy_g,
  input  logic [31:0] energy_l,
  input  logic [12:0] split,

  output logic [1:0]  host_valid,
  output logic        host_we,
  output logic [12:0] host_addr,
  output logic [23:0] host_wdata,
  input  logic [1:0]  host_rvalid,
  input  logic [23:0] stage1_host_rdata,
  input  logic [23:0] stage2_host_rdata
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_S1_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_S1_SHIFT = 16'h0005;
  localparam logic [15:0] ADDR_S1_GUARD = 16'h0006;
  localparam logic [15:0] ADDR_S2_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_S2_SHIFT = 16'h0009;
  localparam logic [15:0] ADDR_S2_GUARD = 16'h000A;
  localparam logic [15:0] ADDR_BUDGET_G = 16'h0010;
  localparam logic [15:0] ADDR_BUDGET_L = 16'h0011;
  localparam logic [15:0] ADDR_ENERGY_G = 16'h0012;
  localparam logic [15:0] ADDR_ENERGY_L = 16'h0013;
  localparam logic [15:0] ADDR_SPLIT = 16'h0014;

  localparam logic [31:0] ID_VALUE = {16'hCF52, 8'h01, 8'(CPGS_PER_STAGE)};
  localparam logic [2:0] CPG_BROADCAST = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    HOST,
    ANSWER
  } access_state_t;

  access_state_t state_q;

  logic        request_sync;
  logic        access_we_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        acknowledge_q;
  logic        core_ready_q;
  logic        read_error_q;
  logic [31:0] read_data_q;

  logic        bypass_shadow_q;
  logic        stage2_enable_shadow_q;
  logic [19:0] stage1_threshold_shadow_q;
  logic [3:0]  stage1_shift_shadow_q;
  logic [7:0]  stage1_guard_shadow_q;
  logic [19:0] stage2_threshold_shadow_q;
  logic [3:0]  stage2_shift_shadow_q;
  logic [7:0]  stage2_guard_shadow_q;
  logic [31:0] budget_g_shadow_q;
  logic [31:0] budget_l_shadow_q;
  logic        pending_q;

  logic        bypass_q;
  logic        stage2_enable_q;
  logic [19:0] stage1_threshold_q;
  logic [3:0]  stage1_shift_q;
  logic [7:0]  stage1_guard_q;
  logic [19:0] stage2_threshold_q;
  logic [3:0]  stage2_shift_q;
  logic [7:0]  stage2_guard_q;

  logic [1:0]  host_valid_q;
  logic        host_we_q;
  logic [12:0] host_addr_q;
  logic [23:0] host_wdata_q;

  logic        register_hit;
  logic        register_read_only;
  logic [31:0] register_value;
  logic        scale_hit;
  logic        kernel_hit;
  logic [2:0]  kernel_cpg;
  logic        kernel_cpg_legal;
  logic        memory_hit;
  logic        refused;
  logic        host_access;
  logic        host_stage;
  logic        register_write;
  logic        host_answer;
  logic [23:0] host_rdata;
  logic [31:0] host_read_value;

  // request level from the front end
  cfr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // register map
  always_comb begin
    register_hit = 1'b1;
    register_read_only = 1'b0;
    register_value = '0;
    case (access_addr_q)
      ADDR_ID: begin
        register_read_only = 1'b1;
        register_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        register_value[0] = bypass_shadow_q;
        register_value[1] = stage2_enable_shadow_q;
      end
      ADDR_STATUS: begin
        register_read_only = 1'b1;
        register_value[5:0] = {l_exhausted, g_exhausted, budget_pending, pending_q, stage2_enable_q, bypass_q};
      end
      ADDR_S1_THRESHOLD: register_value[19:0] = stage1_threshold_shadow_q;
      ADDR_S1_SHIFT: register_value[3:0] = stage1_shift_shadow_q;
      ADDR_S1_GUARD: register_value[7:0] = stage1_guard_shadow_q;
      ADDR_S2_THRESHOLD: register_value[19:0] = stage2_threshold_shadow_q;
      ADDR_S2_SHIFT: register_value[3:0] = stage2_shift_shadow_q;
      ADDR_S2_GUARD: register_value[7:0] = stage2_guard_shadow_q;
      ADDR_BUDGET_G: register_value = budget_g_shadow_q;
      ADDR_BUDGET_L: register_value = budget_l_shadow_q;
      ADDR_ENERGY_G: begin
        register_read_only = 1'b1;
        register_value = energy_g;
      end
      ADDR_ENERGY_L: begin
        register_read_only = 1'b1;
        register_value = energy_l;
      end
      ADDR_SPLIT: begin
        register_read_only = 1'b1;
        register_value[12:0] = split;
      end
      default: register_hit = 1'b0;
    endcase
  end

  // scale tables and kernels
  assign scale_hit = access_addr_q[15:7] == 9'h002;
  assign kernel_hit = access_addr_q[15:13] == 3'b100;
  assign kernel_cpg = access_addr_q[11:9];
  assign kernel_cpg_legal = kernel_cpg < 3'(CPGS_PER_STAGE) || (kernel_cpg == CPG_BROADCAST && access_we_q);
  assign memory_hit = scale_hit || kernel_hit;
  assign host_stage = kernel_hit ? access_addr_q[12] : access_addr_q[6];

  // refusals
  assign refused = !(register_hit || memory_hit)
                || (register_hit && register_read_only && access_we_q)
                || (memory_hit && !bypass_q)
                || (kernel_hit && !kernel_cpg_legal);

  assign host_access = memory_hit && !refused;
  assign register_write = state_q == PERFORM && register_hit && access_we_q && !refused;
  assign budget_write = register_write && (access_addr_q == ADDR_BUDGET_G || access_addr_q == ADDR_BUDGET_L);

  // access sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      acknowledge_q <= 1'b0;
      access_we_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
      host_valid_q <= '0;
      host_we_q <= 1'b0;
      host_addr_q <= '0;
      host_wdata_q <= '0;
    end else begin
      host_valid_q <= '0;
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            access_we_q <= held_we;
            access_addr_q <= held_addr;
            access_wdata_q <= held_wdata;
            state_q <= PERFORM;
          end
        end
        PERFORM: begin
          if (host_access) begin
            host_valid_q[host_stage] <= 1'b1;
            host_we_q <= access_we_q;
            host_addr_q <= kernel_hit ? {1'b1, access_addr_q[11:0]} : {7'd0, access_addr_q[5:0]};
            host_wdata_q <= kernel_hit ? access_wdata_q[23:0] : {12'd0, access_wdata_q[11:0]};
            state_q <= HOST;
          end else begin
            acknowledge_q <= 1'b1;
            state_q <= ANSWER;
          end
        end
        HOST: begin
          if (host_answer) begin
            acknowledge_q <= 1'b1;
            state_q <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // response of the stage
  assign host_answer = state_q == HOST && host_rvalid != 2'b00;
  assign host_rdata = host_rvalid[1] ? stage2_host_rdata : stage1_host_rdata;
  assign host_read_value = kernel_hit ? {8'd0, host_rdata} : {20'd0, host_rdata[11:0]};

  // read data, held without reset for the front end
  always_ff @(posedge clk) begin
    if (state_q == PERFORM && !host_access) begin
      read_error_q <= refused;
      read_data_q <= refused || access_we_q ? '0 : register_value;
    end else if (host_answer) begin
      read_error_q <= 1'b0;
      read_data_q <= access_we_q ? '0 : host_read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_shadow_q <= 1'b1;
      stage2_enable_shadow_q <= 1'b1;
      stage1_threshold_shadow_q <= '1;
      stage1_shift_shadow_q <= '0;
      stage1_guard_shadow_q <= '0;
      stage2_threshold_shadow_q <= '1;
      stage2_shift_shadow_q <= '0;
      stage2_guard_shadow_q <= '0;
      budget_g_shadow_q <= '1;
      budget_l_shadow_q <= '1;
    end else if (register_write) begin
      case (access_addr_q)
        ADDR_CTRL: begin
          bypass_shadow_q <= access_wdata_q[0];
          stage2_enable_shadow_q <= access_wdata_q[1];
        end
        ADDR_S1_THRESHOLD: stage1_threshold_shadow_q <= access_wdata_q[19:0];
        ADDR_S1_SHIFT: stage1_shift_shadow_q <= access_wdata_q[3:0];
        ADDR_S1_GUARD: stage1_guard_shadow_q <= access_wdata_q[7:0];
        ADDR_S2_THRESHOLD: stage2_threshold_shadow_q <= access_wdata_q[19:0];
        ADDR_S2_SHIFT: stage2_shift_shadow_q <= access_wdata_q[3:0];
        ADDR_S2_GUARD: stage2_guard_shadow_q <= access_wdata_q[7:0];
        ADDR_BUDGET_G: budget_g_shadow_q <= access_wdata_q;
        ADDR_BUDGET_L: budget_l_shadow_q <= access_wdata_q;
        default: ;
      endcase
    end
  end

  // a write in the strobe cycle stays pending for the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (register_write) begin
      pending_q <= 1'b1;
    end else if (strobe) begin
      pending_q <= 1'b0;
    end
  end

  // settings in force, committed at the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q <= 1'b1;
      stage2_enable_q <= 1'b1;
      stage1_threshold_q <= '1;
      stage1_shift_q <= '0;
      stage1_guard_q <= '0;
      stage2_threshold_q <= '1;
      stage2_shift_q <= '0;
      stage2_guard_q <= '0;
    end else if (strobe) begin
      bypass_q <= bypass_shadow_q;
      stage2_enable_q <= stage2_enable_shadow_q;
      stage1_threshold_q <= stage1_threshold_shadow_q;
      stage1_shift_q <= stage1_shift_shadow_q;
      stage1_guard_q <= stage1_guard_shadow_q;
      stage2_threshold_q <= stage2_threshold_shadow_q;
      stage2_shift_q <= stage2_shift_shadow_q;
      stage2_guard_q <= stage2_guard_shadow_q;
    end
  end

  assign acknowledge = acknowledge_q;
  assign core_ready = core_ready_q;
  assign read_error = read_error_q;
  assign read_data = read_data_q;
  assign bypass = bypass_q;
  assign stage2_enable = stage2_enable_q;
  assign stage1_threshold = stage1_threshold_q;
  assign stage1_shift = stage1_shift_q;
  assign stage1_guard = stage1_guard_q;
  assign stage2_threshold = stage2_threshold_q;
  assign stage2_shift = stage2_shift_q;
  assign stage2_guard = stage2_guard_q;
  assign budget_g = budget_g_shadow_q;
  assign budget_l = budget_l_shadow_q;
  assign host_valid = host_valid_q;
  assign host_we = host_we_q;
  assign host_addr = host_addr_q;
  assign host_wdata = host_wdata_q;

endmodule
