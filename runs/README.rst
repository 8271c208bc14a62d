Runs
====

Every figure below is at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
together for hold, with 5% derates and the specification's uncertainties. Placement and global
route use estimated wires. The routed figures use wires extracted with the platform's rules. The
SRAM timing comes from the kit's slow and fast Liberty views.

==============  =========================  ========  ========  ==========  ===============  ============  ==========================
run             stage reached              WNS (ns)  TNS (ns)  worst hold  overflow         DRC           area (um2, cells + macros)
==============  =========================  ========  ========  ==========  ===============  ============  ==========================
placement_4cpg  detailed placement         +0.420    0.000     not timed   not routed       not run       1,987,632
placement_5cpg  detailed placement         +0.330    0.000     not timed   not routed       not run       2,429,846
route_first     clock tree                 +0.413    0.000     +0.080      not routed       not run       2,459,502
route_first     global route               +0.293    0.000     +0.099      5,404 tracks     not run       2,465,925
route_first     detailed route and GDS     +0.387    0.000     +0.073      as above         0             2,465,930
grid_straps     global route, core Metal5  +0.208    0.000     not timed   25,245 tracks    not run       not read
grid_straps     global route, rails only   +0.330    0.000     not timed   4,584 tracks     not run       not read
route_second    detailed route and GDS     +0.358    0.000     +0.062      5,441 tracks     0             2,468,632
signoff_first   whole sign-off run         +0.270    0.000     +0.065      as route_second  not finished  2,468,632
signoff_final   whole sign-off run         +0.270    0.000     +0.065      as route_second  0             2,468,632
route_turned    global route               +0.380    0.000     +0.095      97 tracks        not run       not read
route_rows      global route               +0.310    0.000     +0.096      0                not run       not read
route_third     detailed route and GDS     +0.528    0.000     +0.054      0                0             2,481,409
route_fifth     detailed route and GDS     +0.483    0.000     +0.075      0                0             not read
signoff_record  whole sign-off run         +0.457    0.000     +0.063      0                0             not read
release run     make signoff, clean clone  +0.457    0.000     +0.063      0                0             not read
eco_first       ECO, layout checks         not read  not read  not read    22 tracks        not finished  not read
eco_1v1         ECO, detailed route        +0.483    0.000     +0.075      22 tracks        0             not read
signoff_1v1     whole sign-off run         +0.446    0.000     +0.064      22 tracks        0             not read
release_1v1     make signoff, clean clone  +0.446    0.000     +0.064      22 tracks        0             not read
signoff_1v1v1   whole run, frozen design   +0.457    0.000     +0.063      0                0             not read
signoff_1v1v1   whole run, the change      +0.446    0.000     +0.063      22 tracks        0             not read
release_1v1v1   make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
release_1v1v1   make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
c4_placement    detailed placement         +0.403    0.000     not timed   not routed       not run       2,096,660
c4_route_first  detailed route and GDS     +0.385    0.000     +0.092      0                0             2,128,720
c4_layout       sign-off layout checks     +0.259    0.000     +0.075      0                0             2,128,720
c4_signoff      every check, in parts      +0.259    0.000     +0.075      0                0             not read
c4_record       whole sign-off run         +0.259    0.000     +0.075      0                0             not read
release_1v2     make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
release_1v2     make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
release_1v2     make signoff, cfr_c4       +0.259    0.000     +0.075      0                0             not read
r13_first       detailed route and GDS     +0.446    0.000     +0.089      0                0             2,475,837
r13_signoff     whole run, before record   +0.395    0.000     +0.075      0                0             not read
r13_record      whole run, --record        +0.395    0.000     +0.075      0                0             not read
release_1v3     make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
release_1v3     make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
release_1v3     make signoff, cfr_c4       +0.259    0.000     +0.075      0                0             not read
release_1v3     make signoff, cfr_1v3      +0.395    0.000     +0.075      0                0             not read
eco_1v4_first   metal ECO, layout checks   +0.026    0.000     +0.075      0                0             not read
eco_1v4         metal ECO, layout checks   +0.395    0.000     +0.075      0                0             not read
r14_record      whole sign-off run         +0.395    0.000     +0.075      0                0             not read
release_1v4     make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
release_1v4     make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
release_1v4     make signoff, cfr_c4       +0.259    0.000     +0.075      0                0             not read
release_1v4     make signoff, cfr_1v3      +0.395    0.000     +0.075      0                0             not read
release_1v4     make signoff, cfr_1v4      +0.395    0.000     +0.075      0                0             not read
release_1v4v1   make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
release_1v4v1   make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
release_1v4v1   make signoff, cfr_c4       +0.259    0.000     +0.075      0                0             not read
release_1v4v1   make signoff, cfr_1v3      +0.395    0.000     +0.075      0                0             not read
release_1v4v1   make signoff, cfr_1v4      +0.395    0.000     +0.075      0                0             not read
faults_needs    make signoff, frozen       +0.457    0.000     +0.063      0                0             not read
faults_needs    make signoff, the change   +0.446    0.000     +0.063      22 tracks        0             not read
faults_needs    make signoff, cfr_c4       +0.259    0.000     +0.075      0                0             not read
faults_needs    make signoff, cfr_1v3      +0.395    0.000     +0.075      0                0             not read
faults_needs    make signoff, cfr_1v4      +0.395    0.000     +0.075      0                0             not read
==============  =========================  ========  ========  ==========  ===============  ============  ==========================

