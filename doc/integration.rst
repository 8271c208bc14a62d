Redroot-CFR integration notes
=============================

``cfr`` is delivered as a hard macro for the four transmit paths of the
front-end chip. Each instance is the same GDS, LEF and Liberty, and the chip
places it with the carrier combiner abutting its west edge and the
predistortion block across the channel to its east. This note gives what the
chip needs to place, supply, clock, constrain and verify the macro. The port
behaviour is in the interface description (doc/interface.rst).

Views
-----

``make views`` builds the hand-off set into build/cfr/views/ from the final
layout, and ``make check-views`` reads it back as the chip will
(runs/views_timing.rst).

========================================  ================================================================
view                                      content
========================================  ================================================================
cfr.gds                                   layout, kit cells and SRAMs merged
cfr.lef                                   abstract: outline, pins, obstructions up to TopMetal1
cfr_slow.lib, cfr_fast.lib                timing models at 1.08 V 125 C and 1.32 V -40 C, functional mode
cfr.v                                     final netlist, with scan
cfr.spef                                  parasitics of the final layout at nominal extraction
cfr_func_slow.sdc, cfr_func_fast.sdc      functional constraints, stand-alone, one file for each corner
cfr_shift_slow.sdc, cfr_shift_fast.sdc    scan-shift constraints, stand-alone, one file for each corner
========================================  ================================================================

cfr.spef is the flow's extraction with the kit's OpenRCX rules, capacitance
as extracted. Sign-off extracts the layout again for each corner and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
models and the stand-alone constraints are timed on cfr.spef.

Each timing model is written in a session that has only its own corner
loaded, so that the fast model carries the fast clock-to-output delays
(m_axis_tvalid rises 0.95 ns after the clock in the fast model against 2.12 ns
in the slow one, at the smallest load). The models are written from the
functional constraints without their driving cells, because the chip times its
own drivers. For early timing they take the wire from each clock pin to its
root buffers (0.8 mm at clk_core) without resistance, because the pin's lumped
capacitance already slows the chip's driver by that wire. A model has no arc
for the crossings between clk_cfg and clk_core, and it counts the reset pins'
bound from the clock pin, which makes that bound look better by about the
clock insertion. These bounds stay the block's own,
and runs/views_timing.rst lists their slack on the flat layout.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The signed-off constraints (constraints/cfr_func.sdc and cfr_shift.sdc) count
the port budgets from the mean clock arrival at the port registers through
the sign-off command's helper, which a chip's timing tool does not have.
flow/views_sdc.tcl writes stand-alone copies. It reads the final DEF, the SPEF
and one corner's libraries in OpenROAD, runs the signed-off SDC command by
command with the trees taken as built, and writes each command back with its
objects named. A port delay that the helper gave a reference register is
moved to the clock's edge at the port by that register's clock arrival at the
corner, the late arrival for -max and the early one for -min, as the timer
applies a reference pin. The arrival differs between corners, so each mode
has a file for each corner, and its first lines give the arrivals and the
reference registers. Clocks, uncertainties, derates, case analysis, driving
cells, loads and exceptions are copied with the comments that give their
reasons, and set_propagated_clock is added at the end, because the budgets
count through the block's own trees.

The delays fit the flat netlist and the timing models alike, because the
models carry the clock insertion in their arcs. ``make check-views`` reads
each file in OpenSTA with nothing of the helper defined and compares the setup
and hold slack of every port on the flat layout with the signed-off SDC's,
which must agree within 2 ps.

Placement and pins
------------------

