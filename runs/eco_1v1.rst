eco_1v1
=======

Release 1.1 adds the uncancelled-peak counts (specification, Uncancelled peak counts) to the
routed layout of release 1.0 as an engineering change order, ``make eco``. It is a base-layer
ECO: the layout carries no spare cells, so the patch places new cells in the free sites of the
rows and routes them on Metal1 to Metal5, with the released cells and the grid left as they were.

Start
-----

rtl/, model/ and tests/ hold the frozen design, release 1.0, and ``make gds`` builds the start
from them. Synthesis of rtl/ gives the release netlist bit for bit, and the flow is deterministic,
so this is the release layout. ``make check-release-layout`` finds the figures of the release
record again::

   die_area_um2     record 3.90849e+06  rebuilt 3.90849e+06  ok
   core_area_um2    record 3.72599e+06  rebuilt 3.72599e+06  ok
   wire_length_um   record 4.63763e+06  rebuilt 4.63763e+06  ok
   flow_setup_ns    record 0.483        rebuilt 0.483        ok
   flow_hold_ns     record 0.075        rebuilt 0.075        ok
   RELEASE LAYOUT PASS build/cfr/gds/cfr.def

The same check fails on tests/cases/release_figures_bad.txt, a record with a wire length 630 um
short (``make check-release-layout-bad``).

Patch
-----

The change is kept in eco/1v1 as patches against rtl/, model/ and tests/. ``make eco-tree``
applies them to a copy in build/cfr/eco-tree, at fuzz 0, and ``make eco-synth`` synthesizes the
copy with the frozen design's synthesis script.

scripts/eco_patch.py compares the synthesized netlists of 1.0 and 1.1 register by register. No
tool here computes a functional patch, and the two syntheses share almost no gate structure,
because the logic optimizer restructures the whole netlist, so the comparison simulates both on
16,384 random patterns from the cells' Liberty functions, with the same patterns on the same
register outputs and ports. It stops if any register outside eco/1v1/scope.txt differs, or if
an output port or a clock or reset pin changed. The scope names the read data and read error
registers of the register file, the only released registers whose next state the RTL change
touches. Random patterns can't see their change, since it shows only at 3 of 65,536 addresses,
so the scope is stated rather than found, and the proofs below check it.

====================================================  ======
patch (build/cfr/eco/patch.rpt)                       count
====================================================  ======
registers of release 1.0, flops and SRAMs             10,761
registers of release 1.1                              10,827
new flops (missed flags, counts, snapshots)           66
released registers in the scope (read_data_q,         33
read_error_q)
released registers outside it that differ             0
gates in the fan-in cones of the 99 registers         1,030
released gates in the scoped registers' cones         484
released register outputs that the cones read         588
====================================================  ======

flow/eco.tcl then edits the routed database:

- The cone gates go in under the new netlist's names with a prefix (eco_1v1\_), and the new flops
  under their own names, as scan flops. The scoped registers take their new data inputs, and the
  released cells left without loads are swept: 331 cells of the old read-data and read-error
  cones (123 a22oi, 49 inverters, 28 buffers and 131 other gates).
- Six released nets would have passed the fanout limit of 8 with the cones' loads
  (access_we_q with 10, strobe_q with 9, four access_addr_q bits), and a released driver can't be
  repaired. Each hands its new loads to a buffer of the patch.
- Each new cell starts at the mean of the pins that it connects to, a new flop at the mean of its
  data input's pins, and is legalized with every released cell locked. The rows round the
  register file are full, so the farthest cell landed 154.6 um from its first place.
- The new flops take their clock, reset and scan enable from buffers of their own, up to 8 flops
  a buffer, each a copy of the nearest released buffer that drives that pin of a like flop and
  whose input net has room: 10 clock, 9 reset and 9 scan-enable buffers. The new sinks therefore
  sit at the depth of their neighbours, and no released clock net takes a load. A flop's like
  flops share its clock source (the clk_core pin, or stage two's detector clock gate for its
  missed flag), found through buffers in the two netlists.
- Each new flop joins the chain of the nearest released clk_core flop, right behind it, through
  a buffer of its own on the link, which hold repair can then reach.
