placement_4cpg
==============

The complete RTL at four CPGs a stage (ten SRAMs) was synthesized, floorplanned from 63% start
utilization and placed. The outline came out at a core of 2593.92 x 1209.60 um (2.14:1) and a die
of 3.306 mm2, and detailed placement ended at 65% utilization. No scan chain was stitched yet.

The timing report at the slow corner read::

   setup wns 0.420 ns
   setup tns 0.000 ns
   allocator loop worst setup slack 1.584 ns

      0.420  u_stage2.g_cpg[0].u_cpg.u_kernel.u_sram/A_DOUT[38] -> u_stage2.g_cpg[0].u_cpg.tap[38]$_DFF_PP0_/D
      0.426  u_stage1.g_cpg[1].u_cpg.u_kernel.u_sram/A_DOUT[42] -> u_stage1.g_cpg[1].u_cpg.tap[42]$_DFF_PP0_/D

All twenty worst paths ran from an SRAM read pin to its capture flop. With ideal clocks these
paths have no margin to spare beyond the 0.4 ns, so the clock tree must deliver the SRAM clock
early. The allocator loop had over 1.5 ns to spare.

The trial synthesis then set five CPGs a stage, so this layout was not taken further. Clock tree,
routing and hold were not run at this size.
