Release 1.4: read-only writes
=============================

This change answers a write to a read-only register without ``cfg_err`` and
with no effect, and sets the ID version to 0x03 (specification, Read-only
writes and the metal revision). It is made on revision 1.3, whose patched
copy is release 1.1's with the revision's power patch, and it is built into
revision 1.3's routed layout in the metal layers alone, with the revision's
spare gates. rtl/, eco/1v1 and variants/cfr_1v3 stay as they are.

``make r14-tree`` makes the copy in build/cfr_1v4/tree from rtl/, model/ and
tests/, with revision 1.3's own bench in tests/gates, and applies
``eco/1v1/*.patch``, ``variants/cfr_1v3/*.patch`` and the patches here in
that order. A hunk that does not apply exactly (fuzz 0) stops the build, and
``make r14-tree-bad`` shows this.

==================  ===========================================================
file                content
==================  ===========================================================
rtl.patch           the refusal without the read-only term, the register write
                    qualified by a writable address, and the ID version
tests.patch         model, model tests, vector generator, testbenches and their
                    notes, and revision 1.3's gate bench as the copy has it
vectors.patch       the vectors that the patched generator writes
scope.txt           registers whose next state the change may rewrite, each
                    with its reason
tests/              the read-only bench at the ports of cfr and its notes
design.json         design description of the copy, for signoff/cfr_1v4.toml
rules.mk            make rules of the copy, the metal change, its checks,
                    views and CI steps
tests.mk            the change's tests
gds.mk              the layer comparison with revision 1.3's GDS
==================  ===========================================================

The metal change
----------------

``make r14-eco`` rebuilds revision 1.3's layout (``make r13-gds``), which
gives the same DEF as release 1.3, synthesizes the copy, and then:

1. writes the setup slack and driver place of every net of the revision's
   routed layout (flow/net_slack.tcl);
2. compares the two syntheses register by register and, for each register
   whose next state changed, searches the routed netlist for the fewest spare
   gates that give it its new data input, each correction proved with Z3
   before it is taken (scripts/spare_patch.py, report in
   build/cfr_1v4/eco/patch.rpt);
3. maps each correction onto the nearest spare group that has the gates,
   moves the spare inputs off their tie cells onto the new nets, and routes
   the touched nets again in the signal layers (flow/eco_spares.tcl, with the
   spares used in spares.tsv and the routed nets in nets.tsv);
4. writes the final report, the netlist, the SPEF and the GDS as the flow
   does.

The change adds, removes, moves and resizes no cell, and runs no repair.
signoff/cfr_1v4.toml holds it to that with its frozen table, and
``make r14-check-gds`` compares the GDS with revision 1.3's layer by layer.
The record is runs/eco_1v4.rst.

Checks
------

``make r14-test`` runs the read-only bench, the copy's model tests, the
vectors against a fresh generation, and the sign-off command's lock, design,
bench, coverage and mutant checks. ``make r14-layout-checks`` runs the
sign-off command's layout, timing and frozen checks on the change's layout,
and ``make r14-checks`` the project's own: floorplan, latency, reset, scan
shift, the equivalence of the final netlist with the copy's RTL, the GDS
layers, and a scope that leaves out a changed register, which must stop the
patch. Their bad inputs are in tests/cases: gds_base_moved.py, which writes a
copy of the GDS with one Activ shape moved, and eco_1v4_scope_bad.txt and
eco_1v4_scope_bad_error.txt, each a scope without one changed register.
``make r14-views`` builds the hand-off views, ``make r14-check-views``
reads them back and ``make r14-check-pins`` compares the abstract's pins with
release 1.1's (``make views`` builds that one).
