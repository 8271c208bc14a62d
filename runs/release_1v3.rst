release_1v3
===========

Release 1.3 adds revision 1.3, the power recovery of the block at release
1.1's function, outline and pins, and leaves the released configurations as
release 1.2 has them. Its release run is one ``make signoff`` on a clean clone
of the release commit 23c79ff, beside the working checkout, with build/ linked
to an empty cache folder. It rebuilt the frozen design, the change, the
derivative and the revision from RTL to GDS, signed each off with its own
configuration, two runs at a time with seven cores each, and then ran the
project's own checks on each layout. It took 122 minutes and ended with exit
code 0.

Verdicts
--------

::

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cfr_1v3: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_c4: 31 passed; not applicable: frozen, rebuilt, levels

lock, record, goals and faults passed in all four. The revision's goals include
its power, 58.61 mW against at most 64.3 mW, and both of its faults were caught.

Layouts
-------

The rebuilt layouts equal those of the working tree byte for byte: the DEF of
the frozen design (sha256 4597aa252b6a5034...), of the change
(60185d34b8c15bdf..., release 1.1's), of the derivative (4329afe0a4ddec44...)
and of the revision (38ff44a480d0f87c..., final netlist b395507d2d5364d2...).
So the three released layouts are those of release 1.2. ``make
check-release-layout`` matched the release 1.0 record, and its bad input
failed.

Timing
------

The worst slack of each mode and corner from the sign-off figures, in ns. Hold
is the least of hold, removal and output hold:

=====  =======  ================  ================  ================  ================
mode   corner   cfr               cfr_1v1           cfr_c4            cfr_1v3
               setup / hold      setup / hold      setup / hold      setup / hold
=====  =======  ================  ================  ================  ================
func   slow     +0.457 / +0.173   +0.446 / +0.173   +0.259 / +0.196   +0.395 / +0.245
func   typical  +2.092 / +0.132   +2.090 / +0.132   +2.168 / +0.166   +1.999 / +0.146
func   fast     +2.537 / +0.078   +2.536 / +0.078   +2.584 / +0.086   +2.503 / +0.078
shift  slow     +5.409 / +0.173   +5.366 / +0.173   +5.441 / +0.196   +5.207 / +0.245
shift  typical  +5.826 / +0.121   +5.803 / +0.121   +5.851 / +0.141   +5.730 / +0.142
shift  fast     +6.073 / +0.063   +6.060 / +0.063   +6.090 / +0.075   +6.005 / +0.075
=====  =======  ================  ================  ================  ================
cfr power 70.83 ir 0.282 cells 93422 die 3908493.3888

Main figures
------------

===============  ========  ========  ========  ========
figure           cfr       cfr_1v1   cfr_c4    cfr_1v3
===============  ========  ========  ========  ========
power (mW)       70.83     71.50     67.89     58.61
IR drop          0.28%     0.28%     0.20%     0.22%
synth cells      93,422    93,875    80,447    93,937
===============  ========  ========  ========  ========

Own checks
----------

Every own check that ``make signoff`` runs passed on each layout: floorplan,
its bad inputs and the clock report; latency (296 cycles) for the block, the
change, the derivative and the revision; grid current; scan shift through
every chain (10,749 flops for the frozen design, 10,815 for the change and
the revision, 9,689 for the derivative); the four-state reset run; and the
equivalence of each final netlist with its RTL. The expected bad inputs
failed as they should: the change's and the derivative's and the revision's
mismatching patches, the floorplan's bad DEFs and the release layout's bad
figures.

Not run in the release run: ``make views`` and the pin comparison, which ran
in the working tree on the same revision layout (runs/r13_signoff.rst).
