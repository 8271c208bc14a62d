signoff_1v1v1
=============

Release 1.1.1 keeps the layout of release 1.1 and changes how the repository
holds it. rtl/, model/ and tests/ are release 1.0 again, the frozen design,
and the release 1.1 change is a set of patches in eco/1v1 that ``make eco``
applies to a copy. Each has its own sign-off configuration with the same
limits: signoff/cfr.toml for the frozen design and signoff/cfr_1v1.toml for
the change, which carries the [frozen] table and the change's goals
(runs/eco_1v1.rst, Targets of the change).

Working tree
------------

The two configurations ran side by side on the working tree, each with
``--record -j 7``, on the layouts that ``make eco`` had just rebuilt from
rtl/ and eco/1v1. signoff/cfr.toml took 47 minutes and signoff/cfr_1v1.toml
46, the DRC deck with the kit's extra rules 47 and 46 of them alongside the
other checks::

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cfr_1v1: 31 passed; not applicable: rebuilt, levels, record

record was not applicable because each run wrote its figures. frozen is not
applicable to the frozen design, whose configuration freezes nothing.

===========  =======  =======  ===========  =======  =======
check        cfr      cfr_1v1  check        cfr      cfr_1v1
===========  =======  =======  ===========  =======  =======
lock         2 of 2   1 of 1   grid         7 of 7   7 of 7
design       14       14       routing      6        6
bench        14       15       antenna      1        1
coverage     3        3        power        4        4
mutants      2        2        ir           2        2
gatesim      20       22       drc          3        3
size         2        2        lvs          11       11
equiv        6        6        corners      12       12
rtl          7        7        parasitics   3        3
structure    6        6        slack        42       42
crossings    9        9        clocks       16       16
frozen       N/A      7        electrical   19       19
placement    3        3        sdc          23       23
macros       11       11       constrained  19       19
goals        5        10       exceptions   3        3
faults       1        1
===========  =======  =======  ===========  =======  =======

The change's bench has the missed run besides the ten of the frozen design.
Its fault, the reset-order patch planted in rtl/, is followed by
``make eco-tree``, so that the copy's bench sees it. The frozen check
compared the change's layout with the rebuilt release 1.0 layout: ports,
placement, clock tree, pins, pin order and outline unchanged apart from the
except list (331 removed cells, 66 new sinks, 10 clock buffers), and no name
on that list matched nothing. Its figures against the change's goals:

=============  ======  =====
figure         value   bound
=============  ======  =====
cells_moved    0       0
cells_resized  0       0
cells_added    1,338   1,545
cells_removed  331     580
nets_rerouted  2,671   3,090
=============  ======  =====

The worst slack of each mode and corner. Hold here is the least of hold,
removal and output hold, as in the earlier records:

=====  =======  ======================  ======================
mode   corner   cfr setup / hold (ns)   cfr_1v1 setup / hold
=====  =======  ======================  ======================
func   slow     +0.457 / +0.173         +0.446 / +0.173
func   typical  +2.092 / +0.132         +2.090 / +0.132
func   fast     +2.537 / +0.078         +2.536 / +0.078
shift  slow     +5.409 / +0.173         +5.366 / +0.173
shift  typical  +5.826 / +0.121         +5.803 / +0.121
shift  fast     +6.073 / +0.063         +6.060 / +0.063
=====  =======  ======================  ======================

Each slack of cfr equals that of release 1.0 in runs/signoff_release.rst,
and each of cfr_1v1 that of release 1.1 in runs/signoff_1v1.rst, to within
1 ps of rounding.
The change's worst setup path is still stage one's missed flag, from
u_stage1.u_detector.mag2[0] to u_stage1.u_allocator.missed.

The layout against release 1.1
------------------------------

The change's DEF and final netlist equal, byte for byte, those that the
release 1.1 run built from 9ed7c37 (sha256 of the DEF 60185d34b8c15bdf...).
The GDS differs only in the time stamps of its library and cells: KLayout's
LayoutDiff, run by hand on the two files, found the geometry identical. The
macro handed to the chip is therefore that of release 1.1.

Grid current
------------

``make check-grid-current`` on both runs passed, with the same figures on
both layouts except the Metal1 rails, which the change's cells load a little
more:

