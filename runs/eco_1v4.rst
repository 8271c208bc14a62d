eco_1v4
=======

The release 1.4 change (eco/1v4) made in the metal layers of revision 1.3's
routed layout with its spare gates, by ``make r14-eco`` (scripts/spare_patch.py
and flow/eco_spares.tcl). The start is revision 1.3's layout as ``make
r13-gds`` rebuilds it, whose DEF equals release 1.3's (sha256
38ff44a480d0f87c...). The whole stage, from the net slacks to the GDS, took
about 40 s on 8 threads.

Logic difference
----------------

The two syntheses differ in the next state of two registers of the
sequencer, and nowhere else on 12,288 biased random patterns over every
register and macro input and every output port. The scope (eco/1v4/scope.txt)
names read_error_q and the 32 bits of read_data_q. The 31 other bits of
read_data_q were proved unchanged by Z3 on their cones. From the patch
report::

   registers                            10827
   registers in the scope               33
   of which differ on random patterns   2
   spare gates in the patch             4

   u_regs.read_data_q[8]$_DFFE_PP_
     routed data input    _074402_
     correction           mux2 A0 the released data input, A1 nor2(net5731, net12510), S nor2(net5731, net12510)
     spare gates          2
     sources' setup slack net12510 1.733 ns, net5731 1.950 ns
   u_regs.read_error_q$_DFFE_PP_
     routed data input    _074653_
     correction           mux2 A0 tie-low, A1 the released data input, S nand2(_001630_, _057758_)
     spare gates          2
     sources' setup slack _001630_ 3.032 ns, _057758_ 1.485 ns

_001630_ is the sequencer's PERFORM decode and _057758_ the register-address
decode, high at all sixteen register addresses, since release 1.4 refuses no
access to one. net5731 and net12510 are low together exactly when ID is read in
PERFORM. No single net of the routed netlist serves either register, so no
one-gate correction exists. Each correction was proved equal to the new
synthesis's data input for every input (two rounds for read_error_q, where Z3
rejected the first candidate with a counterexample that then joined the
patterns), and the final netlist was proved equal to the change's RTL by
``make r14-equiv``.

Spare cells used
----------------

From build/cfr_1v4/eco/spares.tsv, with the distance of the spare from the
mean of its register and the register's released data driver:

============  =====  ==============  =====  ==================  ========
spare         group  master          pin    net                 distance
============  =====  ==============  =====  ==================  ========
spare_4_3_5   4, 3   sg13g2_nor2_2   A      net5731             306 um
spare_4_3_5   4, 3   sg13g2_nor2_2   B      net12510            306 um
spare_4_3_9   4, 3   sg13g2_mux2_2   A0     _074402_            306 um
spare_4_3_9   4, 3   sg13g2_mux2_2   A1, S  eco_1v4_spare_0     306 um
spare_3_2_3   3, 2   sg13g2_nand2_2  A      _001630_            212 um
spare_3_2_3   3, 2   sg13g2_nand2_2  B      _057758_            212 um
spare_3_2_9   3, 2   sg13g2_mux2_2   A0     spare_low_3_2_2     tie
spare_3_2_9   3, 2   sg13g2_mux2_2   A1     _074653_            212 um
spare_3_2_9   3, 2   sg13g2_mux2_2   S      eco_1v4_spare_2     212 um
============  =====  ==============  =====  ==================  ========

read_data_q[8] takes eco_1v4_spare_1 and read_error_q takes eco_1v4_spare_3.
The tie-low nets of the two groups lost inputs and keep at most 8 loads.

Nets routed again
-----------------

Fifteen nets lost their wires and were routed again by the router's
incremental global and detailed route, with every other wire left as it was:
the four tapped nets, the two released data inputs, the four new nets and
five tie-low nets. Routed lengths from nets.tsv:

================  ====  ===========  ================  ====  ===========
net               pins  length (um)  net               pins  length (um)
================  ====  ===========  ================  ====  ===========
_001630_          6     229          eco_1v4_spare_2   2     42
_057758_          4     215          eco_1v4_spare_3   2     173
_074402_          2     306          net12510          4     406
_074653_          2     183          net5731           5     465
eco_1v4_spare_0   3     30           spare_low_3_2_0   7     25
eco_1v4_spare_1   2     307          spare_low_3_2_2   5     39
================  ====  ===========  ================  ====  ===========

