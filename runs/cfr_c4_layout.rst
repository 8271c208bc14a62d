cfr_c4_layout
=============

The derivative was taken from its netlist through floorplan, placement, clock tree, global and
detailed routing to GDS at the frozen outline, with the block's scripts and settings
(``make LEVEL=cfr_c4 gds``). The whole flow took 1 min 42 s on 8 threads. Detailed placement ended
at 65% utilization and the routed design at 66%.

Placement
---------

The placed design met setup with ideal clocks at the slow corner. Hold is repaired only after the
clock tree. The worst paths were the stage one detector's scale read and index, then SRAM read
data into its capture flops::

   setup wns 0.403 ns
   allocator loop worst setup slack 1.131 ns
      0.403  u_cfr.u_stage1.host_tap_held[2]$_DFFE_PP0P_/Q -> u_cfr.u_stage1.u_detector.scale[11]$_DFF_PP0_/D
      0.418  u_cfr.u_stage1.g_cpg[1].u_cpg.u_kernel.u_sram/A_DOUT[20] -> u_cfr.u_stage1.g_cpg[1].u_cpg.tap[20]$_DFF_PP0_/D

The scan flops were stitched after global placement into 15 clk_core chains of 639 to 642 flops
and one clk_cfg chain of 90.

Clock tree and routing
----------------------

The clk_core tree has 1,455 buffers and the clk_cfg tree 15::

   [INFO CTS-0901]  Latency 1443.1 - 1552.8 ps, skew 109.7 ps, largest slew at a register 99.7 ps, wire 192745 um

The global route ended with no overflow after five extra iterations. The tightest area is the
south-east corner of stage one's delay-line SRAM, where the capture band's wires turn past the
SRAM's end::

   [INFO GRT-9011] Tightest area (1036.8, 561.6) (1065.6, 590.4) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.

Detailed routing left no violation. Antenna repair after routing fixed 91 violations and left
none.

============================  ==========  ===========  ============  ==============
step                          WNS (ns)    worst hold   overflow      DRC markers
============================  ==========  ===========  ============  ==============
placement, ideal clocks       +0.403      not timed    not routed    not routed
clock tree, repaired          +0.419      +0.122       not routed    not routed
global route, repaired        +0.346      +0.126       0             not routed
detailed route, extracted     +0.385      +0.092       0             0
============================  ==========  ===========  ============  ==============

The allocator loop kept +1.668 ns after routing.

Sign-off layout checks
----------------------

``signoff run signoff/cfr_c4.toml --only slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna,placement,macros,grid``
passed all eleven checks in under five minutes with 6 jobs. Its figures, from extracted
parasitics at every corner::

   die_area_um2=3.3856e+06 core_area_um2=2.5515e+06 cell_area_um2=1.3694e+06 wire_length_um=3.8043e+06
   setup_slack_ns=0.25856 hold_slack_ns=0.074602 timed_endpoints=60008 exceptions=12 excepted_endpoints=354

The sdc check found no name in the constraints that matches nothing, although every flat name of
the derivative carries the prefix ``u_cfr.``, because the constraints name ports only. The
floorplan check passed once the core was bounded by the edge macros as well as the rows, since the
derivative's pin gaps hold no rows::

   start utilization 63.3%, core 2586.2 x 1243.6 um, die 3.386 mm2, 10 macros, 448 capture flops, 191 pins
   FLOORPLAN PASS

Not run here: DRC, LVS, IR drop, power, gate-level simulation and the equivalence checks, which
the whole sign-off run covers.
