ci_time
=======

CI's time at release 1.4.1, measured with ``.ci/run`` on clean clones of the
commits below, each with an empty HOME and build/ in an emptied cache folder,
on this machine's 15 cores and 47 GB. A sampler beside each run read the load,
the memory in use and the largest processes every 10 s. Every run passed.

Before
------

CI took 36 minutes on a clean clone of bca164d, and 1870 s on the landing of
release 1.4 (7eb9c33). The file times in that landing's build folder give its
order. Four make jobs (block, derivative, revision and release 1.4's tests)
started together and ran until the revision's equivalence proof ended, 22
minutes in. Only then did release 1.4's change go onto the revision's layout,
although that layout had been routed 11 minutes in. The change's layout checks
then ran almost alone for 7.75 minutes, 474 s of them in the sign-off
command's routing check, whose six tile sessions run one after another on four
threads. The cores stood mostly idle for those last 9 minutes.

Changes and runs
----------------

ci_graph_1 made CI one graph of streams: for each level a test stream and a
layout stream side by side, and release 1.4's change as soon as the
revision's layout is routed. Each patched copy is made once ahead of the
streams that read it, and ``-o`` keeps a stream from making it again while
another reads it. The block's vectors are generated in a copy, so that no
stream writes the checkout while another reads it. Partial sign-off runs were
pinned at four cores, and the test streams run at nice 10, since the layout
streams are the longest chains. The change's tests then ran after the block's
in one stream, 8.7 minutes alone at the end on four cores.

ci_graph_2 gave the change's tests a stream of their own and printed each
step's processor time. The run used 21,724 s of processor time, 24.1 minutes
of the whole machine, in 25.9 minutes, but its memory reached 44.0 GB while
four layout checks ran at once, each with four sessions.

ci_graph_3 ran the layout checks on three cores each. The peak fell to
39.2 GB, and the layout chains grew by 2 to 4 minutes, with the block's
(flow, layout and frozen checks, equivalence) the last to end.

ci_graph_4 runs each level's early sign-off run beside its layout checks,
once the layout is placed, and so takes 100 s off each layout chain.

============  =======  =========  ==============  ============
run           commit   wall (s)   processor (s)   peak memory
============  =======  =========  ==============  ============
landing 1.4   7eb9c33  1870       not measured    not measured
ci_graph_1    6e6dde3  1940       not measured    see below
ci_graph_2    93d27fa  1554       21,724          44.0 GB
ci_graph_3    aed7386  1645       22,260          39.2 GB
ci_graph_4    d27995e  1533       21,909          38.4 GB
sram_check    0557aad  1684       24,349          39 GB
============  =======  =========  ==============  ============

The wall time runs from the start of ``.ci/run`` to its end, the install
steps included (about 17 s). The processor time adds that of each CI step's
commands, with the sign-off command's tools among them. In ci_graph_1 a
session beside CI, not part of it, grew to 15 GB until the kernel stopped it,
so its memory figure is not CI's.

Where the time goes
-------------------

The sign-off command's layout checks and the test streams' mutants take two
thirds of the processor time. From ci_graph_4's log, 24.3 minutes of the
whole machine in 25.6:

================================================================  ==============  =====
steps                                                             processor (s)   share
================================================================  ==============  =====
bench, coverage and mutants of the five configurations            7,357           34%
layout checks of the change, the derivative and the revision      7,209           33%
release 1.4: change, layout and frozen checks, proofs, netlist     3,919           18%
equivalence proofs and the revision's own checks                  2,045           9%
flows to placement (block, derivative) or to GDS (revision)       716             3%
early runs of the block, the derivative and the revision          602             3%
vectors, latency, scan and the release layout comparison          61              0%
================================================================  ==============  =====

The block's and the derivative's flows from the clock tree to the GDS, and
the block's change, run inside their layout-check steps. The run ended with
the block's chain (placement 72 s, the rest of the flow with the change and
the layout and frozen checks 1216 s, the equivalence proof 208 s) and the
revision's (layout 207 s, layout checks 1071 s, own checks 235 s), within
15 s of each other. The five test streams ended between 10:56 and 10:59, in
the last three minutes of the run.

::

   ci: change layout checks ended at 10:56:07 after 1216 s with exit 0, 2675.77 s of processor time
   ci: r13 tests ended at 10:56:17 after 1297 s with exit 0, 1392.54 s of processor time
   ci: c4 tests ended at 10:59:28 after 1435 s with exit 0, 1728.05 s of processor time
   ci: change equivalence ended at 10:59:38 after 208 s with exit 0, 854.38 s of processor time
   ci: r13 own checks ended at 10:59:54 after 235 s with exit 0, 936.45 s of processor time
   CI rc=0 seconds=1533

Every check of the earlier CI still runs: the lock, the benches, coverage and
mutants of each configuration, the flow through detailed routing for each
layout, the early runs, the floorplan and layout checks, the equivalence
proofs, the scan shift and the bad inputs. Nothing was cached between runs.

After the SRAM enable check
---------------------------

sram_check added the SRAM enable check to each level's test stream (the RTL
of each configuration, and the block's planted fault) and to its layout
stream (each final netlist). The run took 1684 s, 151 s more than ci_graph_4,
and 24,349 s of processor time, 27.1 minutes of the whole machine. Its sampler
read ``free -g`` every 10 s, whose largest reading of memory in use was 39 GB.
The block's chain ended last again, now with the netlist runs of the frozen
design and the change after the equivalence proof::

   ci: c4 tests ended at 22:54:35 after 1591 s with exit 0, 1777.62 s of processor time
   ci: r13 own checks ended at 22:54:41 after 339 s with exit 0, 1196.13 s of processor time
   ci: block and change sram enables on the netlists ended at 22:54:58 after 94 s with exit 0, 299.18 s of processor time

Not measured
------------

The time of a CI run on a machine with other work beside it, and any run to
run spread beyond these five.