The die is 2,840.64 x 1,375.92 um (3.908 mm2) with the core 20.16 um inside
it at the west and east and 22.68 um at the south and north. The outline is
fixed at RTL freeze (the specification's Floorplan and clocking). Every signal
pin is a 0.2 x 0.72 um shape on the die edge, and the positions below are
read from the final DEF, in um from the die's south-west corner along the
edge.

================  =====  =====  ======  =================  ==================
pins              count  edge   layer   range (um)         order
================  =====  =====  ======  =================  ==================
s_axis_tdata      32     west   Metal3  y 647.64-725.76    bit 0 at the south
s_axis_tvalid     1      west   Metal3  y 728.28
m_axis_tdata      32     east   Metal3  y 647.64-725.76    bit 0 at the south
m_axis_tvalid     1      east   Metal3  y 728.28
cfg_addr          16     north  Metal2  x 1378.08-1392.48
cfg_wdata         32     north  Metal2  x 1393.44-1423.20
cfg_we, cfg_req   2      north  Metal2  x 1424.16-1425.12
rst_cfg_n         1      north  Metal2  x 1426.08
clk_cfg           1      north  Metal2  x 1427.04
clk_core          1      north  Metal2  x 1428.00
rst_core_n        1      north  Metal2  x 1428.96
win_strobe        1      north  Metal2  x 1429.92
cfg_ack, cfg_err  2      north  Metal2  x 1430.88-1431.84
cfg_rdata         32     north  Metal2  x 1432.80-1462.56
scan_in           16     south  Metal2  x 1404.48-1418.88
test_mode         1      south  Metal2  x 1419.84
scan_en           1      south  Metal2  x 1420.80
scan_out          16     south  Metal2  x 1421.76-1436.16
================  =====  =====  ======  =================  ==================

The stream pins sit at mid-height on the west and east edges at the same
heights, so the carrier combiner abuts the west edge with its outputs at
y 647.64 to 728.28 um and its own pins on Metal3, and the predistortion
block's inputs face the east pins across the channel. The stream ports carry
no buffer inside the macro beyond the port register, and the port budgets of
the interface description hold at the pins.

The abstract obstructs Metal1 to TopMetal1 over the whole die, apart from the
pin shapes. TopMetal2 is free over the whole macro for the chip's routing and
supply straps.

Supplies
--------

The macro has one supply, VDD, and one ground, VSS, both on vertical
TopMetal1 straps of 4 um across the core, 28 for each net. VDD and VSS
alternate every 50.4 um, so each net has a strap every 100.8 um. The straps
are the macro's supply pins and carry the SRAMs' supply too.

The requirement allows a static drop of 3% per rail. The macro takes 1% of it
(12 mV), and the chip's grid and package have the other 2%. The macro's share
assumes that the chip crosses it with horizontal TopMetal2 straps of each net,
no more than 200 um apart and at least 10 um wide, each joined by TopVia2 to
every TopMetal1 strap of its net that it crosses. The specification's Power
grid derives the straps from that feed. The static drop that sign-off
reports, 0.23% on VDD and 0.28% on VSS (3.38 mV at most) on the release layout
(runs/signoff_release.rst), feeds each rail along the whole length of its
TopMetal1 straps, and the specification bounds the strap drop between chip
feeds at a further 0.08 mV.

Power
-----

The macro draws 71.5 mW at the typical corner (1.2 V, 25 C) on the
sustained workload, the testbench's workload run at one sample a clock with
peaks in both stages (runs/signoff_1v1.rst, 70.8 mW in release 1.0). The figure counts internal,
switching and leakage power of the cells and the SRAMs' Liberty power, with
the activity of the gate-level run and the extracted parasitics. It leaves out
glitches, the clock's activity in scan shift, and the fast corner, where
leakage is higher. The grid is sized for twice the figure.

Metal fill and density
----------------------

The macro carries no metal fill and no Activ or poly fill. The block's
sign-off ran the kit's DRC deck with its extra rules, which found no marker,
but it did not check the density rules. The chip must fill the macro's area,
over it on TopMetal2 and inside it where the abstract leaves room, and must
check the kit's density rules on the whole chip.

Clocks and resets
-----------------

clk_core (153.6 MHz) and clk_cfg (50 MHz) are independent and may come from
unrelated sources. Each has its own tree inside the macro from its pin at the
north edge. The SRAM clock pins take an early branch of the clk_core tree, so
that their read data reaches the capture flops in time. The figures below are
latencies from the clock pin to the rising edge at each sink on the release
1.1 layout, with its extracted parasitics, from ``make clock-report``
(flow/report_clock.tcl), one session a corner. The port registers are the
input capture and output launch registers of the data ports.

=========  ========  ===================  =====  =========================  ========
corner     clock     sinks                count  insertion, min-max (ns)    skew (ns)
=========  ========  ===================  =====  =========================  ========
slow       clk_core  port registers          67  1.347 - 1.508              0.161
slow       clk_core  SRAM clock pins         14  0.640 - 1.310              0.670
slow       clk_core  all sinks            10739  0.640 - 1.598              0.958
slow       clk_cfg   port registers          84  0.284 - 0.292              0.007
fast       clk_core  port registers          67  0.599 - 0.654              0.056
fast       clk_core  SRAM clock pins         14  0.290 - 0.621              0.331
fast       clk_core  all sinks            10739  0.290 - 0.742              0.452
fast       clk_cfg   port registers          84  0.122 - 0.126              0.004   
=========  ========  ===================  =====  =========================  ========

The spread over all clk_core sinks comes from the SRAM branch, which is built
early on purpose. The chip's tree must balance the macro's port registers against the
combiner's and the predistortion block's registers with the port-register
insertion above. The signed-off port budgets count from the mean clock
arrival at the port registers, and the stand-alone constraints carry that
arrival as a number for each corner.

rst_core_n and rst_cfg_n are asynchronous, active low, and must each be held
low for at least 160 ns with both clocks running. clk_core must run during a
core reset, because the reset is taken into the core by a synchronizer that
first stops every SRAM access. The reset pins are bounded at 6.5 ns from pin
to register, against the clock tree as built, and not timed against a clock
edge.

Latency
-------

The latency from input port register to output port register is 296 cycles of
clk_core, in every mode and configuration. Predistortion alignment and the
fronthaul timing can be set to that figure once. The testbench measures it in
every run (FIGURE latency_cycles).

Test
----

test_mode and scan_en are 0 in operation. In scan shift, both clocks run at
25 MHz, test_mode and scan_en are 1, and sixteen chains run from scan_in[i] to
scan_out[i]. Chains 0 to 14 hold 710 to 745 clk_core flops each and chain 15
the 90 clk_cfg flops, 10,815 in all, so a load takes 745 shift cycles. The
66 flops of release 1.1 joined the chains of their nearest flops, which made
chains 7 and 8 the longest (745 and 737, release 1.0 had 712 at most). Every
flop is a scan flop, and the clock gates take their test enable from scan_en.
The shift constraints are cfr_shift_slow.sdc and cfr_shift_fast.sdc.

The SRAMs are outside the chains. Their BIST ports are tied off (the BIST
enables, clocks, addresses and data at 0), and A_DLY and B_DLY are tied to 1
as the kit's datasheet asks. The SRAMs are tested through the control port:
in bypass every kernel word can be written and read back (the interface
description, Register map). The delay lines carry every sample in every mode, so a
pattern sent through the macro in bypass comes out 296 cycles later and
tests both delay-line SRAMs at the output.

Timing models
-------------

The models are written for functional mode, from the stand-alone constraints
without driving cells, each corner in a session of its own. They have arcs for
the stream, strobe and control ports against their clocks, and no arc for the
crossings between clk_cfg and clk_core. The reset pins' bound is counted from
the clock pin, which makes it look better than on the flat layout by about the
clock insertion. Those bounds stay the macro's own and are signed off on the
flat layout (runs/views_timing.rst lists their slack). The arcs carry the
macro's clock insertion, and the setup and hold checks carry its derates (0.95
early, 1.05 late). The clock-to-output arcs are written without derates and
take the chip's, and clock uncertainty and source latency are left to the
chip's constraints. Against the flat layout under the same port constraints,
no synchronous port reads more than 1 ps better in a model, and some read up
to 18 ps worse. The SPEF is the flow's nominal extraction, while sign-off
scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The macro has no typical-corner model, and the SRAMs' fast views are
characterized at -55 C, against -40 C for the cells.

