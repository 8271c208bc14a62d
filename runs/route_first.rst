route_first
===========

The placement of placement_5cpg was taken through the clock tree, global and detailed routing,
antenna repair, fill and GDS. Detailed routing finished clean and the flow from placement to GDS
took about two minutes.

Clock tree
----------

Both trees keep at most 8 sinks a buffer. The SRAM clock pins are taken off the clock net while the
register tree is built and then join the ungated tree some levels above their capture flops, each
through a buffer of its own. For a kernel SRAM that is the net feeding its CPG's clock gate. At
the slow corner a kernel SRAM is clocked at 1.05 ns against 1.59 ns at its capture flops, and its
worst read path has +1.035 ns. The address and data inputs of the SRAMs keep +3.66 ns of setup
slack and +0.10 ns of hold slack.

A buffer distance of 160 um, the first setting, built a clk_core tree of 27 to 36 levels with a
latency of 2.40 to 2.48 ns. The tree builder spaces its own repeaters, and without the setting the
tree has 8 to 9 levels::

   [INFO CTS-0901]  Latency 1593.9 - 1690.6 ps, skew 96.6 ps, largest slew at a register 101.9 ps, wire 229224 um
   [INFO CTS-0901]  Latency 251.9 - 257.6 ps, skew 5.7 ps, largest slew at a register 74.1 ps, wire 1257 um

The first line is clk_core and the second clk_cfg. The clk_core tree has 1,697 buffers for 10,659
sinks.

Routing
-------

The global route left 5,404 tracks over the reduced capacity on 1,457 gcell edges, mostly on Metal2
(4,379) and Metal4 (956), with free tracks on every edge::

   [INFO GRT-9011] Tightest area (2188.8, 705.6) (2217.6, 734.4) um: 134% of what detailed routing can fill; 0.8% of the die is above 100%.

The tightest area is the north mouth of the channel between stage two's delay SRAM and its fifth
kernel SRAM. Detailed routing cleared 3,986 violations in the first pass to none. After routing, 135
antenna violations were found and repaired with one diode, and none remained. The SRAM LEFs of the
kit already give every input an antenna gate area, so no run-time copy was needed.

============================  ==========  ===========  ============  ==============
step                          WNS (ns)    worst hold   overflow      DRC markers
============================  ==========  ===========  ============  ==============
clock tree, repaired          +0.413      +0.080       not routed    not routed
global route, repaired        +0.293      +0.099       5,404 tracks  not routed
detailed route, extracted     +0.387      +0.073       as above      0
============================  ==========  ===========  ============  ==============

Sign-off on the routed layout
-----------------------------

``signoff run signoff/cfr.toml --only slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna,placement,macros,grid``
passed placement, grid, macros, antenna, clocks, constrained, exceptions and routing, and failed
three checks::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_cfg 14 (at most 8)
   fail hold/func/fast_1p32V_m40C: -0.016843 ns (at least 0), scan_in[4] to u_stage1.g_cpg[1].u_cpg.tap[7]$_DFF_PP0_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.019585 ns (at least 0), scan_in[4] to u_stage1.g_cpg[1].u_cpg.tap[7]$_DFF_PP0_/SCD
   fail driver/func: rst_cfg_n, rst_core_n: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

Its setup slack was +0.307 ns. The clk_cfg port drives the 14 leaf buffers of its one-level tree
directly, so that tree needs a root level. The scan_in[4] path misses hold at the fast corner by
17 to 20 ps, which the flow's own estimate had shown as met. The reset pins now have a
``[[timing.port]]`` entry with their driver, which has not been run again. DRC, LVS, power, IR drop,
crossings, equivalence and the scan shift simulation were not run on this layout.
