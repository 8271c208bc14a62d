diff --git a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -64,7 +64,7 @@
 
 
 def id_value(cpgs=CPGS_PER_STAGE):
-    return 0xCF520200 | cpgs
+    return 0xCF520300 | cpgs
 
 
 def round_shift(value, bits):
@@ -643,8 +643,9 @@
             ADDR_MISSED_S1: lambda: registers.missed[0],
             ADDR_MISSED_S2: lambda: registers.missed[1],
         }
+        # a write to a read-only register is acknowledged without an error and has no effect
         if address in read_only:
-            return refused if write else (False, read_only[address]())
+            return (False, 0) if write else (False, read_only[address]())
 
         if ADDR_S1_SCALE <= address < ADDR_S1_SCALE + 2 * SCALE_ENTRIES:
             if not registers.bypass():
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,10 @@
 THRESHOLD = 0x10000
 SHIFT = 13
 
+# a write to one of these is acknowledged without an error and has no effect
+READ_ONLY = (ADDR_ID, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT, ADDR_MISSED_S1,
+             ADDR_MISSED_S2)
+
 # host timing in core cycles from the start of an operation. A register access takes about nine
 # clk_cfg cycles and a kernel access ten, and the early and late profiles bound them on each side.
 PROFILES = {
@@ -477,7 +481,8 @@
         case.bump(cycle, case.rnd.uniform(0.6, 0.95))
         cycle += case.rnd.randint(18, 40)
 
-    # both counts after every strobe, and refused writes to them in mid-window
+    # both counts after every strobe, and writes to them in mid-window, which are acknowledged
+    # without an error and leave them as they are
     for strobe in range(start + 300, last + 600, 300):
         case.strobe(strobe)
     for strobe in range(start, last + 600, 300):
@@ -724,9 +729,8 @@
         case.read(address)
     case.read(ADDR_STATUS)
 
-    # read-only and unmapped
-    for address in (ADDR_ID, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT,
-                    ADDR_MISSED_S1, ADDR_MISSED_S2):
+    # read-only, where a write is acknowledged without an error and has no effect, and unmapped
+    for address in READ_ONLY:
         case.write(address, 0xFFFFFFFF)
         case.read(address)
     for address in (0x0003, 0x0007, 0x000B, 0x000F, 0x0017, 0x00FF, 0x0180, 0x7FFF,
@@ -788,8 +792,24 @@
     case.read(kernel_address(0, 0, KERNEL_GSM, 255))
     case.read(ADDR_ENERGY_G)
     case.read(ADDR_ENERGY_L)
+
+    # with nothing pending, writes to the read-only registers leave PENDING clear and every
+    # register as it was
+    case.read(ADDR_STATUS)
+    for address in READ_ONLY:
+        case.write(address, 0x5A5A5A5A ^ address)
+    case.read(ADDR_STATUS)
+    for address in READ_ONLY:
+        case.read(address)
     case.extend(max(leave + 1200, case.finish()) + LATENCY + 20)
     case.simulate()
+    reads = [case.results[number] for number, op in enumerate(case.ops) if op.kind == OP_READ]
+    writes = [case.results[number] for number, op in enumerate(case.ops) if op.kind == OP_WRITE]
+    status = reads[-len(READ_ONLY) - 2]
+    expect(status == reads[-len(READ_ONLY) - 1] and not status[0] and not status[1] & STATUS_PENDING,
+           case, "STATUS %s and %s around the read-only writes" % (status, reads[-len(READ_ONLY) - 1]))
+    expect(writes[-len(READ_ONLY):] == [(False, 0)] * len(READ_ONLY), case,
+           "read-only writes answered %s" % writes[-len(READ_ONLY):])
     return case
 
 
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,12 +4,13 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from cfr_model import (  # noqa: E402
-    ADDR_BUDGET_G, ADDR_BUDGET_L, ADDR_CTRL, ADDR_ID, ADDR_KERNEL, ADDR_MISSED_S1,
-    ADDR_MISSED_S2, ADDR_S1_SCALE, ADDR_S1_SHIFT, ADDR_S1_THRESHOLD, ADDR_S2_THRESHOLD,
-    Allocator, BROADCAST_CPG, BudgetTracker, CPGS_PER_STAGE, CENTRE_TAP, LATENCY,
-    MISSED_LIMIT, RegisterFile, Simulation, TAPS, cancellation_errors, error_energy,
-    magnitude2, pack_sample, pack_tap, round_shift, saturate, scale_entry, split_error,
-    split_ratio,
+    ADDR_BUDGET_G, ADDR_BUDGET_L, ADDR_CTRL, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_ID, ADDR_KERNEL,
+    ADDR_MISSED_S1, ADDR_MISSED_S2, ADDR_S1_SCALE, ADDR_S1_SHIFT, ADDR_S1_THRESHOLD,
+    ADDR_S2_THRESHOLD, ADDR_SPLIT, ADDR_STATUS, Allocator, BROADCAST_CPG, BudgetTracker,
+    CPGS_PER_STAGE, CENTRE_TAP, LATENCY, MISSED_LIMIT, RegisterFile, SETTING_FIELDS,
+    STATUS_G_EXHAUSTED, STATUS_L_EXHAUSTED, STATUS_STAGE2_EN, Simulation, TAPS,
+    cancellation_errors, error_energy, magnitude2, pack_sample, pack_tap, round_shift, saturate,
+    scale_entry, split_error, split_ratio,
 )
 
 THRESHOLD = 0x10000
@@ -304,9 +305,74 @@
 
 
 def test_missed_registers_read_only():
+    # a write is acknowledged without an error and leaves the snapshot as it was
     simulation, _ = missed_run([100, 120], [250])
     block = simulation.block
-    assert block.access(True, ADDR_MISSED_S1, 0x1234) == (True, 0)
-    assert block.access(True, ADDR_MISSED_S2, 0x1234) == (True, 0)
+    assert block.access(True, ADDR_MISSED_S1, 0x1234) == (False, 0)
+    assert block.access(True, ADDR_MISSED_S2, 0x1234) == (False, 0)
     assert block.probe(False, ADDR_MISSED_S1) == (False, 2)
-    assert block.access(False, ADDR_ID) == (False, 0xCF520205)
+    assert block.access(False, ADDR_ID) == (False, 0xCF520305)
+
+
+READ_ONLY = (ADDR_ID, ADDR_STATUS, ADDR_ENERGY_G, ADDR_ENERGY_L, ADDR_SPLIT, ADDR_MISSED_S1,
+             ADDR_MISSED_S2)
+
+
+def read_all(block):
+    return {address: block.probe(False, address) for address in READ_ONLY + tuple(SETTING_FIELDS)
+            + (ADDR_BUDGET_G, ADDR_BUDGET_L)}
+
+
+def test_read_only_write_has_no_effect():
+    # after a window with missed peaks, so that the snapshots are not zero
+    simulation, _ = missed_run([100, 120], [250])
+    block = simulation.block
+    block.clock(0)
+    before = read_all(block)
+    # stage two enabled, both budgets zero and used up, nothing pending
+    assert before[ADDR_STATUS] == (False, STATUS_STAGE2_EN | STATUS_G_EXHAUSTED | STATUS_L_EXHAUSTED)
+    assert before[ADDR_MISSED_S1] == (False, 2)
+    for address in READ_ONLY:
+        for data in (0, 0xFFFFFFFF, 0x5A5A5A5A):
+            assert block.access(True, address, data) == (False, 0), hex(address)
+            assert block.registers.write is None and block.tracker.write is None
+            block.clock(0)
+            assert read_all(block) == before, hex(address)
+    assert not block.registers.pending
+
+
+def test_read_only_write_in_the_strobe_cycle():
+    # the strobe clears PENDING and takes the snapshots; a write in its cycle changes neither
+    strobe = 400
+    reads = [(strobe + 20, ADDR_STATUS), (strobe + 21, ADDR_MISSED_S1)]
+    _, clean = missed_run([100, 120, 300, 320, 340], [250, strobe], reads=reads)
+    assert clean == [(False, STATUS_STAGE2_EN | STATUS_G_EXHAUSTED | STATUS_L_EXHAUSTED), (False, 3)]
+    for address in READ_ONLY:
+        for offset in (-1, 0, 1):
+            simulation, results = missed_run([100, 120, 300, 320, 340], [250, strobe],
+                                             reads=reads + [(strobe + offset, address)])
+            written = Simulation(simulation.stim, [access if access[0] != strobe + offset
+                                                   else (strobe + offset, True, address, 0xFFFFFFFF)
+                                                   for access in simulation.accesses]).run()
+            answers = dict(zip((access[0] for access in written.accesses), written.results))
+            assert answers[strobe + offset] == (False, 0), (hex(address), offset)
+            assert [answers[cycle] for cycle, _ in reads] == clean, (hex(address), offset)
+
+
+def test_refusals_kept():
+    block = Simulation([0] * 4).run().block
+    for address in (0x0003, 0x0017, 0x00FF, 0x0180, 0x7FFF, 0xA000, 0xFFFF):
+        assert block.access(True, address, 1) == (True, 0)
+        assert block.access(False, address) == (True, 0)
+    # kernel: an illegal CPG and a broadcast read, in bypass
+    assert block.access(True, ADDR_KERNEL | CPGS_PER_STAGE << 9, 1) == (True, 0)
+    assert block.access(False, ADDR_KERNEL | BROADCAST_CPG << 9) == (True, 0)
+    # outside bypass, the scale tables and the kernels
+    accesses = [(2, True, ADDR_CTRL, 0x2)]
+    stim = [0] * 40
+    stim[20] = 1 << 33
+    block = Simulation(stim, accesses).run().block
+    assert block.access(True, ADDR_S1_SCALE, 1) == (True, 0)
+    assert block.access(False, ADDR_S1_SCALE + 64) == (True, 0)
+    assert block.access(True, ADDR_KERNEL, 1) == (True, 0)
+    assert block.access(False, ADDR_KERNEL) == (True, 0)
diff --git a/tests/gates/README.rst b/tests/gates/README.rst
--- a/tests/gates/README.rst
+++ b/tests/gates/README.rst
@@ -14,11 +14,14 @@
 Running
 -------
 
-The sources are the revision's RTL (design.json), the kit's SRAM and cell
-models, build/cfr_1v3/tree/tests/tb/cfr_tb_host.sv and cfr_gates_tb.sv, with
-``cfr_gates_tb`` as the top and ``+period_ns=6.51``. ``clk_cfg`` runs at 20 ns
-from a phase drawn from the simulator's seed, so other seeds give other
-phases between the clocks. The run prints what each test checks and how many
+This copy in build/cfr_1v4/tree/tests/gates is revision 1.3's bench brought
+to release 1.4 by eco/1v4/tests.patch: ID reads 0xCF52_0305 and a write to a
+read-only register is acknowledged without ``cfg_err`` (test g). The sources
+are release 1.4's RTL (eco/1v4/design.json), the kit's SRAM and cell models,
+build/cfr_1v4/tree/tests/tb/cfr_tb_host.sv and this cfr_gates_tb.sv, with
+``cfr_gates_tb`` as the top and ``+period_ns=6.51`` (``make r14-gates-bench``).
+``clk_cfg`` runs at 20 ns from a phase drawn from the simulator's seed, so
+other seeds give other phases between the clocks. The run prints what each test checks and how many
 clk_core cycles it took, and ends with ``BENCH PASS`` when every check has
 passed. Otherwise it prints ``BENCH FAIL`` and raises an error. An access that
 gets no ``cfg_ack`` within 200 clk_cfg cycles ends the run at once, and a
@@ -50,8 +53,9 @@
       is answered after the release with the reset value, every register and
       scale entry back at its reset value, then the same with a write of
       S1_GUARD
-g     MISSED_S1 and MISSED_S2 read zero after the core reset and after a        181
-      strobe without traffic, and writes to them are refused
+g     MISSED_S1 and MISSED_S2 read zero after the core reset and after a        224
+      strobe without traffic, and writes to them are acknowledged without
+      ``cfg_err`` and leave them at zero (release 1.4)
 ====  ========================================================================  ==============
 
 Throughout the run the output data must stay zero, and at the end the output
diff --git a/tests/gates/cfr_gates_tb.sv b/tests/gates/cfr_gates_tb.sv
--- a/tests/gates/cfr_gates_tb.sv
+++ b/tests/gates/cfr_gates_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
   localparam logic [15:0] ADDR_SCALE = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'hCF52_0205;
+  localparam logic [31:0] ID_VALUE = 32'hCF52_0305;
   localparam logic [31:0] SPLIT_RESET = 32'h0000_0800;
 
   // STATUS bits
@@ -474,11 +474,13 @@
   endtask
 
   task automatic test_missed();
-    begin_test("g: MISSED_S1 and MISSED_S2 zero after a core reset and after a strobe with no traffic, writes refused");
+    begin_test("g: MISSED_S1 and MISSED_S2 zero after a core reset and after a strobe with no traffic, writes without effect");
     expect_read(ADDR_MISSED_S1, 32'h0, "MISSED_S1 after a core reset");
     expect_read(ADDR_MISSED_S2, 32'h0, "MISSED_S2 after a core reset");
-    expect_refused(1'b1, ADDR_MISSED_S1, "MISSED_S1 write");
-    expect_refused(1'b1, ADDR_MISSED_S2, "MISSED_S2 write");
+    expect_write(ADDR_MISSED_S1, 32'hFFFF_FFFF, "MISSED_S1 write");
+    expect_write(ADDR_MISSED_S2, 32'h0000_5A5A, "MISSED_S2 write");
+    expect_read(ADDR_MISSED_S1, 32'h0, "MISSED_S1 after its write");
+    expect_read(ADDR_MISSED_S2, 32'h0, "MISSED_S2 after its write");
     settle();
     window_strobe();
     expect_read(ADDR_MISSED_S1, 32'h0, "MISSED_S1 after a strobe");
diff --git a/tests/tb/README.rst b/tests/tb/README.rst
--- a/tests/tb/README.rst
+++ b/tests/tb/README.rst
@@ -88,7 +88,8 @@
 bypass          bypass and latency, valid gaps, reset values of every register
 single_peak     one peak cancelled in stage one
 peak_dense      every CPG of both stages busy, distinct kernels per CPG, both
-                missed-peak counts after every strobe, refused writes to them
+                missed-peak counts after every strobe, writes to them that are
+                acknowledged without an error and change nothing
 guard           clusters of rising peaks inside the guard distance, G = 0 and 255,
                 then stage two alone with pairs of peaks on each side of G = 6, 37
                 and 255
@@ -97,7 +98,8 @@
                 side of the strobe that ends bypass
 cfg_port        back-to-back accesses, every register, every scale entry at two
                 complementary values, kernel read-back, refused and unmapped
-                accesses
+                accesses, writes to every read-only register with nothing
+                pending, which leave PENDING clear and every register as it was
 resets          each reset alone and both together in mid-traffic, a core reset
                 in a window with missed peaks, then the reset sweep below
 budget          budgets exhausted alone and together, strobe with allocation,
diff --git a/tests/tb/cfr_latency_tb.sv b/tests/tb/cfr_latency_tb.sv
--- a/tests/tb/cfr_latency_tb.sv
+++ b/tests/tb/cfr_latency_tb.sv
@@ -209,7 +209,7 @@
     rst_cfg_n = 1'b1;
     repeat (8) @(negedge clk_core);
     checking = 1'b1;
-    read(ADDR_ID, {16'hCF52, 8'h02, 8'(CPGS_PER_STAGE)});
+    read(ADDR_ID, {16'hCF52, 8'h03, 8'(CPGS_PER_STAGE)});
 
     // tables and kernels, loaded in bypass
     for (int index = 0; index < 64; index++) begin
diff --git a/tests/tb/cfr_tb.sv b/tests/tb/cfr_tb.sv
--- a/tests/tb/cfr_tb.sv
+++ b/tests/tb/cfr_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [15:0] ADDR_SPLIT = 16'h0014;
   localparam logic [15:0] ADDR_MISSED_S1 = 16'h0015;
   localparam logic [15:0] ADDR_MISSED_S2 = 16'h0016;
-  localparam logic [23:0] ID_TOP = 24'hCF5202;
+  localparam logic [23:0] ID_TOP = 24'hCF5203;
 
   localparam int SHADOWS = 9;
   localparam logic [15:0] SHADOW_ADDRESS [SHADOWS] = '{16'h0001, 16'h0004, 16'h0005, 16'h0006, 16'h0008,