Frequency headroom
------------------

The SRAMs bound how fast any configuration of the macro can be clocked while
each read takes one cycle. The kit's slow Liberty gives both macros a
clock-to-output delay of about 5.30 ns, 5.56 to 5.58 ns with the 5% late
derate. Each macro's read data go straight to capture flip-flops at its pins,
so only the flops' setup time (0.32 ns), the setup uncertainty (0.2 ns) and
the clock skew between macro and flop remain in the path.

The table gives the worst setup slack of the read paths at the slow corner in
functional mode and the clk_core period below which the worse of them fails
(6.510 ns less its slack). The figures come from ``make sram-reads``
(flow/report_sram_reads.tcl) on the layouts of the release run 1.4.1, each
with the slow-corner parasitics that its sign-off run extracted. ``make signoff``
runs the same report for each configuration. In each session the worst slack
over all paths lies within 2 ps of the sign-off figure in the last column.

=============  ===============  ==============  =====================  ===================
configuration  delay-line SRAM  kernel SRAM     read paths fail below  worst path, sign-off
=============  ===============  ==============  =====================  ===================
cfr            +0.478 ns        +0.982 ns       6.032 ns (165.8 MHz)   +0.457 ns
cfr_1v1        +0.479 ns        +0.982 ns       6.031 ns (165.8 MHz)   +0.446 ns
cfr_c4         +0.413 ns        +0.969 ns       6.097 ns (164.0 MHz)   +0.259 ns
cfr_1v3        +0.488 ns        +0.974 ns       6.022 ns (166.1 MHz)   +0.395 ns
cfr_1v4        +0.488 ns        +0.974 ns       6.022 ns (166.1 MHz)   +0.395 ns
=============  ===============  ==============  =====================  ===================

