r13_first
=========

The first layout of revision 1.3: the release 1.1 copy with the clock gates of the power plan
(specification, Power recovery) and the spare cells, taken from RTL to GDS at the block's outline
by the block's scripts (``make r13-gds``, which runs the flow with ``REVISION=1v3``). The whole
flow took 2 min 13 s on 8 threads. The power figure is the sign-off command's power check alone
on that layout (``signoff run signoff/cfr_1v3.toml --only power``), with the workload, vectors,
period and corner of release 1.1.

Power
-----

The revision draws 58.61 mW, 12.89 mW (18.0%) under release 1.1's 71.50 mW and 5.7 mW under the
goal of 64.3 mW::

   figures: power_mw=58.613

=============  ========  ========  ======
group          1.1 (mW)  1.3 (mW)  change
=============  ========  ========  ======
registers      33.63     24.41     -9.22
clock network  14.00     10.36     -3.64
SRAMs          22.09     22.09     +0.00
combinational  1.77      1.76      -0.01
total          71.50     58.61     -12.89
=============  ========  ========  ======

Every measure went into this one run, so the units stand for the measures: stage one's and stage
two's detectors for the table gates, the tracker for its strobe and shadow-divider gates, the
control registers for the access and window gates, and the host access rows for the stages' host
gates. The figures are those of ``scripts/power_groups.py`` on this run and on release 1.1's
(power_1v1.rst); units that changed by less than 0.1 mW are left out.

============================  ========  ========  ======
unit                          1.1 (mW)  1.3 (mW)  change
============================  ========  ========  ======
stage 1 detector              9.66      3.40      -6.26
budget tracker                4.48      2.60      -1.88
control registers             2.85      1.00      -1.85
shared clock and logic        5.74      4.01      -1.73
stage 2 detector              1.16      0.63      -0.53
stage 1 host access           0.62      0.09      -0.53
stage 2 host access           0.58      0.10      -0.48
stage 1 CPGs                  5.85      5.74      -0.11
stage 1 delay line            11.11     11.23     +0.12
stage 1 control and energies  2.19      2.31      +0.12
port and transfer registers   2.32      2.46      +0.14
stage 2 control and energies  2.32      2.48      +0.16
============================  ========  ========  ======

The plan expected 11.7 mW. The run saved 12.9 mW, because the clock trunk lost 1.7 mW with the
leaves behind the closed gates, which the plan did not count. The units that grew did so by their
clock leaves, which the tree builder grouped differently in the new layout. Registers on the
free-running clock that hold for over 99% of the edges fell from 2,967 (18.6 mW) to 1,429
(9.2 mW). The largest left are the delay lines' valid pipelines (1.7 mW), the broadcast registers
and the settings pipelines, which the plan keeps for a later step.

Layout
------

The placement hook placed 352 spare cells in 32 groups, none of the 32 grid points falling within
30 um of a macro::

   [INFO FLW-0962] 352 spare cells in 32 groups

=============================  ==========  ===========  ==========  ==========
step                           WNS (ns)    worst hold   overflow    DRC
=============================  ==========  ===========  ==========  ==========
placement, ideal clocks        +0.421      not timed    not routed  not routed
clock tree, repaired           +0.483      +0.110       not routed  not routed
global route, repaired         +0.418      +0.077       0           not routed
detailed route, extracted      +0.446      +0.089       0           0
=============================  ==========  ===========  ==========  ==========

The clk_core tree reached its sinks at 1.642 to 1.741 ns with 99.5 ps of skew, against 1.485 to
1.645 ns and 160 ps in the frozen layout::

   [INFO CTS-0901]  Latency 1641.6 - 1741.1 ps, skew 99.5 ps, largest slew at a register 100.0 ps, wire 239584 um

The routed design fills 66% of the core (2,475,837 um2). The allocator loop kept +1.496 ns of
setup slack after routing, against +2.285 ns in the frozen layout, on a new placement.

The routed netlist was proved equal to the revision's RTL (``make REVISION=1v3 equiv``, ports
job 47 s, registers job 194 s), on the layout before the tie nets of the spare groups were
renamed. The rename followed because the sign-off command's netlist reader stopped on a net and an
instance of the same name (``spare_tie_0_0_0``). The layout after the rename gave the same timing
and is the one whose power is given above.
