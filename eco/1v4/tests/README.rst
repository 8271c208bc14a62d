Read-only testbench
===================

Release 1.4 acknowledges a write to a read-only register (ID, STATUS,
ENERGY_G, ENERGY_L, SPLIT, MISSED_S1, MISSED_S2) without ``cfg_err``, and the
write has no effect: no register, snapshot or STATUS bit changes, PENDING
included. Unmapped addresses and every refused scale-table and kernel access
still give ``cfg_err``, and ID reads 0xCF52_0305. The testbench
``cfr_readonly_tb`` checks this at the ports of ``cfr``, with the control-port
driver ``cfr_tb_host`` of the top-level testbench and its ``cfg_ack`` rules.

Running
-------

The sources are the copy's RTL (eco/1v4/design.json), the kit's SRAM and cell
models, build/cfr_1v4/tree/tests/tb/cfr_tb_host.sv and cfr_readonly_tb.sv,
with ``cfr_readonly_tb`` as the top and ``+period_ns=6.51``. ``make
r14-readonly-bench`` runs it on the copy, and signoff/cfr_1v4.toml lists it
as an extra bench, so it counts for coverage and mutants. ``clk_cfg`` runs at
20 ns from a phase drawn from the simulator's seed, as in revision 1.3's
bench. The run prints what each test checks and how many clk_core cycles it
took, and ends with ``BENCH PASS`` only when every check has passed;
otherwise it prints ``BENCH FAIL`` and raises an error. An access that gets
no ``cfg_ack`` within 200 clk_cfg cycles ends the run at once, and a watchdog
ends it after 1 ms of simulated time. A whole run is about 49,000 clk_core
cycles (320 us of simulated time, about 2 s with the team's simulator).

``make r14-readonly-bench-bad`` runs the bench on revision 1.3's RTL, in a
copy of its own in build/cfr_1v4/tree-r13, and passes only when the bench
builds, runs and fails by its own checks: the ID read of 0xCF52_0205 and the
write to ID answered with ``cfg_err``.

Windows with peaks
------------------

So that the snapshots are not zero when they are written, the bench loads
stage one with zero kernels and a scale table of 0x400, leaves bypass with
both stages on, thresholds of 0x10000 and budgets of 1 (GSM) and 2 (LTE).
Each window strobe starts a burst of 12 isolated peaks 600 cycles later. The
first pulses of stage one use both budgets up, so the later peaks of stage one
and every peak of stage two are missed, and stage two never plays a kernel
that was not loaded. Every window therefore closes with the same ENERGY_G,
ENERGY_L, MISSED_S1 and MISSED_S2 (170, 682, 10 and 12 at the default period),
and STATUS reads G_EXHAUSTED and L_EXHAUSTED once the burst is over. The
values read after the third window are the reference of tests d to g.

Tests
-----

The tests run in one simulation, in this order.

====  ========================================================================  ==============
test  check                                                                     clk_core cycles
====  ========================================================================  ==============
a     ID reads 0xCF52_0305 and every register its reset value                   369
b     at the reset values, each read-only register written with all ones and    1,425
      with zero, acknowledged without ``cfg_err``; STATUS after each write
      (no PENDING) and the register itself read back, then all 16 registers;
      11 unmapped addresses refused on write and read
c     in bypass, stage one's kernels and scale table loaded, kernel writes and  16,523
      reads to CPG 5 and 6 of both stages and broadcast reads refused, the
      taps of CPGs 0 to 4 kept, the settings of the windows written
d     three windows with peaks; the snapshots not zero, SPLIT 0x555 and         4,073
      STATUS 0x32; the reference read twice
e     in mid-window, each read-only register written with all ones and with     3,423
      the complement of its value, with STATUS and the register read after
      each; scale-table and kernel reads and writes refused outside bypass;
      then with PENDING set by a shadow write, which the read-only writes
      leave set; after the next window every register equals the reference,
      so the refused scale write (to the entry that the peaks use) changed
      nothing
f     a read-only write raised 0 to 9 clk_core cycles before a window strobe,   14,611
      one window each, so that one write is performed in the strobe's own
      cycle; after each window every register equals the reference
g     for each read-only register, a write raised in the first clk_cfg cycle   8,608
      after a cfg reset, after a core reset and after both, each acknowledged
      within 16 clk_cfg cycles of the release without ``cfg_err``; after each
      every register reads the reference (cfg reset) or its reset value;
      the kernel taps are kept and the scale entry is cleared
====  ========================================================================  ==============

The cycle in which an access is performed is not seen at the ports. At every
phase tried (simulator seeds 1 to 5), a planted fault that leaves PENDING set
by a read-only write performed in the strobe's cycle was caught by the write
raised 3 cycles before the strobe, and by no other.

Not checked
-----------

* The output stream, which the top-level testbench compares with the model.
  Stage one's pulses are zero here.
* ENERGY and the counts with values that differ between windows; the windows
  are alike on purpose, so that a changed snapshot shows.
* Scan shift and capture with ``scan_en`` or ``test_mode`` high.
* Stage two's kernels, which are never loaded: a run where stage two plays a
  pulse would give unknown output in a four-state simulator.