- The wires of the 1,898 touched nets are destroyed in an incremental global route. Setup and
  hold are repaired with every released cell and net set dont_touch and every released cell
  locked, with margins of 0.45 ns and 0.05 ns (flow/config.mk), and the changed nets are routed
  again, antennas repaired, the rows filled and the supplies connected.

The step log states after each stage that no released cell moved::

   [INFO FLW-0974] 0 released cells moved after legalizing the patch
   [INFO FLW-0974] 0 released cells moved after repair
   [INFO FLW-0974] 0 released cells moved after legalizing the repair
   [INFO FLW-0974] 0 released cells moved after detailed routing

doc/eco_1v1.svg (``make eco-map``) shows where the change went: the counts and the new read
cones round the register file at the north centre, each stage's missed-flag cone beside its
allocator, and the removed cells under the control pins.

Targets of the change
---------------------

The change's configuration, signoff/cfr_1v1.toml, bounds the frozen check's figures as goals. The
bounds follow from the patch report, which is known before the layout is touched:

=============  =====  ========================================================================
figure         bound  derivation
=============  =====  ========================================================================
cells_moved    0      every released cell stays where it was placed
cells_resized  0      no released cell changes its master
cells_added    1,545  the 1,030 gates of the patch cones, and half as many again for the clock,
                      reset, scan-enable, fanout and repair buffers that the layout adds
cells_removed  580    the 484 released gates in the scoped registers' cones, and 20% for the
                      buffers of the released layout on them (the layout has 106,482 cells
                      besides fill against 93,434 synthesized, 14% more)
nets_rerouted  3,090  one net for each added cell, and as many released nets again that the new
                      cells join or that the router lays again round them
=============  =====  ========================================================================

First sign-off run
------------------

The first run of the layout checks on the ECO layout failed electrical on the six released nets
above, each over the fanout limit at every mode and corner::

   fail fanout/func/slow_1p08V_125C: 6 pins over; worst u_regs.access_we_q$_DFFE_PP0P_/Q 10 (at most 8), strobe_q$_DFF_PP0_/Q 9 (at most 8)

The patch's repair had warned of them (RSZ-9473), because the nets were dont_touch. The
fanout buffers above were added, and the run was stopped and started again on the new layout.

Layers and figures
------------------

scripts/def_changes.py compares the start and final DEFs. The supply nets and TopMetal1 are
unchanged, and so are the pins and the outline (frozen check)::

   cells added 1338, removed 331, moved or changed 0
   filler cells 119112 before, 118099 after
   supply nets' wiring unchanged
   nets whose routed wiring changed 2671 (of 107184 before, 108191 after)
     Metal1   2389 nets
     Metal2   2668 nets
     Metal3   2413 nets
     Metal4   1268 nets
     Metal5   498 nets

Metal1 here counts the Via1 landings and pin stubs. The change therefore touched every base
layer (the added and removed cells and the fill round them) and the routing layers Metal1 to
Metal5 with Via1 to Via4. The sign-off's frozen check gives the same figures: 1,338 cells added,
331 removed, 0 resized, 0 moved and 2,671 nets rerouted.

Of the rerouted nets, 1,898 were touched by the patch. The detailed router laid the other 773
released nets again round the new cells, 44 clock nets among them, and no setting of the router
holds a released wire in place. That is where the release's timing moved: strobe_q's clock, for
one, arrives 37 ps later at the slow corner (1.584 against 1.547 ns), because its two tree nets
were re-laid longer. Copies of leaf clock buffers also load their parent nets. An earlier build
put two copies on one parent of size 2, which had slowed strobe_q's branch by 40 ps at the fast
corner, so a copy now goes on a parent of size 4 or more without another copy.

The incremental global route of the patch ends 22 tracks over the adjusted capacity on 17 gcell
edges, all within the layers' free tracks (the adjustment keeps a share of each layer for pin
access, runs/global_route_clean.rst). The detailed route ended with 0 violations, and the release
layout's global route had no overflow. The edges lie in one row of gcells at y = 1224 to 1231 um,
x = 1404 to 1483 um, just below the north SRAM row, where the register file meets the channel
that leads to the control pins. The rows round the register file are full, so the legalizer put
new cells up to 155 um from their first places, many of them in that channel, and the read-data
nets and the new cones cross the gcell row below the SRAMs, whose vertical capacity there is 2 to
6 tracks::

   violation type: Vertical congestion
     srcs: net:eco_1v1__067594_ net:eco_1v1__071722_ net:eco_1v1__078666_ ... net:u_regs.read_data_q[9]
     comment: capacity:6 usage:10 congestion:4
     bbox = (1447.2000, 1224.0000) - (1454.4000, 1231.2000) on Layer -

