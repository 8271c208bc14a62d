cfr_c4_trial_synthesis
======================

The derivative's RTL (release 1.1 at four CPGs a stage, top ``cfr_c4``) was synthesized once at the
slow corner with every register kept, by the block's synthesis script, before its plan was
written. The netlist took 11 s. It is the netlist that the layout uses: ``make LEVEL=cfr_c4 synth``
on the patched copy gives the same file (sha256 790f8add).

=========================  ===========================
quantity                   value
=========================  ===========================
cells                      80,457
buffers and ties           1,815
cells less                 78,642
registers                  9,689
area, macros included      1,901,709 um2
macros                     759,332 um2 (8 + 2 SRAMs)
=========================  ===========================

Against the block's trial at four CPGs (78,120 cells less, release 1.0), the uncancelled-peak
counts of release 1.1 add about 500 cells. Synthesis estimated the clock as met by 0.08 ns on its
own layout estimate, with the latest path in a CPG's product register.

The floorplan step derived the outline from this netlist with the scan flops counted::

   [INFO FLW-0901] cells 1266703 um2 with 140638 um2 of scan, macros 759332 um2, core 2586.24 x 1243.62 um (2.08:1), die 3.386 mm2

The edge rows of kernel SRAMs (2,585.92 um with the pin gap) bind the width, not the 2:1 width of
2,536.1 um. The specification's section Four-CPG derivative gives the derivation table, and the
outline was frozen from there on (flow/cfr_c4.mk). The frozen run reads::

   [INFO FLW-0903] frozen core, starting utilization 63.0%