The three tie-low nets of group 4, 3 are 21 to 41 um long. The incremental
global route wrote no congestion report, so no gcell edge is over capacity,
and the detailed route ended with 0 violations and no antenna violation. No
cell was added, removed, moved or resized.

Timing of the changed paths
---------------------------

The worst path into each changed register, from the sign-off command's
timing of revision 1.3 (build/signoff/cfr_1v3, the r13_record run) and of the
change (r14_layout), in functional mode with 5% OCV and the specification's
uncertainties:

==============  ===================  ===================  ==================  ==================
register        setup slow, before   setup slow, after    hold fast, before   hold fast, after
==============  ===================  ===================  ==================  ==================
read_data_q[8]  +1.250 ns            +0.634 ns            +0.260 ns           +0.431 ns
read_error_q    +1.937 ns            +1.366 ns            +0.326 ns           +0.487 ns
==============  ===================  ===================  ==================  ==================

The ID bit loses 0.62 ns: its released data input now runs about 300 um to
group 4, 3 and back through the MUX2. The worst setup slack of the layout
stays +0.395 ns, on a path that the change does not touch, and the worst
hold slack +0.075 ns.

Attempts
--------

The first run took the first proved correction in netlist order and placed
each gate nearest the mean of the drivers it joins. It tapped _035350_, the
output of an OR2 of size 1 on the ID bit's own address decode, with 517 um
of new wire, and put the MUX2 in another group than its NOR2. The ID bit's
setup slack fell to +0.261 ns in the flow's timing and to +0.026 ns in the
sign-off command's, where it was the worst path of the layout. The second run
put each correction's gates in one group nearest to the register, which moved
nothing, since group 4, 3 was already the nearest. The third run ranked the
proved corrections of as many gates by the setup slack of the nets that they
load (flow/net_slack.tcl on revision 1.3's layout) and took net5731 and
net12510, which have 1.7 ns and more to spare. That gave the figures above. The first run's layout checks also failed the
frozen check, because the configuration listed Metal1 to Metal5 as the frozen
layers, where the key names the layers that must stay. It now lists Cont,
TopVia1, TopMetal1, TopVia2 and TopMetal2, and the frozen check passed on both
later runs.

==========  ===========================  ==================  ========================
run         correction of the ID bit     ID bit setup, flow  worst setup, sign-off
==========  ===========================  ==================  ========================
first       nor2(_035350_, net12510)     +0.261 ns           +0.026 ns (the ID bit)
third       nor2(net5731, net12510)      +0.840 ns           +0.395 ns (elsewhere)
==========  ===========================  ==================  ========================

Layers that changed
-------------------

``make r14-check-gds`` on revision 1.3's GDS and the change's::

   layer           gds   removed  added  instances  area_um2  allowed
   Metal1.drawing  8/0   0        0      12         0.0000    yes
   Metal2.drawing  10/0  32       35     62         14.8334   yes
   Via1.drawing    19/0  0        0      12         0.0000    yes
   Via2.drawing    29/0  0        0      50         0.0000    yes
   Metal3.drawing  30/0  20       34     68         103.4590  yes
   Via3.drawing    49/0  0        0      18         0.0000    yes
   Metal4.drawing  50/0  4        24     40         257.4160  yes
   Via4.drawing    66/0  0        0      22         0.0000    yes
   Metal5.drawing  67/0  1        20     22         199.6680  yes

   GDS LAYERS PASS: 9 layers differ, all of them signal metal or via

Metal1 appears only through the pads of the Via1 cells, at twelve via instances. A copy of the GDS
with one Activ shape moved by 1 nm fails the comparison
(``make r14-check-gds-bad``).

Not checked
-----------

The search compares the two syntheses on random patterns, so a register
outside the scope whose change no pattern hits would go unseen by it. The
proof of the final netlist against the change's RTL closes that gap for every
register, with scan_en and test_mode held at 0. Density and fill were not
checked, as for the released layouts.
