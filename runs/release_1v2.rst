release_1v2
===========

Release 1.2 adds the four-CPG derivative ``cfr_c4`` and leaves the block as
release 1.1.1 has it. Its release run is one ``make signoff`` on a clean clone
of the release commit 79c066a, beside the working checkout, with build/ linked
to an empty cache folder and the working checkout's ``signoff`` command. It
rebuilt the frozen design, the change and the derivative from RTL to GDS,
signed each off with its own configuration, two runs at a time with seven
cores each, and then ran the project's own checks on each layout. It took
113 minutes and ended with exit code 0.

A first release run, on a clean clone of 19f4ed5, stopped at the derivative's
record check: runs/signoff.csv had no row for cfr_c4, because its earlier
runs had been runs of parts of the command. The whole run c4_record wrote the
rows (runs/cfr_c4_signoff.rst), and 79c066a commits them.

Verdicts
--------

::

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cfr_c4: 31 passed; not applicable: frozen, rebuilt, levels

lock and record passed in all three, and the goals in all three: the change's
five (runs/eco_1v1.rst) and the derivative's die area, 3,385,583 um2 against
its goal of 3,385,000 to 3,386,000. frozen applies only to the change, whose
configuration holds the frozen layout.

Layouts
-------

The rebuilt layouts equal those of the working tree byte for byte: the DEF and
final netlist of the frozen design (sha256 of the DEF 4597aa252b6a5034...), of
the change (60185d34b8c15bdf..., release 1.1's) and of the derivative
(4329afe0a4ddec44...). ``make check-release-layout`` matched the release 1.0
record, and its bad input failed.

Timing
------

The worst slack of each mode and corner from the sign-off figures, in ns. Hold
is the least of hold, removal and output hold, as in the earlier records:

=====  =======  ================  ================  ================
mode   corner   cfr               cfr_1v1           cfr_c4
               setup / hold      setup / hold      setup / hold
=====  =======  ================  ================  ================
func   slow     +0.457 / +0.173   +0.446 / +0.173   +0.259 / +0.196
func   typical  +2.092 / +0.132   +2.090 / +0.132   +2.168 / +0.166
func   fast     +2.537 / +0.078   +2.536 / +0.078   +2.584 / +0.086
shift  slow     +5.409 / +0.173   +5.366 / +0.173   +5.441 / +0.196
shift  typical  +5.826 / +0.121   +5.803 / +0.121   +5.851 / +0.141
shift  fast     +6.073 / +0.063   +6.060 / +0.063   +6.090 / +0.075
=====  =======  ================  ================  ================

The block's figures equal those of the release 1.1.1 run (runs/signoff_1v1v1.rst),
and the derivative's those of c4_record, to within 1 ps of rounding. The
derivative's worst setup path is stage one's error split multiply
(u_cfr.u_stage1.u_detector.error_q[4] to split_q[8]); its worst hold figure is
the removal check of rst_cfg_n into the front end's reset synchronizer in
shift mode at the fast corner.

Main figures
------------

=======================  ==========  ==========  ==========
figure                   cfr         cfr_1v1     cfr_c4
=======================  ==========  ==========  ==========
synthesized cells        93,422      93,875      80,447
registers                10,749      10,815      9,689
die area (mm2)           3.9085      3.9085      3.3856
wire length (m)          4.638       4.724       3.804
power, workload (mW)     70.8        71.5        67.9
static drop, worst rail  0.28%       0.28%       0.20%
DRC markers, LVS         0, clean    0, clean    0, clean
mutants caught           100%        100%        86.7%
lines, branches          99.9, 98.9  99.9, 99.0  99.9, 99.0
=======================  ==========  ==========  ==========

The derivative's mutant figure is its default draw of 30 design mutants, 26
caught, the bar; its four survivors are those of runs/cfr_c4_signoff.rst.

Own checks
----------

=============================================  =================================  =================================  ===============================
check                                          frozen design                      the change                         derivative
=============================================  =================================  =================================  ===============================
release layout against the 1.0 record          RELEASE LAYOUT PASS (bad fails)    not applicable                     not applicable
patch copy with a mismatching hunk             not applicable                     stops (eco-tree-bad)               stops (c4-tree-bad)
floorplan and scan targets                     FLOORPLAN PASS, 63.3% (bad fails)  not run (floorplan of 1.0 kept)    FLOORPLAN PASS, 63.3%
latency, 2 to 5 CPGs                           LATENCY PASS, 296 cycles           LATENCY PASS, 296 cycles           LATENCY PASS, 296 cycles
grid current                                   GRID CURRENT PASS                  GRID CURRENT PASS                  GRID CURRENT PASS, 68% at most
scan shift through every chain                 SCAN PASS, 10,749 flops, 16 chains SCAN PASS, 10,815 flops            SCAN PASS, 9,689 flops
four-state reset, routed netlist               RESET PASS                         RESET PASS                         RESET PASS
equivalence, routed netlist and RTL            PASS                               PASS (patched RTL)                 PASS (2,454 and 31,521 points)
=============================================  =================================  =================================  ===============================

The clock reports of the frozen design and the derivative equal, line for
line, those of the working tree, whose figures the integration notes give.

Views
-----

On the same clone, after the run, ``make LEVEL=cfr_c4 views check-views`` and
``make views check-views`` built the hand-off views of the derivative and of
the change's layout and read them back in ten minutes, each ending with
``check_views: PASS (0 problems)``. The two timing tables they regenerate,
runs/views_timing_cfr_c4.rst and runs/views_timing.rst, came out equal to the
committed ones, so the clone's working tree stayed clean.