The delay lines' two-port SRAMs bind in every configuration. Each layout's
worst path fails first, below 6.05 to 6.25 ns, and could be closed again, but
the read paths would stay: no layout with these memories can be clocked above
about 166 MHz with single-cycle reads, 8% over 153.6 MHz. A faster clock needs
faster memories or a read scheme that gives each read two cycles, which
changes the RTL and its latency budget.

Changes from release 1.0
------------------------

Release 1.1 adds two read-only registers, MISSED_S1 (0x0015) and MISSED_S2
(0x0016), with the peaks that each stage left uncancelled in the last closed
window, and sets the ID register's version to 0x02 (interface description,
Register map). Software that checks the version must accept 0x02. The change
went into the routed release 1.0 layout as an engineering change order
(runs/eco_1v1.rst), so the macro's outside is that of release 1.0.

==========================================  ============  ==========================================================
item                                        1.1 against   shown by
                                            1.0
==========================================  ============  ==========================================================
pins: names, shapes, layers, edges, order   unchanged     sign-off frozen check, ports, pins and pin_order
outline, die and core                       unchanged     sign-off frozen check, outline
supplies, grid and TopMetal1 pins           unchanged     scripts/def_changes.py: supply wiring unchanged
LEF abstract: outline, pins, layers,        unchanged     ``make check-views`` (the LEF against the die, the ports
obstructions                                              and the layers)
register map and ID version                 changed       interface description; testbench runs cfg_port and missed
timing models and stand-alone SDCs          changed       ``make check-views``, runs/views_timing.rst
netlist, SPEF and GDS                       changed       rebuilt by ``make views``
scan chains                                 changed       ``make check-scan``, chains 7 to 9 longer (Test above)
==========================================  ============  ==========================================================

In the timing models every port group moved by 5 ps or less, apart from
win_strobe: its hold fell by 29 ps at the slow corner (0.312 to 0.283 ns) and
by 11 ps at the fast one (0.090 to 0.079 ns), and its setup grew by 15 and
7 ps, because the strobe register's clock now arrives later. The router laid
that register's clock nets again round the new cells (runs/eco_1v1.rst). A
chip that timed against the 1.0 models must read the 1.1 ones again
(runs/views_timing.rst).

Changes from release 1.1
------------------------

Release 1.1.1 changes how the repository keeps release 1.1, not the macro.
The layout is built the same way from the same netlist, and its DEF and
final netlist are byte for byte those of the release 1.1 run, with the GDS
equal in geometry (runs/signoff_1v1v1.rst). ``make views`` at the release
commit built the views of the same layout, and ``make check-views`` read them
back without a problem.

Changes from release 1.1.1
--------------------------

Release 1.2 leaves the block's macro as it is and adds the derivative of the
next section. In the release run 1.2 the change's DEF and final netlist came
out byte for byte those of release 1.1 again, and ``make views`` and
``make check-views`` rebuilt and read back the views of both macros
(runs/release_1v2.rst).

Revision 1.3
------------

Revision 1.3 is a new layout of release 1.1 with clock gates on the register
groups that hold and with spare cells (specification, Power recovery). It
drops into the chip in place of the release 1.1 macro: the function, latency,
ports, register map, ID value (0xCF520205), outline and pins are those of
release 1.1. ``make REVISION=1v3 views`` builds its views into
build/cfr_1v3/views/ under the block's names, and
``make REVISION=1v3 check-views`` reads them back
(runs/views_timing_cfr_1v3.rst). ``make REVISION=1v3 r13-check-pins``
compares the revision's abstract with release 1.1's: the die is
2,840.64 x 1,375.92 um in both, and all 191 pins have the same direction,
use, layer and shapes (245 shapes).