=====  =========  ===============  ===============  ==================
net    layer      cfr (1.0)        cfr_1v1          place
=====  =========  ===============  ===============  ==================
VSS    Metal4     0.2313 mA, 58%   0.2313 mA, 58%   (536.47, 684.75)
VSS    Metal1     0.0648 mA, 40%   0.0648 mA, 41%   (1341.11, 634.83)
VDD    Metal4     0.1489 mA, 37%   0.1489 mA, 37%   (2007.54, 687.96)
VDD    Metal1     0.0471 mA, 29%   0.0499 mA, 31%   (1104.78, 1092.42)
VSS    Via1-4     0.0760 mA, 10%   0.0760 mA, 10%   (2755.16, 567.00)
=====  =========  ===============  ===============  ==================

The highest share on both is the VSS Metal4 pins of the stage one delay
SRAM, at 58% of the limit. The release 1.0 record and README gave "at most
40% (Metal1)" and were wrong: they left out the SRAM pins' Metal4. That
record now says so.

Own checks
----------

The checks that ``make signoff`` runs after the two configurations ran one
by one on the same layouts, in the working tree::

   RELEASE LAYOUT PASS build/cfr/gds/cfr.def
   RELEASE LAYOUT FAIL build/cfr/gds/cfr.def   (release_figures_bad.txt, as it must)
   FLOORPLAN PASS
   FLOORPLAN FAIL   (check_floorplan_bad.def and check_floorplan_bad5.def, as they must)
   LATENCY PASS 296 cycles                      (rtl/)
   LATENCY PASS 296 cycles                      (the patched copy)
   SCAN PASS 10749 flops on 16 chains, build/cfr/gds/cfr.v
   SCAN PASS 10815 flops on 16 chains, build/cfr/eco/cfr.v
   RESET PASS build/cfr/gds/cfr.v
   RESET PASS build/cfr/eco/cfr.v
   equiv: ports: EQUIVALENT, 2896 of 2896 points compared, 0 open
   equiv: registers: EQUIVALENT, 35143 of 35143 points compared, 0 open
   equiv: PASS build/cfr/gds/cfr.v
   equiv: ports: EQUIVALENT, 2896 of 2896 points compared, 0 open
   equiv: registers: EQUIVALENT, 35341 of 35341 points compared, 0 open
   equiv: PASS build/cfr/eco/cfr.v

and the clock report of the change's layout. ``make eco-tree-bad`` saw the
mismatching hunk of tests/cases/eco_bad stop the copy::

   1 out of 1 hunk FAILED -- saving rejects to file rtl/cfr.sv.rej

Release run
-----------

The release commit is 9aa2541. It was cloned into /work/release-1v1v1, a
folder beside the working checkout, so that the sign-off finds the lock of the
specification's limits, with build/ linked to an empty folder under
/var/cache. CI's ``.ci/run`` had passed on clean clones of 93a0db1 (20
minutes) and of 9aa2541 (26 minutes, beside the first release run below),
each with an empty HOME.

A first ``make signoff`` ran beside that CI run. 22 minutes into the two
sign-off runs, the kernel ended the change's run for lack of memory (9.3 GB
resident, with 47 GB in all), and make stopped. The two sign-off runs alone
used 37 GB when memory was read during their DRC decks. The run was stopped, its
build folder emptied, and ``make signoff`` started again with nothing beside
it. Then these commands ran one after another:

====================  ===========  ====  ==============================================
command               time         exit  result
====================  ===========  ====  ==============================================
make signoff          57 min 51 s  0     SIGNOFF PASS for both configurations, then
                                         every own check passed
make views            4 min 3 s    0     GDS, LEF, two models, netlist, SPEF, four SDCs
make check-views      1 min 17 s   0     check_views: PASS (0 problems)
make check-views-bad  37 s         0     the bad abstract failed with 3 problems
====================  ===========  ====  ==============================================

``make signoff`` synthesized rtl/ and the patched copy, rebuilt the release
1.0 layout, put the change into it and ran both configurations side by side::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 508 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr_1v1: 32 passed; not applicable: rebuilt, levels

Every other check passed with the item counts of the working tree, and every
figure of both runs equals the working tree's, the bench's simulation time
aside. The frozen check gave 1,338 cells added, 331 removed, 0 resized, 0
moved and 2,671 nets rerouted. The change's DEF and netlist equal those of
the working tree and of the release 1.1 run byte for byte. The own checks
then gave the lines of the working tree above, with both grid current checks
passing and the bad patch, the bad floorplans and the bad release record
failing as they must. The checkout stayed clean: the regenerated
runs/views_timing.rst equalled the committed one.

Not run on the release commit: the mutant draws with other seeds, and a
timing run with the chip's own grid or tree.
