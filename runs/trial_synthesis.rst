Trial synthesis and the CPG count
=================================

The plan sets ``CPGS_PER_STAGE`` at the first synthesis to the value of 2 to 5
whose cell count lies nearest 105,000, counting synthesized cells with
buffers and ties aside. The whole RTL was synthesized at the slow corner
(1.08 V, 125 C) with the technology LEF, every register kept, at 4 and at 5
CPGs a stage.

====  =======  ================  ==========  =========  =====================
CPGs  cells    buffers and ties  cells less  registers  area, macros included
====  =======  ================  ==========  =========  =====================
4     79,897   1,777             78,120      8,914      1.863 mm2
5     92,981   1,722             91,259      9,839      2.166 mm2
====  =======  ================  ==========  =========  =====================

The count at 4 lies 26,880 below the estimate and the count at 5 lies 13,741
below it, so the value is 5, with twelve SRAMs. A CPG is about 6,600 cells,
against the plan's estimate of 9,500; the difference is mostly the multipliers,
which synthesis builds smaller than the estimate assumed. The count at 5 stays
far inside the specification's ceiling of 210,000 cells and its factor of 1.5.

The synthesis tool's own estimate at 5, with ideal clocks and wires by
fan-out before any repair, gave a worst slack of -1.09 ns, on the detector's
energy squares, the CPG's four-term sum and the first pulse-sum register. At 4
the same kind of estimate had been pessimistic against placement, which gave
+0.42 ns (run placement_4cpg), so the figure at 5 is judged after placement.

The count at 4 comes from the first synthesis of the complete RTL; the count
at 5 from build/lead/synth (``make synth BUILD=build/lead``) on commit
226df8f.
