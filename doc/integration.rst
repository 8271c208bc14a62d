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

``make views`` builds the hand-off set from a clean checkout into
build/cfr/views/.

==========================  ===============================================================
view                        content
==========================  ===============================================================
cfr.gds                     layout, kit cells and SRAMs merged
cfr.lef                     abstract: outline, pins, obstructions up to TopMetal1
cfr_slow.lib, cfr_fast.lib  timing models at 1.08 V 125 C and 1.32 V -40 C
cfr.v                       final netlist, with scan
cfr.spef                    parasitics of the final layout, the platform's extraction rules
cfr_func.sdc                the functional constraints, as signed off
cfr_shift.sdc               the scan-shift constraints, as signed off
==========================  ===============================================================

Each timing view is written in a session that has only its own corner
loaded, so that the fast model carries the fast clock-to-output delays
(m_axis_tvalid rises 0.97 ns after the clock in the fast model against 2.16 ns
in the slow one, at the smallest load). The ports are taken as ideally driven
in the models, because the chip times its own drivers. The models leave out
the crossings' bounded paths, which the tool cannot write into a timing
model, so those stay the block's own.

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
