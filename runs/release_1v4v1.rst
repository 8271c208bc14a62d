release_1v4v1
=============

Release 1.4.1 changes no layout. It holds the static drop of the block and
the derivative to 1% a rail in the locked limits, the block's share of the
specification's 3%, and brings CI back under its aim (ci_time.rst). Its
release run is one ``make signoff`` on a clean clone of the release commit
b7c0690, beside the working checkout, with build/ linked to an empty cache
folder. It rebuilt the frozen design, the release 1.1 change, the derivative
and the revision from RTL to GDS, made release 1.4's change on the revision's
layout, signed each off with its own configuration, two runs at a time with
seven cores each, and then ran the project's own checks on each layout, the
SRAM read report among them. It took 161 minutes (9,685 s) and ended with exit
code 0.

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

Static drop against the new limit
---------------------------------

The sign-off command's ir check now holds each rail to 1% of 1.2 V (12 mV).
From each run's report:

=============  ==================  ==================  =====
configuration  VDD                 VSS                 limit
=============  ==================  ==================  =====
cfr            0.228% (2.73 mV)    0.282% (3.38 mV)    1%
cfr_1v1        0.228% (2.73 mV)    0.282% (3.38 mV)    1%
cfr_c4         0.199% (2.39 mV)    0.197% (2.36 mV)    1%
cfr_1v3        0.153% (1.84 mV)    0.217% (2.60 mV)    1%
cfr_1v4        0.153% (1.84 mV)    0.217% (2.60 mV)    1%
=============  ==================  ==================  =====

The revision and release 1.4 take their limits from signoff/cfr.limits.toml,
as the block does, so all five are held to 1%.

Layouts
-------

The rebuilt layouts equal release 1.4's byte for byte: the DEF of the frozen
design (sha256 4597aa252b6a5034...), of the release 1.1 change
(60185d34b8c15bdf...), of the derivative (4329afe0a4ddec44...), of the
revision (38ff44a480d0f87c...) and of release 1.4 (a1a3f1fdf4de3e69...,
final netlist bfc22fccd46d21f9...).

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

Every figure equals the release run 1.4's.

Main figures
------------

===============  ========  ========  ========  ========  ========
figure           cfr       cfr_1v1   cfr_c4    cfr_1v3   cfr_1v4
===============  ========  ========  ========  ========  ========
power (mW)       70.83     71.50     67.89     58.61     58.61
IR drop          0.28%     0.28%     0.20%     0.22%     0.22%
synth cells      93,422    93,875    80,447    93,937    94,015
===============  ========  ========  ========  ========  ========

SRAM read paths
---------------

``make sram-reads`` on each layout, with the slow parasitics of its sign-off
run (integration notes, Frequency headroom), in ns. "fails below" is 6.510 ns
less the worse read slack:

=============  ===============  ===========  ===========  =================
configuration  delay-line SRAM  kernel SRAM  fails below  worst, all paths
=============  ===============  ===========  ===========  =================
cfr            +0.478           +0.982       6.032        +0.456
cfr_1v1        +0.479           +0.982       6.031        +0.446
cfr_c4         +0.413           +0.969       6.097        +0.257
cfr_1v3        +0.488           +0.974       6.022        +0.394
cfr_1v4        +0.488           +0.974       6.022        +0.394
=============  ===============  ===========  ===========  =================

They equal the figures that the same report gave on the release run 1.4's
layouts and parasitics. The last column is the report's own worst slack over
all paths, within 2 ps of the sign-off figure above.

Own checks
----------

Every own check that ``make signoff`` runs passed on each layout: floorplan,
its bad inputs and the clock report; latency (296 cycles) for all five; grid
current for all five (at most 58% of the LEF limit, VSS Metal4, and 68% for
the derivative); scan shift through every chain (10,749 flops for the frozen
design, 10,815 for the change, the revision and release 1.4, 9,689 for the
derivative); the four-state reset run; the equivalence of each final netlist
with its RTL. For release 1.4 also the read-only bench on the final netlist,
the GDS layer comparison (nine signal layers differ, nothing else) and its
bad copy, and both bad scopes of the patch search. The expected bad inputs
failed as they should: the mismatching patches of the change, the derivative,
the revision and release 1.4, the floorplan's bad DEFs, the release layout's
bad figures, the GDS with one Activ shape moved, and the read-only bench on
revision 1.3's RTL.

Not run in the release run: the hand-off views and their read-back, and the
pin comparison, which are unchanged since release 1.4 (runs/r14_signoff.rst).
