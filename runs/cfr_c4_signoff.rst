cfr_c4_signoff
==============

The derivative's routed layout (runs/cfr_c4_layout.rst) was judged by every check of
signoff/cfr_c4.toml in the working tree before the release run, first in five runs of parts of
the command (c4_signoff), since the patched copy's tests were still being extended, and then in
one whole run with ``--record`` (c4_record, below). The whole run of the release is recorded in
runs/release_1v2.rst.

==========================================================  ====================  ==========
run                                                         checks                verdict
==========================================================  ====================  ==========
``make c4-test``                                            lock, design, bench,  all pass
                                                            coverage, mutants
``--only slack,electrical,clocks,sdc,constrained,``         11 layout checks      all pass
``exceptions,routing,antenna,placement,macros,grid``
``--only drc,lvs,ir,corners,parasitics``                    5 checks              all pass
``--only size,equiv,rtl,structure,crossings,gatesim,``      8 checks              7 pass
``power,goals``, on a snapshot of the tree
``--only lock,faults``                                      2 checks              all pass
==========================================================  ====================  ==========

The goals check failed in the snapshot run only because a run of part of the command measures no
bench or layout figure, so the four goals had nothing to compare. Each of them was met where it is
measured: 296 cycles of latency in every bench run, 100% throughput, and a die of 3,385,583 um2
against the goal of 3,385,000 to 3,386,000 um2.

DRC took 40 minutes on 8 cores and found no marker of the kit's deck with its extra rules, density
aside. LVS was clean, with the SRAMs compared as black boxes.

Timing
------

The worst path of each check, mode and corner, from extracted parasitics with 5% derates::

   setup/func/slow_1p08V_125C   0.25856 ns  u_cfr.u_stage1.u_detector.error_q[4]$_DFF_PP0_/Q to u_cfr.u_stage1.u_detector.split_q[8]$_DFF_PP0_/D
   hold/func/slow_1p08V_125C    0.196 ns    u_cfr.u_stage1.u_delay.write_data[3]$_DFF_PP0_/Q to u_cfr.u_stage1.u_delay.u_ram.u_sram/A_DIN[3]
   hold/func/fast_1p32V_m40C    0.086096 ns u_cfr.u_stage1.u_delay.write_data[25]$_DFF_PP0_/Q to u_cfr.u_stage1.u_delay.u_ram.u_sram/A_DIN[25]
   setup/shift/slow_1p08V_125C  5.4408 ns   u_cfr.u_regs.read_data_q[4]$_DFFE_PP_/Q to u_cfr.u_cfg_port.cfg_rdata_q[4]$_DFFE_PP0P_/D
   hold/shift/fast_1p32V_m40C   0.08603 ns  u_cfr.u_stage1.u_delay.write_data[25]$_DFF_PP0_/Q to u_cfr.u_stage1.u_delay.u_ram.u_sram/A_DIN[25]

The sign-off figure hold_slack_ns, 0.0746 ns, is the removal check of rst_cfg_n into the front
end's reset synchronizer in shift mode at the fast corner, which the table of runs gives as the
worst hold.

The setup path is the error's split multiply in stage one's detector, a full cycle of logic. Hold
binds at the delay-line SRAM's data inputs, whose hold requirement the early SRAM clock branch
leaves at the fast corner. The allocator loop kept +1.668 ns in the flow's routed timing.

Power, drop and grid current
----------------------------

The workload run at the typical corner gave 67.9 mW: 59.8 mW internal, 8.0 mW switching and
0.02 mW leakage, with 21.7 mW in the SRAMs and 12.4 mW in the clock network. The static drop is
2.39 mV on VDD and 2.36 mV on VSS (0.20%). The grid current check (scripts/check_grid_current.py
on the run's current files) read::

   VSS  Metal4     worst 0.2702 mA of 0.4000 mA (68%) at (332.50, 641.28), 3056 at the minimum width or one cut
   VSS  TopVia1    worst 0.2037 mA of 5.6000 mA (4%) at (435.96, 642.00)
   GRID CURRENT PASS

The Metal4 figure is a supply pin of stage one's delay-line SRAM near its west end, as in the
block (58%).

Own checks
----------

==========================================  ==========================================================
check                                       result
==========================================  ==========================================================
floorplan and scan targets                  FLOORPLAN PASS, start utilization 63.3%
scan shift through every chain              SCAN PASS, 9,689 flops on 16 chains (640 and 90 at most)
four-state reset, routed netlist            RESET PASS, 63 clk_core and 21 clk_cfg cycles after 160 ns
latency, 2 to 5 CPGs                        LATENCY PASS, 296 cycles
equivalence, routed netlist and RTL         ports 2,454 and registers 31,521 points, both equivalent
grid current                                GRID CURRENT PASS, 68% at most
hand-off views read back                    pass (runs/views_timing_cfr_c4.rst)
==========================================  ==========================================================

The rtl check proves 30,053 of 31,659 compare points and rests 1,606 on 20,000 random cycles
(the stage detectors' squares among them), as for the block.

Whole run with the record (c4_record)
-------------------------------------

The first release run of ``make signoff`` (clean clone of 19f4ed5) stopped at the derivative's
record check, the only one of its 31 that failed::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cfr_c4: run once with --record, and commit it
   SIGNOFF FAIL cfr_c4 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The runs in parts above wrote no figures, so runs/signoff.csv held only the block's rows. One whole
run, ``signoff run signoff/cfr_c4.toml --out build/signoff/cfr_c4 -j 14 --record``, on the
working tree of that commit and its layout, took 45 minutes (drc 45 of them) and wrote the
derivative's sixteen figures::

   SIGNOFF PASS cfr_c4: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_latency_cycles=296 bench_throughput_pct=100 synth_cells=80447
   die_area_um2=3.3856e+06 core_area_um2=2.5515e+06 cell_area_um2=1.3694e+06
   wire_length_um=3.8043e+06 power_mw=67.887 period_ns=6.51 setup_slack_ns=0.25856
   hold_slack_ns=0.074602 timed_endpoints=60008 exceptions=12 excepted_endpoints=354
   max_delays_ns=6.5 latency_spread_cycles=0

The line equals, figure for figure, the one that the stopped release run printed, and its
slacks, power and die area are those of the parts above. record is not applicable in the run that writes the file; the next release run
compares against it.
