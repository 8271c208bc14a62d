signoff_first
=============

The first whole run of the sign-off command, ``signoff run signoff/cfr.toml``
in both modes (func and shift) at the slow, typical and fast corners, was made
on the routed layout of route_first with two fixes in the post-CTS hook: the
clk_cfg root split into two buffers of at most 7 loads, and a delay cell on
each scan input.

Verdict and failures
--------------------

Most checks passed, among them slack, electrical, clocks, sdc, constrained,
exceptions, routing, antenna, placement, macros, grid, lvs, bench, coverage and
mutants. Setup and hold held everywhere::

   func  slow_1p08V_125C  setup +0.2700 ns  hold +0.1689 ns
   func  fast_1p32V_m40C  setup +2.5513 ns  hold +0.0646 ns
   shift slow_1p08V_125C  setup +5.3026 ns  hold +0.1689 ns
   shift fast_1p32V_m40C  setup +6.0367 ns  hold +0.0646 ns

Every check that reads the final netlist stopped with an error, and the
parasitics check failed on the same nets::

   ERROR rtl          yosys exited with 1: final.v:477034: ERROR: Failed to detect width for identifier \scan_link_11!
   ERROR structure, equiv, crossings, gatesim, power, ir   (the same error)
   FAIL  parasitics   193 of 105983 loaded nets have no or partial parasitics: scan_link_11, scan_link_125, ...

Cause and fix
-------------

The scan stitch named each link buffer and the net that it drives alike
(``scan_link_11``), and so did the clock hooks for their new buffers. A
Verilog module can't declare a wire and an instance of one name, so the netlist
written from the layout could not be read, and the extraction could not match
those nets. Every net that the flow adds now takes a name of its own
(``_net``), and the net that drives a scan output takes the port's name
(commit fe2b110). The same layout was rebuilt and the failed checks were run
again with ``--only rtl,structure,equiv,crossings,gatesim,parasitics,power,ir``
(run signoff_second):

==========  =============  =================================================================
check       signoff_first  signoff_second
==========  =============  =================================================================
structure   error          pass
crossings   error          pass (9 items; the shift-mode reset entry is taken on its reason)
equiv       error          pass (scan_en = 0 and test_mode = 0; scan outputs not compared)
parasitics  193 nets       pass
gatesim     error          pass, 20 of 20 runs on the synthesized and final netlists
power       error          pass, 70.5 mW on the workload at the typical corner
ir          error          pass, 0.03% on VDD and 0.05% on VSS
rtl         error          pass; 1,924 of 35,263 points rest on 20,000 random cycles
==========  =============  =================================================================

The drop is computed with the supply fed over every TopMetal1 pin shape of the
block (55 for VDD and 56 for VSS), which is how the chip's TopMetal2 grid
joins the block, so it is the block's own share of the drop. The grid current
check (``make check-grid-current``) passed on the same run, with the worst
segment at 44% of the technology LEF's limit (Metal4 inside an SRAM's supply
pin, VSS).

The drc check had found no marker in the kit's front-end, back-end and well
rules and in five of its six groups of extra rules after about 40 minutes,
when the run was stopped so that a whole run could be made on the rebuilt
layout (runs/signoff_final.rst). Its verdict, and the goals, faults and record
checks, are therefore not part of this record.

Not covered by this record
--------------------------

The project's own scan shift simulation and the equivalence proof of the
routed netlist ran in CI on the same flow (SCAN PASS, 10,749 flops on 16
chains; the proof in 11 s).
