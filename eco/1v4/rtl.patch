--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -62,7 +62,7 @@
   localparam logic [15:0] ADDR_MISSED_S1 = 16'h0015;
   localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
 
-  localparam logic [31:0] ID_VALUE = {16'hCF52, 8'h02, 8'(CPGS_PER_STAGE)};
+  localparam logic [31:0] ID_VALUE = {16'hCF52, 8'h03, 8'(CPGS_PER_STAGE)};
   localparam logic [2:0] CPG_BROADCAST = 3'd7;
 
   typedef enum logic [1:0] {
@@ -201,13 +201,13 @@
   assign host_stage = kernel_hit ? access_addr_q[12] : access_addr_q[6];
 
   // refusals
+  // a write to a read-only register is answered without an error and changes nothing
   assign refused = !(register_hit || memory_hit)
-                || (register_hit && register_read_only && access_we_q)
                 || (memory_hit && !bypass_q)
                 || (kernel_hit && !kernel_cpg_legal);
 
   assign host_access = memory_hit && !refused;
-  assign register_write = state_q == PERFORM && register_hit && access_we_q && !refused;
+  assign register_write = state_q == PERFORM && register_hit && !register_read_only && access_we_q && !refused;
   assign budget_write = register_write && (access_addr_q == ADDR_BUDGET_G || access_addr_q == ADDR_BUDGET_L);
 
   // access clock, open from the synchronized request until the sequencer is idle again
