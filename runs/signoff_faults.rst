faults_needs
============

One ``make signoff`` on a clean clone of 76ac3f4, in a cache folder with an
empty HOME, with nothing else running on the machine. 76ac3f4 gives the eight
SRAM enable faults of cfr_1v1, cfr_c4, cfr_1v3 and cfr_1v4 the missed test's
vectors of their copy in ``needs``. It rebuilt the five layouts from RTL, signed
each off with its own configuration, two runs at a time with seven cores each,
and then ran the project's own checks on each layout. It took 237 minutes
(14,232 s) and ended with exit code 0.

Verdicts
--------

::

   SIGNOFF PASS cfr: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS cfr_1v3: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_c4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_1v4: 31 passed; not applicable: lock, rebuilt, levels

The clone had no locked files beside it, so the lock check had nothing to
compare there. ``signoff run --only lock`` passed in each of the five
configurations in the working checkout, on the same commit.

The faults check passed every item in each configuration: 3 in cfr, cfr_1v1 and
cfr_c4, and 4 in cfr_1v3 and cfr_1v4. Each noted that the project was over 3 GB
and that its copies lacked 243 to 246 built files of over 1 MB. The clean run
of the SRAM enable check in cfr_1v3's faults ran the missed test as its
eleventh main bench run (1 core reset, 14 pin checks) and passed with 12 runs,
69 core resets and 966 pin checks.

Figures
-------

From each run's report.json:

=============  ==========  =========  ================
configuration  setup slow  hold fast  power, workload
=============  ==========  =========  ================
cfr            +0.457 ns   +0.063 ns  70.8 mW
cfr_1v1        +0.446 ns   +0.063 ns  71.5 mW
cfr_c4         +0.259 ns   +0.075 ns  67.9 mW
cfr_1v3        +0.395 ns   +0.075 ns  58.6 mW
cfr_1v4        +0.395 ns   +0.075 ns  58.6 mW
=============  ==========  =========  ================

TNS is 0 where the slack check passed, and DRC is 0 where the drc check
passed, in all five. The overflow column of the runs table repeats
release_1v4v1's, since the layouts equal its: of this run's global-route logs
only the frozen design's was read, whose final congestion report shows no
overflow.

The DEFs of the five layouts have the sha256 prefixes of release 1.4.1's
(4597aa252b6a5034, 60185d34b8c15bdf, 4329afe0a4ddec44, 38ff44a480d0f87c and
a1a3f1fdf4de3e69), and release 1.4's final netlist has bfc22fccd46d21f9. Only
the prefixes were compared.

The project's own checks
------------------------

All passed in the same run. The SRAM enable check gave, on the RTL and on the
final netlist of each: the frozen design 10 runs, 66 core resets, 924 pin
checks; the change 11, 67, 938; the derivative 11, 70, 840; the revision 12,
69, 966; release 1.4 13, 83, 1,162. Its planted kernel enable fault failed it.
The scan, reset, latency (296 cycles), floorplan, grid current and
equivalence checks passed as well, and the SRAM read reports were written.

The run took 76 minutes longer than release 1.4.1's (161 minutes). It was not
split by step, so the share of the SRAM enable checks and of the larger copies
was not measured.
