Release 1.1: uncancelled-peak counts
====================================

This change adds the registers MISSED_S1 (0x0015) and MISSED_S2 (0x0016), which
hold the peaks that each stage left uncancelled in the last closed window, and
sets the ID version to 0x02 (specification, Uncancelled peak counts). The
frozen design in rtl/, model/ and tests/ is release 1.0. The change is kept as
patches against it, which ``make eco-tree`` applies to a copy in
build/cfr/eco-tree.

==================  ===========================================================
file                content
==================  ===========================================================
rtl.patch           allocator missed flag, counts and snapshots in cfr_regs, ID
tests.patch         model, model tests, vector generator, testbenches and their
                    notes
vectors.patch       the vectors that the patched generator writes
scope.txt           released registers whose input cones the change rewrites,
                    each with its reason
design.json         design description of the patched copy, for signoff/cfr_1v1.toml
==================  ===========================================================

A hunk that does not apply exactly (fuzz 0) stops the build. To change the
patches, run ``make eco-tree``, edit the copy, and write each patch again as a
difference between rtl/, model/ or tests/ and the copy, with paths for
``patch -p1``.

The copy is synthesized with the frozen design's synthesis script
(``make eco-synth``), and ``make eco`` writes the functional patch between the
two netlists and puts it into the routed layout that ``make gds`` rebuilt from
rtl/ (runs/eco_1v1.rst).
