signoff_release
===============

The layout of route_fifth (runs/global_route_clean.rst) went through the whole sign-off command
twice. signoff_record ran in the working tree on the layout that ``make gds`` built at commit
af8260e, with ``--record``, which wrote runs/signoff.csv. The run of ``make signoff`` on a clean
checkout of the release commit follows it in this record.

signoff_record
--------------

``signoff run signoff/cfr.toml --record -j 12``, 38 minutes, of which the DRC deck with the kit's
extra rules took 38 minutes of its own time alongside the other checks. Every check passed::

   PASS  lock          2 of 2     PASS  slack        42 of 42
   PASS  design       14 of 14    PASS  corners      12 of 12
   PASS  bench        14 of 14    PASS  exceptions    3 of 3
   PASS  size          2 of 2     PASS  constrained  19 of 19
   PASS  placement     3 of 3     PASS  clocks       16 of 16
   PASS  coverage      3 of 3     PASS  sdc          23 of 23
   PASS  structure     6 of 6     PASS  gatesim      20 of 20
   PASS  grid          7 of 7     PASS  mutants       2 of 2
   PASS  antenna       1 of 1     PASS  power         4 of 4
   PASS  crossings     9 of 9     PASS  routing       6 of 6
   PASS  macros       11 of 11    PASS  ir            2 of 2
   PASS  equiv         6 of 6     PASS  lvs          11 of 11
   PASS  parasitics    3 of 3     PASS  rtl           7 of 7
   PASS  electrical   19 of 19    PASS  drc           3 of 3
   PASS  goals         5 of 5     PASS  faults        1 of 1
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record

record was not applicable because the run wrote the figures. The worst slack of each mode and
corner, from the run's timing reports:

=====  ===============  =========  =========
mode   corner           setup      hold
=====  ===============  =========  =========
func   slow 1.08 V      +0.457 ns  +0.173 ns
func   typical 1.2 V    +2.092 ns  +0.132 ns
func   fast 1.32 V      +2.537 ns  +0.078 ns
shift  slow 1.08 V      +5.409 ns  +0.173 ns
shift  typical 1.2 V    +5.826 ns  +0.121 ns
shift  fast 1.32 V      +6.073 ns  +0.064 ns
=====  ===============  =========  =========

The worst setup path runs from the pulse register of stage two's fifth CPG into the pulse sum
(u_stage2.g_cpg[4].u_cpg.pulse_i[1] to u_stage2.u_pulse_sum.first_i[1][17]), and the worst
hold path from rst_cfg_n to the second stage of the cfg reset synchronizer in scan shift, where
the tester drives the reset pin::

   Startpoint: rst_cfg_n (input port clocked by clk_cfg)
   Endpoint: u_cfg_reset.sync_second_q$_DFF_PN0_
   0.0635   slack (MET)

=================  ==========================================
figure             value
=================  ==========================================
die and core       3.9085 mm2 and 3.726 mm2
cell area          1,579,600 um2
synthesized cells  93,422 (91,654 without buffers and ties)
registers          10,749
wire length        4.64 m
power              70.8 mW on the workload, typical corner
IR drop            0.23% VDD (2.73 mV), 0.28% VSS (3.38 mV)
DRC                0 markers, 862 rules
=================  ==========================================

The notes that the run printed say what it left out: density rules were not checked; the SRAMs
are black boxes in DRC and LVS; the rtl check rests 1,924 of 35,263 compare points on 20,000
random cycles; equiv and rtl hold scan_en and test_mode at 0 and do not compare the scan outputs;
power leaves out glitches, since the activity comes from a run without cell delays; the IR drop
feeds each rail over its 28 TopMetal1 pin shapes with ideal supplies.

The grid current check on this run passed, with the Metal1 rails at up to 40% of their limit and
the via stacks at up to 10%::

   VSS  Metal1     worst 0.0648 mA of 0.1600 mA (40%) at (1341.11, 634.83), 60774 at the minimum width or one cut
   VSS  Via1       worst 0.0760 mA of 0.8000 mA (10%) at (2755.16, 567.00)
   GRID CURRENT PASS

These lines left out the highest share. The same check on the same layout, rebuilt from the
release 1.0 RTL and signed off as signoff_1v1v1 (runs/signoff_1v1v1.rst), reads the SRAM supply
pins' Metal4 at 58% at the stage one delay SRAM, which the earlier README gave as "at most 40%
(Metal1)"::

   VSS  Metal4     worst 0.2313 mA of 0.4000 mA (58%) at (536.47, 684.75), 3212 at the minimum width or one cut

