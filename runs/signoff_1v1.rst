signoff_1v1
===========

The release 1.1 layout, the engineering change order of runs/eco_1v1.rst on the release 1.0
layout, went through the whole sign-off command in the working tree, with ``--record``, which
renewed runs/signoff.csv. The run of ``make signoff`` on a clean checkout of the release commit
follows it in this record.

At 9ed7c37 the change's configuration was signoff/cfr.toml itself. From release 1.1.1 on, that
file is the frozen design's again and the change has signoff/cfr_1v1.toml (runs/signoff_1v1v1.rst).

signoff_1v1
-----------

``signoff run signoff/cfr.toml --record -j 12``, 44 minutes, of which the DRC deck with the kit's
extra rules took 43 alongside the other checks. Every check passed, lock and frozen included::

   PASS  lock          2 of 2     PASS  slack        42 of 42
   PASS  design       14 of 14    PASS  corners      12 of 12
   PASS  bench        15 of 15    PASS  exceptions    3 of 3
   PASS  size          2 of 2     PASS  constrained  19 of 19
   PASS  placement     3 of 3     PASS  clocks       16 of 16
   PASS  coverage      3 of 3     PASS  sdc          23 of 23
   PASS  structure     6 of 6     PASS  gatesim      22 of 22
   PASS  grid          7 of 7     PASS  mutants       2 of 2
   PASS  antenna       1 of 1     PASS  power         4 of 4
   PASS  crossings     9 of 9     PASS  routing       6 of 6
   PASS  macros       11 of 11    PASS  ir            2 of 2
   PASS  equiv         6 of 6     PASS  lvs          11 of 11
   PASS  parasitics    3 of 3     PASS  rtl           7 of 7
   PASS  electrical   19 of 19    PASS  drc           3 of 3
   PASS  frozen        7 of 7     PASS  faults        1 of 1
   PASS  goals         5 of 5
   SIGNOFF PASS cfr: 31 passed; not applicable: rebuilt, levels, record

record was not applicable because the run wrote the figures. The frozen check compared the layout
with the rebuilt release 1.0 layout: ports, placement, clock tree, pins, pin order and outline
unchanged apart from the except list of signoff/cfr.toml (331 removed cells, 66 new sinks, 10
clock buffers), and no name on that list matched nothing. Its figures: 1,338 cells added, 331
removed, 0 resized, 0 moved, 2,671 nets rerouted. The goals, the outline's frozen area among
them, passed.

The worst path of each check, mode and corner in the run's timing reports (register names
without their cell suffix):

=====  =======  =====  ==========  =======================================  =======================================
mode   corner   check  slack (ns)  from                                     to
=====  =======  =====  ==========  =======================================  =======================================
func   slow     setup  +0.446      u_stage1.u_detector.mag2[0]              u_stage1.u_allocator.missed
func   slow     hold   +0.173      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
func   typical  setup  +2.090      scan_in[1]                               u_stage1.g_cpg[0].u_cpg.tap[18]
func   typical  hold   +0.132      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
func   fast     setup  +2.536      scan_in[1]                               u_stage1.g_cpg[0].u_cpg.tap[18]
func   fast     hold   +0.077      u_stage1.g_cpg[4].u_cpg.memory_wdata[0]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
shift  slow     setup  +5.366      u_regs.read_data_q[4]                    u_cfg_port.cfg_rdata_q[4]
shift  slow     hold   +0.173      u_stage1.g_cpg[4].u_cpg.memory_wdata[8]  u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
shift  typical  setup  +5.803      u_regs.read_data_q[4]                    u_cfg_port.cfg_rdata_q[4]
shift  typical  hold   +0.121      rst_cfg_n                                u_cfg_reset.sync_second_q
shift  fast     setup  +6.060      u_regs.read_data_q[4]                    u_cfg_port.cfg_rdata_q[4]
shift  fast     hold   +0.064      rst_cfg_n                                u_cfg_reset.sync_second_q
=====  =======  =====  ==========  =======================================  =======================================

runs/eco_1v1.rst sets these against release 1.0. Figures of the run:

=================  ==================================  ===========================
figure             release 1.1                         release 1.0
=================  ==================================  ===========================
die and core       3.9085 mm2 and 3.726 mm2            the same
cell area          1,592,190 um2                       1,579,600 um2
synthesized cells  93,875                              93,422
registers          10,815                              10,749
wire length        4.72 m                              4.64 m
power              71.5 mW on the workload, typical    70.8 mW
IR drop            0.23% VDD (2.73 mV), 0.28% VSS      the same
                   (3.38 mV)
