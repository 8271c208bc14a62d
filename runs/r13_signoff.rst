r13_signoff
===========

Whole sign-off runs of revision 1.3's first layout (r13_first) in the working tree, with
signoff/cfr_1v3.toml.

r13_signoff, with commit 492d926's configuration, before the revision's own bench was added, passed
30 checks and failed only ``record``, because runs/signoff.csv had no row of the revision yet::

   figures: bench_latency_cycles=296 bench_throughput_pct=100 synth_cells=93937 die_area_um2=3.9085e+06 core_area_um2=3.726e+06 cell_area_um2=1.5748e+06 wire_length_um=4.7506e+06 power_mw=58.613 period_ns=6.51 setup_slack_ns=0.39489 hold_slack_ns=0.075261 timed_endpoints=67207 exceptions=12 excepted_endpoints=352 max_delays_ns=6.5 latency_spread_cycles=0
   SIGNOFF FAIL cfr_1v3 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

r13_record then ran every check with ``--record`` on the final configuration, which adds the
revision's bench of the gated groups as an extra bench and its fault (an access gate that closes
before the request falls), and wrote the revision's rows of runs/signoff.csv.

r13_record, on commit c127399, gave SIGNOFF PASS with every figure equal to r13_signoff's. Both
faults were caught, and the coverage and mutant checks counted the new bench as well::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr_1v3: 30 passed; not applicable: frozen, rebuilt, levels, record

Slack
-----

================  =======  =======  ======
mode              slow     typical  fast
================  =======  =======  ======
setup, func       +0.395   +1.999   +2.503
setup, shift      +5.207   +5.730   +6.005
hold, func        +0.245   +0.146   +0.078
hold, shift       +0.245   +0.142   +0.075
================  =======  =======  ======

The worst setup path is inside a CPG of stage two, from a partial sum to the pulse register, at
the slow corner. The worst hold is the shift-mode removal check of ``rst_cfg_n`` at the fast
corner, as in the derivative, followed by the write data into a kernel SRAM::

   0.3949 u_stage2.g_cpg[4].u_cpg.partial_gq[7]$_DFF_PP0_ -> u_stage2.g_cpg[4].u_cpg.pulse_q[19]$_DFF_PP0_
   0.0753 rst_cfg_n -> u_cfg_reset.sync_first_q$_DFF_PN0_
   0.0781 u_stage2.g_cpg[0].u_cpg.memory_wdata[5]$_DFFE_PP0P_ -> u_stage2.g_cpg[0].u_cpg.u_kernel.u_sram

The gating checks of the eight new clock gates passed at every corner. The flow's report of the
routed layout gives the allocator loop +1.496 ns of setup slack.

Main figures
------------

==============================  =================  =================
figure                          release 1.1        revision 1.3
==============================  =================  =================
power, workload, typical        71.50 mW           58.61 mW
  clock network                 14.09 mW           10.45 mW
  registers                     33.63 mW           24.41 mW
  SRAMs                         22.09 mW           22.09 mW
  logic                         1.69 mW            1.67 mW
setup, func slow                +0.446 ns          +0.395 ns
hold, worst                     +0.063 ns          +0.075 ns
synthesized cells               93,875             93,937
placed cells                    not read           106,120
wire length                     4.72 m             4.75 m
static IR drop                  0.28%              0.22%
clock skew (sign-off figure)    not read           0.219 ns
==============================  =================  =================

The power groups here are the sign-off command's (clock, sequential, combinational, macro), which
count a clock gate as clock power.

Own checks on the same layout
-----------------------------

=====================================  ==============================================================
check                                  result
=====================================  ==============================================================
floorplan (``make REVISION=1v3``)      FLOORPLAN PASS, start utilization 63.5%, 544 capture flops
latency                                LATENCY PASS 296 cycles, 2 to 5 CPGs
reset, four states, routed netlist     RESET PASS
scan shift, routed netlist             SCAN PASS, 10,815 flops on 16 chains of 714 to 716 and 90
equivalence, routed netlist            PASS, ports 44 s and registers 194 s
grid current                           GRID CURRENT PASS, at most 58% (VSS Metal4 at SRAM pins)
abstract pins against release 1.1's    LEF PINS PASS, 191 pins, 245 shapes; a moved shape fails
views read back                        check_views PASS (runs/views_timing_cfr_1v3.rst)
revision bench of the gated groups     BENCH PASS; the fault gate_access_idle hangs it
=====================================  ==============================================================

Not checked: density and fill (as for the released layouts), the mutant draws of seeds other than
the default, and the stuck-at coverage of capture with the new gates closed, for which the
project has no ATPG.