What changes for the chip:

* Power. The macro draws 58.6 mW on the sustained workload at the typical
  corner, against 71.5 mW for release 1.1 (runs/r13_first.rst). The grid,
  its straps and the supply pins are the block's, so the drop falls with the
  current.
* Timing models. The layout is new, so the chip takes the revision's own
  Liberty views. The clk_core insertion at the port registers is 1.482 to
  1.542 ns at the slow corner and 0.647 to 0.692 ns at the fast corner
  (``make REVISION=1v3 clock-report``), against 1.347 to 1.508 ns and
  0.599 to 0.654 ns for release 1.1. The port budgets and the stand-alone
  constraints are the block's.
* Spare cells. The base layers carry 32 groups of spare gates for metal-only
  fixes, each group at the centre of a cell of an 8 x 4 grid over the core:
  x about 195 + 350 c um and y about 189 + 333 r um from the die's
  south-west corner for column c (0 to 7) and row r (0 to 3), within a few
  um after legalization. Group c, r holds the instances ``spare_c_r_0`` to
  ``spare_c_r_10``, which are two ``sg13g2_inv_2``, an ``sg13g2_buf_4``,
  two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, an ``sg13g2_a21oi_2``, an
  ``sg13g2_o21ai_1``, an ``sg13g2_mux2_2`` and an ``sg13g2_xor2_1`` in that
  order, with every input on one of the tie-low cells ``spare_tie_c_r_0`` to
  ``spare_tie_c_r_2`` and every output open. They draw only leakage. The
  netlist and SPEF views carry them, with no parasitics on their open
  outputs.

Nothing else changes: the clocks, modes, resets, scan chains (16, the
clk_core ones 714 to 716 flops long), supplies and test pins are as above.

Release 1.4
-----------

Release 1.4 is revision 1.3 with one register change, made in the metal
layers of revision 1.3's layout (specification, Read-only writes and the
metal revision). A write to a read-only register (ID, STATUS, ENERGY_G,
ENERGY_L, SPLIT, MISSED_S1, MISSED_S2) is acknowledged with ``cfg_err`` low
and changes nothing, where revision 1.3 refuses it with ``cfg_err``. The ID
reads 0xCF520305, so software can tell the two apart. Software that checks
the version must accept 0x03.

The base layers are revision 1.3's: the same cells in the same places, fill,
taps and clock tree included, and the grid on Metal5, TopVia1 and TopMetal1
is unchanged. Only the signal wiring differs. ``make r14-check-gds`` compares
the two GDS files layer by layer, and these are the layers that differ, so
these masks are made again:

==========  =====  =================================================
layer       GDS    what changed
==========  =====  =================================================
Metal1      8/0    the landing pads of Via1 at the rewired pins
Via1        19/0   vias at the rewired pins
Metal2      10/0   wires of the rewired nets
Via2        29/0   vias of the rewired nets
Metal3      30/0   wires of the rewired nets
Via3        49/0   vias of the rewired nets
Metal4      50/0   wires of the rewired nets
Via4        66/0   vias of the rewired nets
Metal5      67/0   wires of the rewired nets
==========  =====  =================================================

``make r14-views`` builds the views into build/cfr_1v4/views/ under the
block's names, and ``make r14-check-views`` reads them back
(runs/views_timing_cfr_1v4.rst). ``make r14-check-pins`` compares the
abstract with release 1.1's: the die is 2,840.64 x 1,375.92 um in both, and
all 191 pins have the same direction, use, layer and shapes (245 shapes).
The chip takes release 1.4's timing models and SPEF, since fifteen nets were
routed again. The clock tree is untouched, so the clock insertion at the port
registers is revision 1.3's.

Four spare cells are used, two in group 4, 3 and two in group 3, 2; the other
348 stay as revision 1.3 left them (runs/eco_1v4.rst). The power is
58.6 mW on the sustained workload at the typical corner, as for revision 1.3
(runs/r14_signoff.rst). Nothing else changes: the clocks, modes, resets, scan
chains, supplies, outline, pins and test pins are revision 1.3's.