One change of the ECO script was tried for release 1.1.1: the patch's global route with 30
congestion iterations, as the flow's own route has. The router's incremental repair keeps its
three passes whatever the option says, and the first route ended as before, 28 tracks over on 19
edges (22 on 17 after the timing repair). Keeping the new cells out of the channel was not tried,
since the rows round it are full and the cells would land farther from their pins. The overflow
stays open.

Scan chains, from ``make check-scan`` on the 1.0 and 1.1 netlists:

=====  =======  =======  =====
chain  1.0      1.1      added
=====  =======  =======  =====
0-4    710-711  710-711  0
5      711      712      1
6      712      712      0
7      711      745      34
8      710      737      27
9      711      715      4
10-14  710-711  710-711  0
15     90       90       0
=====  =======  =======  =====

The new flops lie round the register file, in the strips of chains 7 to 9, so a load now takes
745 shift cycles against 712.

Timing
------

The flow's report after routing (build/cfr/eco/timing.rpt) against the release::

   release 1.0  setup wns 0.483 ns  hold wns 0.075 ns  allocator loop worst setup slack 2.285 ns
   release 1.1  setup wns 0.483 ns  hold wns 0.075 ns  allocator loop worst setup slack 2.206 ns

The allocator loop lost 79 ps, because the missed-flag cones read the same registers and load
their outputs. The loop is unchanged and keeps 2.2 ns. The sign-off's worst slack of each mode and
corner, from signoff_1v1 (runs/signoff_1v1.rst) against signoff_record of release 1.0:

=====  =======  ===========  ===========  ==========  ==========
mode   corner   setup 1.0    setup 1.1    hold 1.0    hold 1.1
=====  =======  ===========  ===========  ==========  ==========
func   slow     +0.457       +0.446       +0.173      +0.173
func   typical  +2.092       +2.090       +0.132      +0.132
func   fast     +2.537       +2.536       +0.078      +0.077
shift  slow     +5.409       +5.366       +0.173      +0.173
shift  typical  +5.826       +5.803       +0.121      +0.121
shift  fast     +6.073       +6.060       +0.064      +0.064
=====  =======  ===========  ===========  ==========  ==========

The worst setup path at the slow corner is now the patch's: stage one's missed flag, from
u_stage1.u_detector.mag2[0] through the 20-bit magnitude compare to u_stage1.u_allocator.missed,
at +0.446 ns. The repair's margin of 0.45 ns on the global routes came out 4 ps short after
extraction, and the path is met.

Proofs and checks on the ECO netlist
------------------------------------

=====================================================  ===================================================
check                                                  result
=====================================================  ===================================================
sign-off equiv, against the synthesis of the 1.1 RTL   10,815 of 10,815 registers, 67 outputs, 2,796 macro
                                                       inputs proved
sign-off rtl, against the 1.1 RTL                      8,948 of 10,870 registers proved, 1,922 compare
                                                       points on 64 random runs of 20,000 cycles, 0
                                                       differences
``make equiv`` job ports                               EQUIVALENT, 2,896 of 2,896 points
``make equiv`` job registers                           EQUIVALENT, 35,341 of 35,341 points (35,143 in
                                                       release 1.0)
``make check-scan``                                    SCAN PASS, 10,815 flops on 16 chains
``make check-reset``                                   RESET PASS
=====================================================  ===================================================

Not done
--------

- The scope of the patch is stated in eco/1v1/scope.txt, not found: random patterns can't see a
  change at three addresses. The proofs above confirm it after the fact.
- The patch copies whole fan-in cones, so the new read-data cone duplicates logic that the
  released netlist had; no smaller patch was sought.
- The detailed router re-laid 773 released nets that the patch did not touch. Holding them
  would need the routing done in a scratch session with the released nets made special.
- The new flops lengthened chains 7 and 8, so a load takes 745 shift cycles against 712.
  Balancing the chains would move released scan links.
- No spare cells were placed for later changes.
