release_1v4
===========

Release 1.4 adds the metal-only change of revision 1.3 (eco/1v4) and leaves
the released configurations as release 1.3 has them. Its release run is one
``make signoff`` on a clean clone of the release commit dc02f9d, beside the
working checkout, with build/ linked to an empty cache folder. It rebuilt the
frozen design, the release 1.1 change, the derivative and the revision from
RTL to GDS, made release 1.4's change on the revision's layout, signed each
off with its own configuration, two runs at a time with seven cores each, and
then ran the project's own checks on each layout. It took 159 minutes and
ended with exit code 0.

Verdicts
--------

::

   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cfr_c4: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v3: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v4: 32 passed; not applicable: rebuilt, levels

lock, record, goals and faults passed in all five. Release 1.4's frozen table
passed against the revision's routed layout, with no cell added, removed,
resized or moved and 15 nets routed again.

Layouts
-------

The rebuilt layouts equal those of the working tree byte for byte: the DEF of
the frozen design (sha256 4597aa252b6a5034...), of the release 1.1 change
(60185d34b8c15bdf...), of the derivative (4329afe0a4ddec44...), of the
revision (38ff44a480d0f87c...) and of release 1.4 (a1a3f1fdf4de3e69...,
final netlist bfc22fccd46d21f9...). So the four released layouts are those of
release 1.3.

Timing
------

The worst slack of each mode and corner from the sign-off figures, in ns.
Hold is the least of hold, removal and output hold, and each cell gives
setup / hold:

=====  =======  ================  ================  ================  ================  ================
mode   corner   cfr               cfr_1v1           cfr_c4            cfr_1v3           cfr_1v4
=====  =======  ================  ================  ================  ================  ================
func   slow     +0.457 / +0.173   +0.446 / +0.173   +0.259 / +0.196   +0.395 / +0.245   +0.395 / +0.245
func   typical  +2.092 / +0.132   +2.090 / +0.132   +2.168 / +0.166   +1.999 / +0.146   +1.999 / +0.146
func   fast     +2.537 / +0.078   +2.536 / +0.078   +2.584 / +0.086   +2.503 / +0.078   +2.503 / +0.078
shift  slow     +5.409 / +0.173   +5.366 / +0.173   +5.441 / +0.196   +5.207 / +0.245   +5.207 / +0.245
shift  typical  +5.826 / +0.121   +5.803 / +0.121   +5.851 / +0.141   +5.730 / +0.142   +5.730 / +0.142
shift  fast     +6.073 / +0.063   +6.060 / +0.063   +6.090 / +0.075   +6.005 / +0.075   +6.005 / +0.075
=====  =======  ================  ================  ================  ================  ================

Main figures
------------

===============  ========  ========  ========  ========  ========
figure           cfr       cfr_1v1   cfr_c4    cfr_1v3   cfr_1v4
===============  ========  ========  ========  ========  ========
power (mW)       70.83     71.50     67.89     58.61     58.61
IR drop          0.28%     0.28%     0.20%     0.22%     0.22%
synth cells      93,422    93,875    80,447    93,937    94,015
===============  ========  ========  ========  ========  ========

Release 1.4's synthesized cells are those of the change's RTL, which the
equivalence checks compare against; its layout keeps the revision's cells.

Own checks
----------

Every own check that ``make signoff`` runs passed on each layout: floorplan,
its bad inputs and the clock report; latency (296 cycles) for all five; grid
current for all five; scan shift through every chain (10,749 flops for the
frozen design, 10,815 for the change, the revision and release 1.4, 9,689 for
the derivative); the four-state reset run; the equivalence of each final
netlist with its RTL. For release 1.4 also the read-only bench on the final
netlist, the GDS layer comparison (nine signal layers differ, nothing else)
and its bad copy, and both bad scopes of the patch search. The expected bad
inputs failed as they should: the mismatching patches of the change, the
derivative, the revision and release 1.4, the floorplan's bad DEFs, the
release layout's bad figures, the GDS with one Activ shape moved, and the
read-only bench on revision 1.3's RTL.

Not run in the release run: ``make r14-views`` and the pin comparison, which
ran in the working tree on the same layout (runs/r14_signoff.rst).
