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
own drivers. A model has no arc for the crossings between clk_cfg and clk_core,
and it counts the reset pins' bound from the clock pin, which makes that bound
look better by about the clock insertion. These bounds stay the block's own,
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

The outline is fixed at RTL freeze (see the specification's Floorplan and
clocking). The stream input pins are at mid-height on the west edge, in bit
order from south to north, so the combiner's outputs meet them by abutment.
The stream output pins are at mid-height on the east edge. The control port,
window strobe, clocks and resets are on the north edge, with the control port
in the centre. The test pins are on the south edge. TopMetal2 is free over the
whole macro for chip routing, and the macro's TopMetal1 straps are its supply
pins.

Supplies
--------

The macro has one supply, VDD, and one ground, VSS, both on vertical
TopMetal1 straps across the full height of the core. The chip's grid connects
to them from TopMetal2. The static drop inside the macro is listed in the
table of measured results in the README. The chip's own grid drop adds to it,
and the requirement of 3% per rail is shared between the two levels.

Clocks and resets
-----------------

clk_core (153.6 MHz) and clk_cfg (50 MHz) are independent and may come from
unrelated sources. Each has its own tree inside the macro, rooted at its
north pin. The insertion delay at each corner is in the timing models, and
the chip's tree must balance the macro's port registers against the
combiner's and the predistortion block's registers with it. Port budgets are
counted from the mean clock arrival at the port registers.

rst_core_n and rst_cfg_n are asynchronous, active low, and must each be held
low for at least 160 ns with both clocks running. clk_core must run during a
core reset, because the reset is taken into the core by a synchronizer that
first stops every SRAM access.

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
scan_out[i]: chains 0 to 14 on clk_core and chain 15 on clk_cfg. The SRAMs are
outside the chains and are tested through the control port in bypass.
