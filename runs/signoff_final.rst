signoff_final
=============

The whole sign-off run, ``signoff run signoff/cfr.toml --record``, in both
modes at the slow, typical and fast corners, on the layout rebuilt by
``make gds`` at commit a7ac765 (the RTL frozen at fe2b110, the frozen
outline). The flow's own timing of that layout after routing was WNS +0.358
ns, hold +0.062 ns and the allocator loop +2.365 ns, the same as
route_second.

Every check that had stopped in signoff_first passed here, and so did the
rest that had passed before::

   PASS  bench        14 of 14     PASS  slack        42 of 42
   PASS  coverage      3 of 3      PASS  electrical   19 of 19
   PASS  mutants       2 of 2      PASS  clocks       16 of 16
   PASS  gatesim      20 of 20     PASS  sdc          23 of 23
   PASS  structure     6 of 6      PASS  constrained  19 of 19
   PASS  crossings     9 of 9      PASS  exceptions    3 of 3
   PASS  equiv         6 of 6      PASS  routing       6 of 6
   PASS  rtl           7 of 7      PASS  antenna       1 of 1
   PASS  parasitics    3 of 3      PASS  power         4 of 4
   PASS  placement     3 of 3      PASS  ir            2 of 2
   PASS  grid          7 of 7      PASS  lvs          11 of 11
   PASS  macros       11 of 11     PASS  corners      12 of 12

The drc check ran the kit's deck with its extra rules and found no marker
(3 of 3 items, 45 minutes, most of the run); it notes that density was not
checked. goals (latency 296, spread 0, throughput 100%) and the planted fault
passed. The verdict was::

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record

record was not applicable because the run wrote runs/signoff.csv. The
project's own checks passed on the same layout and run: LATENCY PASS 296
cycles, RESET PASS and SCAN PASS (10,749 flops on 16 chains) on
build/cfr/gds/cfr.v, and GRID CURRENT PASS.

=================  =======================
figure             value
=================  =======================
setup slack        +0.270 ns (slow, func)
hold slack         +0.065 ns (fast)
die and core       3.909 mm2 and 3.726 mm2
cell area          1,567,600 um2
synthesized cells  93,422
wire length        4.80 m
power              70.5 mW on the workload
IR drop            0.03% VDD, 0.05% VSS
=================  =======================

The notes that the run printed, and what they leave out:

* rtl is not a full proof: 1,924 of 35,263 compare points (the detector's
  squares among them) rest on 20,000 random cycles.
* equiv and rtl compare with scan_en and test_mode at 0, and not the scan
  outputs; the scan chains are checked by the project's scan shift
  simulation instead.
* crossings takes the shift-mode entry for the reset pins on its reason
  alone, and leaves Gray coding, pulse widths and data stability to the bench.
* power comes from activity without cell delays, so glitch power is left
  out; ir feeds each net over all of its TopMetal1 pin shapes.
* lvs treats the kit's SRAMs as black boxes.