Four-CPG derivative
-------------------

``cfr_c4`` is the same function at four CPGs a stage, with ten SRAMs, for a
chip that needs a smaller macro (specification, Four-CPG derivative). Its
ports, their behaviour, the clocks, the modes, the port budgets, the latency
of 296 cycles and the constraint files are those of ``cfr``, and the ID
register reads 0xCF520204. Everything in the sections above holds for it,
apart from the figures in this section. ``make LEVEL=cfr_c4 views`` builds
its views into build/cfr_c4/views/ under the names cfr_c4.gds, cfr_c4.lef,
cfr_c4_slow.lib, cfr_c4_fast.lib, cfr_c4.v, cfr_c4.spef and
cfr_c4_MODE_CORNER.sdc, and ``make LEVEL=cfr_c4 check-views`` reads them back
(runs/views_timing_cfr_c4.rst). The netlist view keeps the seven antenna
diodes of the layout, because the SPEF loads their pins.

The die is 2,626.56 x 1,288.98 um (3.386 mm2), with the core 20.16 um inside
it at the west and east and 22.68 um at the south and north. The pins have
the block's shapes, layers, edges and order, and sit at these positions,
read from the final DEF in um from the die's south-west corner:

================  =====  =====  ======  =================
pins              count  edge   layer   range (um)
================  =====  =====  ======  =================
s_axis_tdata      32     west   Metal3  y 604.38-682.50
s_axis_tvalid     1      west   Metal3  y 685.02
m_axis_tdata      32     east   Metal3  y 604.38-682.50
m_axis_tvalid     1      east   Metal3  y 685.02
cfg_addr          16     north  Metal2  x 1271.04-1285.44
cfg_wdata         32     north  Metal2  x 1286.40-1316.16
cfg_we, cfg_req   2      north  Metal2  x 1317.12-1318.08
rst_cfg_n         1      north  Metal2  x 1319.04
clk_cfg           1      north  Metal2  x 1320.00
clk_core          1      north  Metal2  x 1320.96
rst_core_n        1      north  Metal2  x 1321.92
win_strobe        1      north  Metal2  x 1322.88
cfg_ack, cfg_err  2      north  Metal2  x 1323.84-1324.80
cfg_rdata         32     north  Metal2  x 1325.76-1355.52
scan_in           16     south  Metal2  x 1297.44-1311.84
test_mode         1      south  Metal2  x 1312.80
scan_en           1      south  Metal2  x 1313.76
scan_out          16     south  Metal2  x 1314.72-1329.12
================  =====  =====  ======  =================

VDD and VSS are on 26 TopMetal1 straps each, at the block's pitch, and the
chip feeds them as it feeds the block's. The sign-off drop is 2.39 mV on VDD
and 2.36 mV on VSS (0.20% each), and the grid current check finds at most 68%
of the limit, on the Metal4 supply pins of stage one's delay-line SRAM
(runs/cfr_c4_signoff.rst).

The clock figures of the final layout, from ``make LEVEL=cfr_c4 clock-report``:

=========  ========  ===================  =====  =========================  ========
corner     clock     sinks                count  insertion, min-max (ns)    skew (ns)
=========  ========  ===================  =====  =========================  ========
slow       clk_core  port registers          67  1.319 - 1.343              0.025
slow       clk_core  SRAM clock pins         12  0.757 - 1.246              0.489
slow       clk_core  all sinks             9611  0.757 - 1.484              0.727
slow       clk_cfg   port registers          84  0.315 - 0.328              0.014
fast       clk_core  port registers          67  0.568 - 0.594              0.027
fast       clk_core  SRAM clock pins         12  0.336 - 0.546              0.209
fast       clk_core  all sinks             9611  0.336 - 0.651              0.314
fast       clk_cfg   port registers          84  0.135 - 0.141              0.006
=========  ========  ===================  =====  =========================  ========

The derivative draws 67.9 mW at the typical corner on the sustained
workload, under the same conditions as the block's figure above, of which the
ten SRAMs take 21.7 mW and the clock network 12.4 mW (runs/cfr_c4_signoff.rst).

In scan shift, sixteen chains run from scan_in[i] to scan_out[i]. Chains 0
to 14 hold 639 to 642 clk_core flops each and chain 15 the 90 clk_cfg flops,
9,689 in all, so a load takes 642 shift cycles.
