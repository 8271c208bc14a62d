diff --git a/rtl/cfr.sv b/rtl/cfr.sv
index c4e149d..2ae8199 100644
--- a/rtl/cfr.sv
+++ b/rtl/cfr.sv
@@ -97,6 +97,8 @@ module cfr #(
   logic        stage2_energy_valid;
   logic [15:0] stage2_energy_g;
   logic [15:0] stage2_energy_l;
+  logic        stage1_missed;
+  logic        stage2_missed;
 
   // resets
   cfr_reset_sync #(
@@ -174,6 +176,8 @@ module cfr #(
     .energy_g          (energy_g),
     .energy_l          (energy_l),
     .split             (split),
+    .stage1_missed     (stage1_missed),
+    .stage2_missed     (stage2_missed),
     .host_valid        (host_valid),
     .host_we           (host_we),
     .host_addr         (host_addr),
@@ -260,6 +264,7 @@ module cfr #(
     .energy_valid     (stage1_energy_valid),
     .energy_g         (stage1_energy_g),
     .energy_l         (stage1_energy_l),
+    .missed           (stage1_missed),
     .host_valid       (host_valid[0]),
     .host_we          (host_we),
     .host_addr        (host_addr),
@@ -289,6 +294,7 @@ module cfr #(
     .energy_valid     (stage2_energy_valid),
     .energy_g         (stage2_energy_g),
     .energy_l         (stage2_energy_l),
+    .missed           (stage2_missed),
     .host_valid       (host_valid[1]),
     .host_we          (host_we),
     .host_addr        (host_addr),
diff --git a/rtl/cfr_allocator.sv b/rtl/cfr_allocator.sv
index 0e1f7ae..04bc594 100644
--- a/rtl/cfr_allocator.sv
+++ b/rtl/cfr_allocator.sv
@@ -10,7 +10,8 @@ module cfr_allocator #(
   input  logic [19:0]               next_mag2,
   input  logic [7:0]                guard,
   output logic                      alloc,
-  output logic [CPGS_PER_STAGE-1:0] alloc_onehot
+  output logic [CPGS_PER_STAGE-1:0] alloc_onehot,
+  output logic                      missed
 );
 
   logic [3:0]                active_history;
@@ -22,6 +23,7 @@ module cfr_allocator #(
   logic                      enabled;
   logic                      spaced;
   logic                      grant;
+  logic                      counted;
 
   // decision
   always_comb begin
@@ -36,6 +38,9 @@ module cfr_allocator #(
   assign spaced = distance >= guard;
   assign grant = peak && enabled && spaced && (|free);
 
+  // a peak counts as missed only once the detector has refilled, as for allocation
+  assign counted = peak && stage_active && (&active_history) && !grant;
+
   // activity of cycles p-1 to p+2
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -78,9 +83,11 @@ module cfr_allocator #(
     if (!rst_n) begin
       alloc <= 1'b0;
       alloc_onehot <= '0;
+      missed <= 1'b0;
     end else begin
       alloc <= grant;
       alloc_onehot <= grant ? choice : '0;
+      missed <= counted;
     end
   end
 
diff --git a/rtl/cfr_regs.sv b/rtl/cfr_regs.sv
index 8507b90..2f202be 100644
--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -32,6 +32,8 @@ module cfr_regs #(
   input  logic [31:0] energy_g,
   input  logic [31:0] energy_l,
   input  logic [12:0] split,
+  input  logic        stage1_missed,
+  input  logic        stage2_missed,
 
   output logic [1:0]  host_valid,
   output logic        host_we,
@@ -56,8 +58,10 @@ module cfr_regs #(
   localparam logic [15:0] ADDR_ENERGY_G = 16'h0012;
   localparam logic [15:0] ADDR_ENERGY_L = 16'h0013;
   localparam logic [15:0] ADDR_SPLIT = 16'h0014;
+  localparam logic [15:0] ADDR_MISSED_S1 = 16'h0015;
+  localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
 
-  localparam logic [31:0] ID_VALUE = {16'hCF52, 8'h01, 8'(CPGS_PER_STAGE)};
+  localparam logic [31:0] ID_VALUE = {16'hCF52, 8'h02, 8'(CPGS_PER_STAGE)};
   localparam logic [2:0] CPG_BROADCAST = 3'd7;
 
   typedef enum logic [1:0] {
@@ -99,6 +103,11 @@ module cfr_regs #(
   logic [3:0]  stage2_shift_q;
   logic [7:0]  stage2_guard_q;
 
+  logic [15:0] stage1_missed_count_q;
+  logic [15:0] stage2_missed_count_q;
+  logic [15:0] stage1_missed_q;
+  logic [15:0] stage2_missed_q;
+
   logic [1:0]  host_valid_q;
   logic        host_we_q;
   logic [12:0] host_addr_q;
@@ -166,6 +175,14 @@ module cfr_regs #(
         register_read_only = 1'b1;
         register_value[12:0] = split;
       end
+      ADDR_MISSED_S1: begin
+        register_read_only = 1'b1;
+        register_value[15:0] = stage1_missed_q;
+      end
+      ADDR_MISSED_S2: begin
+        register_read_only = 1'b1;
+        register_value[15:0] = stage2_missed_q;
+      end
       default: register_hit = 1'b0;
     endcase
   end
@@ -329,6 +346,28 @@ module cfr_regs #(
     end
   end
 
+  // uncancelled peaks of each stage, counted per window
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1_missed_count_q <= '0;
+      stage2_missed_count_q <= '0;
+      stage1_missed_q <= '0;
+      stage2_missed_q <= '0;
+    end else if (strobe) begin
+      stage1_missed_count_q <= 16'(stage1_missed);
+      stage2_missed_count_q <= 16'(stage2_missed);
+      stage1_missed_q <= stage1_missed_count_q;
+      stage2_missed_q <= stage2_missed_count_q;
+    end else begin
+      if (stage1_missed && !(&stage1_missed_count_q)) begin
+        stage1_missed_count_q <= stage1_missed_count_q + 16'd1;
+      end
+      if (stage2_missed && !(&stage2_missed_count_q)) begin
+        stage2_missed_count_q <= stage2_missed_count_q + 16'd1;
+      end
+    end
+  end
+
   assign acknowledge = acknowledge_q;
   assign core_ready = core_ready_q;
   assign read_error = read_error_q;
diff --git a/rtl/cfr_stage.sv b/rtl/cfr_stage.sv
index 6005348..4e4f068 100644
--- a/rtl/cfr_stage.sv
+++ b/rtl/cfr_stage.sv
@@ -19,6 +19,7 @@ module cfr_stage #(
   output logic        energy_valid,
   output logic [15:0] energy_g,
   output logic [15:0] energy_l,
+  output logic        missed,
   input  logic        host_valid,
   input  logic        host_we,
   input  logic [12:0] host_addr,
@@ -179,7 +180,8 @@ module cfr_stage #(
     .next_mag2        (next_mag2),
     .guard            (guard_delay[1]),
     .alloc            (alloc),
-    .alloc_onehot     (alloc_onehot)
+    .alloc_onehot     (alloc_onehot),
+    .missed           (missed)
   );
 
   // broadcast registers