Release run
-----------

The release commit is 78bd031. It was cloned into an empty folder under /var/cache with build/
linked to another empty folder there, and these commands ran one after another on it, each on
the machine's 15 cores beside CI's own run of the same commit for the first 16 minutes:

====================  ===========  ====  ==============================================
command               time         exit  result
====================  ===========  ====  ==============================================
make signoff          55 min 26 s  0     SIGNOFF PASS, then every own check passed
make views            4 min 22 s   0     GDS, LEF, two models, netlist, SPEF, four SDCs
make check-views      1 min 18 s   0     check_views: PASS (0 problems)
make check-views-bad  35 s         0     the bad abstract failed with 3 problems
====================  ===========  ====  ==============================================

``make signoff`` synthesized the RTL, ran the flow to GDS and ran the whole sign-off command::

   SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every check that passed in signoff_record passed again with the same item counts, and record
compared 18 figures with runs/signoff.csv and passed, so the layout and its figures are those of
signoff_record: setup +0.457 ns, hold +0.063 ns, 93,422 synthesized cells, 70.8 mW. lock was not
applicable in this run, because the clone lay in a folder of its own under /var/cache, where the
lock of the specification's limits is not found beside the checkout. That is not a limit of a
clean checkout: a clone placed beside the working checkout compares the lock, as the release run
of 1.1 did (runs/signoff_1v1.rst). signoff_record compared it in the working tree (2 of 2).

The worst path of each check, mode and corner in the release run's timing reports (register
names without their cell suffix):

=====  =======  =====  ==========  =======================================  =======================================
mode   corner   check  slack (ns)  from                                     to
=====  =======  =====  ==========  =======================================  =======================================
func   slow     setup  +0.457      u_stage2.g_cpg[4].u_cpg.pulse_i[1]       u_stage2.u_pulse_sum.first_i[1][17]
func   slow     hold   +0.173      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
func   typical  setup  +2.092      scan_in[1]                               u_stage1.g_cpg[0].u_cpg.tap[18]
func   typical  hold   +0.132      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
func   fast     setup  +2.537      scan_in[1]                               u_stage1.g_cpg[0].u_cpg.tap[18]
func   fast     hold   +0.078      u_stage1.g_cpg[4].u_cpg.memory_wdata[0]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
shift  slow     setup  +5.409      u_regs.read_data_q[4]                    u_cfg_port.cfg_rdata_q[4]
shift  slow     hold   +0.173      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
shift  typical  setup  +5.826      u_regs.read_data_q[4]                    u_cfg_port.cfg_rdata_q[4]
shift  typical  hold   +0.121      rst_cfg_n                                u_cfg_reset.sync_second_q
shift  fast     setup  +6.073      u_cfg_port.held_wdata_q[5]               u_regs.access_wdata_q[5]
shift  fast     hold   +0.064      rst_cfg_n                                u_cfg_reset.sync_second_q
=====  =======  =====  ==========  =======================================  =======================================

In functional mode at the typical and fast corners the worst setup path starts at a scan input,
whose port budget in that mode (3 ns) leaves the least time; the kernel SRAMs' data inputs set
hold, and in scan shift the tester-driven rst_cfg_n does.

The project's own checks then gave::

   LATENCY PASS 296 cycles
   GRID CURRENT PASS
   FLOORPLAN PASS
   FLOORPLAN FAIL   (check_floorplan_bad.def, as it must)
   FLOORPLAN FAIL   (check_floorplan_bad5.def, as it must)
   SCAN PASS 10749 flops on 16 chains, build/cfr/gds/cfr.v
   RESET PASS build/cfr/gds/cfr.v
   equiv: ports: EQUIVALENT, 2896 of 2896 points compared, 0 open
   equiv: registers: EQUIVALENT, 35143 of 35143 points compared, 0 open
   equiv: PASS build/cfr/gds/cfr.v

and the clock report, whose figures equal those of signoff_record's layout (integration notes,
Clocks and resets). The check-out stayed clean: the regenerated runs/views_timing.rst equalled the
committed one.

Not run on the release commit: the mutant draws with other seeds (tests/tb/README.rst), and a
timing run with the chip's own grid or tree.