The overflow is counted against the reduced capacity that the layer adjustments leave for the
global router. The ECO rows give the incremental global route of the patch, whose overflow lies
within the layers' free tracks round the register file (eco_1v1.rst). Up to signoff_final the adjustments were flat cuts over the whole die, and the
overflow sat on the centre line of SRAMs; from route_rows on they are the measured pin-access
shares over the rows only (global_route_clean.rst). Hold is repaired only after the clock tree, so the placement runs carry no hold
figure. The allocator loop is reported on its own line of every timing report. Its worst setup
slack was +1.584 ns in placement_4cpg, +1.870 ns in placement_5cpg and +2.281 ns after routing.

route_second is route_first with the clock-root split, the delay cells on the scan inputs and the
net names of fe2b110, built by ``make gds`` at that commit. The grid_straps rows give WNS at
placement. The signoff rows are the sign-off command's own figures: the worst
setup slack at the slow corner and the worst hold slack at the fast corner, over both modes.

Records of the runs that decided something:

- ``placement_4cpg.rst``, the placement at four CPGs a stage
- ``placement_5cpg.rst``, the placement at five CPGs a stage with the scan chains stitched
- ``route_first.rst``, the clock tree, the first route and the GDS
- ``trial_synthesis.rst``, the synthesis that set five CPGs a stage
- ``grid_straps.rst``, the core Metal5 straps that walled off the vertical layers
- ``signoff_first.rst``, the first whole sign-off run, and signoff_second, the checks run again
- ``signoff_final.rst``, the whole sign-off run that gave SIGNOFF PASS on the earlier layout
- ``register_bits.rst``, the RTL register bits that reached no output, and the paired proof
- ``global_route_clean.rst``, the standing fifth kernel SRAMs, the adjustments and the grid that
  made the global route clean (route_turned to route_fifth)
- ``signoff_release.rst``, the whole sign-off runs on the release layout (signoff_record and the
  release run of ``make signoff`` from a clean checkout)
- ``views_timing.rst``, the timing models against the flat layout (generated by
  ``make check-views``)
- ``eco_1v1.rst``, the engineering change order that put release 1.1 into the release 1.0
  layout (eco_first and eco_1v1)
- ``signoff_1v1.rst``, the whole sign-off runs on the release 1.1 layout (signoff_1v1 and the
  release run of ``make signoff`` on the 1.1 release commit)
- ``signoff_1v1v1.rst``, the two sign-off configurations of release 1.1.1, the frozen design and
  the change, in the working tree and in the release run
- ``cfr_c4_trial_synthesis.rst``, the trial synthesis of the four-CPG derivative and its outline
- ``cfr_c4_layout.rst``, the derivative's first placement, route and layout checks (c4_placement,
  c4_route_first, c4_layout)
- ``cfr_c4_signoff.rst``, every sign-off check of the derivative in the working tree, with the
  worst paths, power, drop, grid current and the own checks (c4_signoff), and the whole run that
  wrote its figures to runs/signoff.csv (c4_record)
- ``release_1v2.rst``, the release run of ``make signoff`` on the 1.2 release commit: the three
  configurations, their slacks, main figures and the own checks
- ``power_1v1.rst``, the power analysis of release 1.1's layout on the workload, by group, by
  unit and by the registers that hold, from which the revision's plan follows
- ``r13_first.rst``, the first layout of revision 1.3 and its power against release 1.1's, by
  group and by unit
- ``r13_signoff.rst``, the whole sign-off runs of revision 1.3 (r13_signoff and r13_record, which
  wrote its rows of runs/signoff.csv), with its slacks, main figures and own checks
- ``release_1v3.rst``, the release run of ``make signoff`` on the 1.3 release commit: the four
  configurations, their slacks, main figures and the own checks
- ``eco_1v4.rst``, the metal-only change of release 1.4 on revision 1.3's layout: the logic
  difference, the spare cells used, the nets routed again, the changed paths before and after,
  the layers that changed, and the first run that tapped a slow net (eco_1v4_first and eco_1v4)
- ``r14_signoff.rst``, the sign-off runs of release 1.4's change in the working tree, with its
  frozen table, slacks, main figures and own checks (r14_record)
- ``release_1v4.rst``, the release run of ``make signoff`` on the 1.4 release commit: the five
  configurations, their slacks, main figures and the own checks
- ``release_1v4v1.rst``, the release run of ``make signoff`` on the 1.4.1 release commit: the
  five configurations under the 1% static-drop limit, their slacks, main figures, SRAM read
  paths and the own checks
- ``ci_time.rst``, CI's time at release 1.4.1: where the release 1.4 CI stood idle, the graph of
  streams that replaced its four jobs, four measured runs (ci_graph_1 to ci_graph_4), and the
  run after the SRAM enable check (sram_check)
- ``sram_enable_check.rst``, the SRAM enable check: the sequencer assertion that it replaces as
  the cover of the review's finding 7, the sign-off's refusal of a bench that binds into the
  design, the clean runs of each configuration and the planted faults
- ``signoff_faults.rst``, the run of ``make signoff`` on a clean clone once the SRAM enable faults
  name the vectors that their copies need (faults_needs): the five verdicts and their figures
