r14_signoff
===========

The sign-off runs of release 1.4's metal change (signoff/cfr_1v4.toml) on the
layout of ``make r14-eco`` (runs/eco_1v4.rst), in the working tree. r14_layout
is ``make r14-layout-checks``, the layout, timing and frozen checks alone.
r14_record is one whole run with ``--record``, which gave SIGNOFF PASS and
wrote the change's sixteen figures to runs/signoff.csv::

   SIGNOFF PASS cfr_1v4: 31 passed; not applicable: rebuilt, levels, record

The layout was then made again by ``make r14-eco`` after the patch report
and the layout script's messages changed, and its DEF and netlist came out
byte for byte as before (sha256 a1a3f1fdf4de3e69... and bfc22fccd46d21f9...).
The GDS differs only in its header dates, and the layer comparison with
revision 1.3 gives the same nine signal layers.

Frozen table
------------

The start is revision 1.3's routed DEF. Every kept item passed (11 of 11):
ports, base layers, clock tree, pins, pin order, outline, and the layers
Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2::

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

Timing
------

The worst slack of each mode and corner, in ns, against revision 1.3's
r13_record. The change moves none of them. Hold is the least of hold,
removal and output hold, and each cell gives setup / hold:

=====  =======  ================  ================
mode   corner   cfr_1v3           cfr_1v4
=====  =======  ================  ================
func   slow     +0.395 / +0.245   +0.395 / +0.245
func   typical  +1.999 / +0.146   +1.999 / +0.146
func   fast     +2.503 / +0.078   +2.503 / +0.078
shift  slow     +5.207 / +0.245   +5.207 / +0.245
shift  typical  +5.730 / +0.142   +5.730 / +0.142
shift  fast     +6.005 / +0.075   +6.005 / +0.075
=====  =======  ================  ================

The two changed endpoints, from the run's timing of func mode: read_data_q[8]
+0.634 ns setup at the slow corner and +0.431 ns hold at the fast corner, and
read_error_q +1.366 and +0.487 ns. The allocator loop's worst setup slack is
+1.496 ns in the flow's routed timing, as for revision 1.3.

Main figures
------------

=======================  ==========  ============================================
figure                   cfr_1v4     note
=======================  ==========  ============================================
power                    58.61 mW    revision 1.3's goal is 64.3 mW
IR drop                  0.22%       2.60 mV, VSS
synthesized cells        94,015      the change's RTL; the layout keeps 1.3's
mutants                  30 of 30    20 of 20 in control logic, default draw
coverage                 99.9%       lines; branches 98.3%
DRC, LVS                 0, clean    KLayout decks, density not checked
=======================  ==========  ============================================

Coverage misses one line more than revision 1.3: the ``default`` arm of the
shadow-write case in cfr_regs, which the new write qualifier keeps every
read-only address out of. The gate-level simulation of every run of the
locked bench on the synthesized and the final netlist passed. The sign-off
command runs the extra benches, the read-only bench among them, on the RTL
alone, so ``make r14-checks`` also runs the read-only bench on the final
netlist with the kit's cell models, where it passed (1,381 checks, 66
read-only writes).

Own checks
----------

On the change's final layout (``make r14-checks``): floorplan (revision
1.3's, which the base layers keep), latency 296 cycles on the copy, the
four-state reset run, the scan shift through all 16 chains (10,815 flops)
and the read-only bench on the final netlist, the equivalence of the final netlist with the change's
RTL (ports 2,920 points and registers 35,365 points, 41 s and 162 s), the GDS
layer comparison and its bad copy, both bad scopes of the patch search, and
the grid current (at most 58%, VSS Metal4 at the SRAM pins). All passed.

Not run here: the seed 2 mutant draw, which ``make r14-test`` was run with
once (27 of 30, 20 of 20; its survivors are those argued in
tests/tb/README.rst), and the views, which ``make r14-views`` built and
``make r14-check-views`` and ``make r14-check-pins`` read back on the same
layout (runs/views_timing_cfr_1v4.rst).