DRC                0 markers, 862 rules                the same
coverage           99.9% lines, 99.0% branches         99.9%, 98.2%
mutants            30 of 30, 20 of 20                  the same
=================  ==================================  ===========================

The notes that the run printed say what it left out: density rules were not checked; the SRAMs
are black boxes in DRC and LVS; the rtl check rests 1,922 of 35,449 compare points on 20,000
random cycles (64 runs, no difference); equiv and rtl hold scan_en and test_mode at 0 and do not
compare the scan outputs; power leaves out glitches; the IR drop feeds each rail over its 28
TopMetal1 pin shapes with ideal supplies.

The grid current check on this run passed. Its highest shares are on the SRAM pins' Metal4 and on
the Metal1 rails::

   VSS  Metal4     worst 0.2313 mA of 0.4000 mA (58%) at (536.47, 684.75), 3212 at the minimum width or one cut
   VSS  Metal1     worst 0.0648 mA of 0.1600 mA (41%) at (1341.11, 634.83), 61822 at the minimum width or one cut
   VSS  Via1       worst 0.0760 mA of 0.8000 mA (10%) at (2755.16, 567.00)
   GRID CURRENT PASS

The release 1.0 record quoted the Metal1 rails (40%) and the via stacks (10%) but not Metal4.
The grid is unchanged and (536, 685) lies at the stage one delay SRAM, away from the patch. The
check on the rebuilt release 1.0 layout in signoff_1v1v1 later read the same 58% there, so the
1.0 record was the one in error (runs/signoff_1v1v1.rst).

Release run
-----------

The release commit is 9ed7c37. A first release commit, 1c42a76, failed CI's latency check on a
clean clone: the latency bench still expected the ID of release 1.0 (0xCF520105). 9ed7c37
corrects the bench and nothing else, and the ``make signoff`` started on 1c42a76 was stopped
before it finished.

9ed7c37 was cloned into /work/release-1v1, a folder beside the working checkout, so that the
sign-off finds the lock of the specification's limits, with build/ linked to an empty folder
under /var/cache. These commands ran one after another on it, beside CI's own run of the same
commit for the first 18 minutes:

====================  ===========  ====  ==============================================
command               time         exit  result
====================  ===========  ====  ==============================================
make signoff          51 min 13 s  0     SIGNOFF PASS, then every own check passed
make views            3 min 54 s   0     GDS, LEF, two models, netlist, SPEF, four SDCs
make check-views      1 min 5 s    0     check_views: PASS (0 problems)
make check-views-bad  30 s         0     the bad abstract failed with 3 problems
====================  ===========  ====  ==============================================

``make signoff`` synthesized the RTL, rebuilt the release 1.0 layout from its netlist, put the
ECO into it and ran the whole sign-off command::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 456 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 32 passed; not applicable: rebuilt, levels

lock compared the project's limits with the specification's lock, frozen compared the ECO
layout with the rebuilt release 1.0 layout, and record compared 18 figures with runs/signoff.csv.
Every other check passed with the item counts of signoff_1v1, the worst slack of each mode and
corner equals the table above, and the start and final DEFs equal those of the working tree byte
for byte. The project's own checks then gave::

   RELEASE LAYOUT PASS build/cfr/gds/cfr.def
   RELEASE LAYOUT FAIL build/cfr/gds/cfr.def   (release_figures_bad.txt, as it must)
   LATENCY PASS 296 cycles
   GRID CURRENT PASS
   FLOORPLAN PASS
   FLOORPLAN FAIL   (check_floorplan_bad.def, as it must)
   FLOORPLAN FAIL   (check_floorplan_bad5.def, as it must)
   SCAN PASS 10815 flops on 16 chains, build/cfr/eco/cfr.v
   RESET PASS build/cfr/eco/cfr.v
   equiv: ports: EQUIVALENT, 2896 of 2896 points compared, 0 open
   equiv: registers: EQUIVALENT, 35341 of 35341 points compared, 0 open
   equiv: PASS build/cfr/eco/cfr.v

and the clock report. The checkout stayed clean: the regenerated runs/views_timing.rst equalled
the committed one. CI's ``.ci/run`` passed on a clean clone of 9ed7c37 with an empty HOME in 18
minutes.

Not run on the release commit: the mutant draws with other seeds (run on the working tree,
tests/tb/README.rst), and a timing run with the chip's own grid or tree.
