placement_5cpg
==============

At five CPGs a stage the fifth kernel SRAM of each stage sits one 40 um channel east of the delay
SRAM on the centre line of its half. The centre line then sets the core width (two delay SRAMs,
two kernel SRAMs and three channels, 2798.6 um), and the height follows from 63% start
utilization::

   [INFO FLW-0901] cells 1446157 um2 with 156024 um2 of scan, macros 901032 um2,
                   core 2800.32 x 1330.56 um (2.10:1), die 3.908 mm2

The floorplan check passed at 63.3% start utilization with 12 macros and 544 capture flops at their
pin edges.

The scan chains were stitched right after global placement. The first stitch ordered the flops in a
serpentine of 15 um columns across the whole core and cut it into 15 equal clk_core chains. Placement
timing fell from +0.208 ns without chains to -0.507 ns::

  -0.507  u_stage2.g_cpg[4].u_cpg.tap[16]$_DFF_PP0_/Q -> u_stage2.g_cpg[4].u_cpg.product[1][22]$_DFF_PP0_/D

The capture flop tap[16] drove a scan link of 563 um to a flop beyond the centre-line SRAM, and its
output carried 0.178 pF with a slew of 1.12 ns. A column that crosses a macro joins flops on
either side of it.

The stitch was changed in two ways. Each clk_core chain now takes a strip of equal flop count, and
inside it a nearest-neighbour walk from the southmost flop orders the flops, so a chain crosses a
macro only once the near side is used up. A link longer than 100 um gets a buffer beside its
driving flop, which keeps the long wire off the functional output (178 links). Each synchronizer's
second stage follows its first stage in the chain.

==============================  ========  ========  ========================
layout                          WNS (ns)  TNS (ns)  allocator loop (ns)
==============================  ========  ========  ========================
none                            +0.208    0.000     +1.629
serpentine columns              -0.507    -4.486    +1.760
strips, walk, buffered links    +0.120    0.000     +1.763
and centre channel blocked      +0.330    0.000     +1.870
==============================  ========  ========  ========================

The last row also extends the soft blockage of the channel between the two centre-line SRAMs of
each half to both mouths, where it had covered only the south one. The worst paths are now the fifth CPG's multipliers in stage two and the SRAM reads. The chain
order is written to ``build/cfr/place/scan_chains.tsv`` (15 chains of 710 to 712 flops and one clk_cfg
chain of 90). Shift through the chains has not been simulated here.
