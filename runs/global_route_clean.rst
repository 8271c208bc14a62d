global_route_clean
==================

route_second reached detailed routing with 5,441 tracks over the global router's capacity, and
the detailed router cleared them. These runs found where the capacity went and removed the
overflow at its cause. Each took the same flow from the floorplan to the detailed route in about
two minutes on 8 threads, in a build folder of its own.

Cause
-----

The congestion report of route_second, binned into tiles of 200 x 100 um, put every overflowing
edge in the band from y = 600 to 800 um, the centre line of SRAMs, and almost all of it vertical::

   Metal2          245350         92128           37.55%             0 / 13 / 4380
   Metal4          687960        193214           28.09%             0 /  3 / 969

The SRAMs' obstructions cover Metal1 to Metal3 over their whole area, and Metal4 in stripes that
leave no track free across them. The two delay-line SRAMs (702.83 um) and the two fifth kernel
SRAMs (596.48 um) lay side by side on the centre line and left 202 um of a core 2,800 um wide: two
edge gaps of 30 um, two channels of 40 um and 61 um between the stages. A count of the nets with
pins both north and south of the centre line, from the placed DEF, gave 756, against about 500
vertical tracks that the adjustments (0.65 on Metal2, 0.15 on Metal4) left in those gaps. The CPG
and stage logic is shared between the halves by design (pulse sum, detector broadcast, host bus),
so the crossings can't be placed away.

The layer adjustments were also not what the layers lose. A cut of 0.65 on Metal2 applied over
the whole die, channels and macros included, though nothing there needs pin access. The detailed
route of route_second shows what pin access takes (scripts/pin_access.py): wires shorter than one row (3.78 um) cover, at
the 99th percentile over the global router's 7.2 um cells, 27% of Metal2, 18% of Metal3, 9% of
Metal4 and 6% of Metal5.

Fix
---

- The fifth kernel SRAM of each stage is turned by 90 degrees (R90) and stands beside its
  delay-line SRAM, pins facing east. The centre line then leaves 1,157 um to vertical routes.
  The turned SRAM's supply pins run east-west, so they are reached from the TopMetal1 straps
  through via stacks, and its capture flops sit in a band beyond the side halo.
- The adjustments are the measured pin-access shares, rounded up (Metal2 0.30, Metal3 0.20,
  Metal4 and Metal5 0.10), and are applied only over the rows, as region adjustments built from
  the row boxes in flow/fastroute.tcl.
- The grid follows its derivation in the specification: a strap of each net every 100.8 um
  instead of 50.4 um, and via stacks of two cuts a layer instead of the strap's width.

Runs
----

==============  ==============================================  ========  ======  ======  ===
run             change                                          overflow  setup   hold    DRC
==============  ==============================================  ========  ======  ======  ===
route_second    as committed before, global route               5,441     +0.210  +0.057
route_turned    fifth kernel SRAMs turned                       97        +0.380  +0.095
route_adjusted  and measured adjustments, whole die; grid       11        +0.482  +0.085
route_rows      and adjustments over the rows only              0         +0.310  +0.096
route_third     and the RTL without unread register bits        0         +0.499  +0.077
route_third     detailed route                                  0         +0.528  +0.054  0
route_fourth    SRAM clock buffers kept under the fanout limit  0         +0.532  +0.043  0
route_fifth     hold repaired with a margin of 0.13 ns          0         +0.483  +0.075  0
route_second    detailed route, for comparison                  5,441     +0.358  +0.062  0
==============  ==============================================  ========  ======  ======  ===

Setup and hold are the flow's worst slacks in ns (setup at the slow corner, hold over both
corners, estimated wires at the global route and extracted wires after the detailed route). The
97 tracks of route_turned sat in the 40 um channel between each delay-line SRAM and its standing
kernel SRAM, at the delay SRAM's pin edge, where Metal2 kept 35% of its tracks. The 11 of
route_adjusted were in the same place. Both went once the channels kept their whole capacity::

   Metal2          839067        102558           12.22%             0 /  0 /  0
   Total          3815265        630517           16.53%             0 /  0 /  0

route_rows was built with the netlist of the committed RTL, the later runs with the RTL without
the unread register bits (runs/register_bits.rst). The detailed router needed 12 seconds and left
no violation in each run.

The sign-off command's timing and electrical checks (``--only slack,electrical``) were run on the
three last layouts:

============  ================  ===============  ==================================================
run           setup (ns)        hold (ns)        electrical
============  ================  ===============  ==================================================
route_third   +0.304            +0.063           fanout 11 at clkbuf_leaf_5_clk_core, limit 8
route_fourth  +0.485            +0.055           pass
route_fifth   +0.457            +0.063           pass
============  ================  ===============  ==================================================

In route_third, four CPG clock gates of stage two shared one leaf of the tree, and the clock
buffers of four kernel SRAMs joined the same net above their capture flops, which gave its driver
eleven loads. The SRAM clock now joins the first net at least two levels up that has room for one
more load under the limit of 8 (flow/clock_tree_finish.tcl); three of those SRAMs moved one level
up. Hold in route_fourth fell to +0.055 ns at a kernel SRAM's data input at the fast corner::

   Endpoint: u_stage1.g_cpg[4].u_cpg.u_kernel.u_sram
   0.8517   data arrival time
   0.0547   slack (MET)

Hold is repaired once, after the clock tree, against estimated wires, and the routed wires took
about 45 ps of the margin of 0.1 ns at the SRAM inputs, whose hold time at the fast corner is the
largest in the block. A margin of 0.13 ns brought the routed hold back to +0.063 ns at sign-off,
2 ps under the +0.065 ns of signoff_final. route_fifth is the layout of the release; its whole
sign-off run is in signoff_release.rst.

Unchecked
---------

The runs named here were made in build folders that are not kept. The pin-access shares were
measured with scripts/pin_access.py on route_second and again on route_fifth, which gave 0.27,
0.17, 0.08 and 0.06 at the 99th percentile, within the adjustments.
