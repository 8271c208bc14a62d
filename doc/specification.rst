Redroot-CFR specification
=========================

Redroot-CFR is a two-stage peak-cancellation crest-factor reducer for one
transmit path of a mixed GSM/LTE radio front end. It takes one complex sample a
clock at 153.6 MHz on an AXI4-Stream input with no backpressure, cancels every
peak above a programmable threshold with pulses shaped to the GSM carriers and
to the LTE occupied resource blocks, and returns the result on an AXI4-Stream
output exactly 296 clock cycles later. The block is one flat level, ``cfr``, in
IHP SG13G2, with twelve SRAM macros. Ports, registers and the
control-port timeline are in the interface description (doc/interface.rst).

The parameter ``CPGS_PER_STAGE`` sets the cancellation pulse generators (CPGs)
in each stage. Its value is 5, which gives twelve SRAMs, and every figure in
this document is for 5 unless it says otherwise. The plan set the value at the
first synthesis to the count of 2 to 5 whose cell count lay nearest 105,000:
the design had 78,120 cells at 4 and 91,259 at 5, buffers and ties aside
(runs/trial_synthesis.rst). The range 2 to 5 is supported by the RTL and gives
the same latency and the same behaviour apart from the number of CPGs.

Numbering and conventions
-------------------------

A cycle is one period of clk_core. "Register R holds v in cycle n" means that R
took v at the rising edge that starts cycle n. Every register in the data path
is written at every edge unless this document says otherwise.

Each stage numbers its own samples. Sample p of a stage is the sample that its
input register holds in stage cycle p. Stage one's input register holds block
input sample t in cycle t + 2, and stage two's input register holds stage one's
output sample t in cycle t + 147 (see `Latency`_).

Every truncation rounds half up, that is ``(v + 2^(k-1)) >> k`` with an
arithmetic shift. Nothing else is rounded.

Number formats
--------------

========================  ===============================================
quantity                  format
========================  ===============================================
samples, stage outputs    16-bit signed Q1.15, I in bits 15:0, Q in 31:16
magnitude squared (mag2)  20-bit unsigned, ``(I*I + Q*Q + 2048) >> 12``
threshold T               20-bit unsigned, same scale as mag2
scale table entry s       12-bit unsigned Q0.12
error e, eG, eL           12-bit signed Q1.11, I and Q
split a                   13-bit unsigned Q1.12, 0 to 4096 (4096 is 1.0)
kernel tap h              12-bit signed Q2.10, I and Q
CPG pulse                 20-bit signed, 15 fraction bits, I and Q
pulse sum                 23-bit signed, 15 fraction bits, I and Q
error energy              16-bit unsigned, ``(eI*eI + eQ*eQ + 128) >> 8``
energy totals, budgets    32-bit unsigned, saturating at 2^32 - 1
========================  ===============================================

I*I + Q*Q is at most 2^31, so mag2 is at most 2^19 and needs no saturation.

Latency
-------

The latency from the input port register to the output port register is
exactly 296 cycles, in every mode, configuration and value of
``CPGS_PER_STAGE``. It is made of the following register stages.

========================================  ======
step                                      cycles
========================================  ======
input port register to stage one input    2
stage one, input register to output       143
stage one output to stage two input       4
stage two, input register to output       143
stage two output to output port register  4
total                                     296
========================================  ======

The transfer registers between the stages and towards the east edge are placed
along the path by the flow. The limit of 300 cycles leaves 4 cycles in reserve.

``m_axis_tvalid`` is ``s_axis_tvalid`` delayed by exactly 296 cycles. A cycle
in which ``s_axis_tvalid`` is low carries the sample zero into the data path.
Each stage output is forced to zero in a cycle whose sample is not valid, so
``m_axis_tdata`` is zero whenever ``m_axis_tvalid`` is low. After a core reset
the valid delay is cleared, so ``m_axis_tvalid`` is low for the first 296
cycles.

Stage pipeline
--------------

Both stages are the same module. The table gives the register stages of one
stage, counted from the cycle p in which sample p is in the stage's input
register. A peak at sample p plays its pulse onto samples p - 128 to p + 127,
tap k onto sample p - 128 + k.

======  ========================================================  ===================
cycle   register contents                                         unit
======  ========================================================  ===================
p       x[p], input register                                      stage
p+1     I*I and Q*Q of x[p]                                       detector
p+2     mag2[p]                                                   detector
p+3     candidate flag, scale index and mag2 of sample p          detector
p+4     allocation of peak p, CPG chosen; scale s = table[index]  allocator, detector
p+5     x[p] * s, I and Q; start broadcast register               detector, stage
p+6     e[p], rounded to Q1.11; CPG start register                detector, CPG
p+7     a * e[p]                                                  detector
p+8     eG[p] and eL[p]                                           detector
p+9     error broadcast register (eG, eL)                         stage
p+10    CPG error register; energies of eG and eL                 CPG, stage
p+12    energies in the tracker's input register                  tracker
p+8+k   kernel SRAM address k (k = 0 to 255)                      CPG
p+10+k  tap k captured at the SRAM's pins                         CPG
p+11+k  eight products                                            CPG
p+12+k  each kernel's share of the complex product (four sums)    CPG
p+13+k  pulse tap k, rounded once                                 CPG
p+14+k  pulse-sum register, two group sums over the CPGs          pulse sum
p+15+k  y[p-128+k] = sat(xd[p-128+k] - both groups), output       pulse sum
======  ========================================================  ===================

The stage latency is therefore 143 cycles, and the main-path delay line
presents x[q] to the subtractor in cycle q + 142. The pulse lead (from the
input register to the first tap at the subtractor) is 15 cycles. The pulse-sum
register holds two group sums of at most three pulses each for every CPG count
from 2 to 5, and the subtractor takes both groups. The rounding constants of e
and of eG are added inside their products (cycles p+5 and p+7), which changes
no result. Those two registers keep only the 12 bits of each product that e and
eG take, so the register of cycle p+5 already holds e[p] and the one of cycle
p+6 delays it by one cycle.

Peak detector
-------------

The detector squares I and Q of every sample, adds the squares and rounds them
to the 20-bit mag2. In cycle p + 2 it sets the candidate flag of sample p when
mag2[p] > T and mag2[p] >= mag2[p-1], and computes the scale index
``min((mag2[p] - T) >> SHIFT, 63)``. The index reads the stage's 64-entry scale
table, and the error is

::

    e = (x * s + 2^15) >> 16          (I and Q apart)

which cannot leave the 12-bit range because s < 1. The table holds
s = 1 - T / abs(x) for the host's chosen threshold and index spacing, so that the
cancelled peak has magnitude T up to the rounding of the table.

The split a is applied to every error as

::

    eG = (a * e + 2048) >> 12
    eL = e - eG

so eG + eL equals e exactly. With a = 4096, eG = e and eL = 0. The value of a
used for peak p is the budget tracker's split in cycle p + 4 of the stage.

Allocator
---------

The allocator makes one decision every cycle, for the sample p whose candidate
flag is in the detector's register in cycle p + 3. In that cycle mag2[p+1] is
also present, which completes the local-maximum test. Peak p is allocated,
visibly from cycle p + 4, when all of the following hold in cycle p + 3:

* the candidate flag of p is set and mag2[p] > mag2[p+1];
* allocation is enabled (see below);
* at least one CPG is free;
* the distance from the last allocated peak is at least the guard G.

Otherwise the peak passes uncancelled to the next stage, or from stage two to
the output. The lowest-numbered free CPG is chosen.

The distance is a register that saturates at 255. It is 255 after reset and
whenever the stage is inactive, becomes 1 in the cycle after an allocation and
otherwise counts up by one each cycle. The test is distance >= G, so G = 0
allows peaks on adjacent samples and G = 255 needs 255 samples or more between
allocated peaks.

Each CPG has a busy counter in the allocator. An allocation loads it with 255,
it counts down to zero, and the CPG is free while it is zero. A CPG allocated to
peak p is therefore free again for peak p + 256, whose pulse starts in the cycle
after the last tap of the one before.

Allocation is enabled in cycle p + 3 when

* the stage was active in each of the cycles p - 1 to p + 3 (the detector has
  refilled after an enable);
* the budget tracker's flag "both budgets exhausted" was clear in cycle p + 1.

The allocator loop (the magnitude compare, the guard compare, the priority
select and the busy, distance and candidate updates) has all its state inside
the allocator and closes in one cycle. Its outputs are registered before they
travel to the CPGs through the broadcast register.

Cancellation pulse generators
-----------------------------

A CPG holds two 256-tap complex kernels in its single-port SRAM, one word a tap:

=====  =============
bits   content
=====  =============
11:0   GSM kernel, I
23:12  GSM kernel, Q
35:24  LTE kernel, I
47:36  LTE kernel, Q
=====  =============

Both kernels must have the centre tap (k = 128) equal to 1 + 0j, that is 1024
in I and 0 in Q, which makes every peak fully cancelled whatever the split.
When allocated to peak p, the CPG reads taps 0 to 255 in order and produces

::

    pulse[k] = (eG * hG[k] + eL * hL[k] + 32) >> 6      (complex products)

where each of the eight real products is 24 bits (Q3.21) and the sum of four is
26 bits before rounding. The pulse register is zero whenever the CPG is not
playing. A CPG's SRAM is enabled only while it plays or while the host accesses
it.

Pulse sum and output
--------------------

The pulse-sum register adds the pulses of the stage's CPGs in two groups, and
the subtractor computes, for I and Q apart,

::

    y = saturate16(xd - group0 - group1)

and the output register takes y, or zero when the sample is not valid.

Budget tracker
--------------

The tracker charges the error energy that each allocation injects into each
RAT, and sets the split a from what is left of the GSM and LTE budgets.

Charging. The energies of peak p, EG from eG[p] and EL from eL[p], are in the
tracker's input register in stage cycle p + 12 and are added to the totals at
the end of that cycle, so the totals include them from cycle p + 13. Totals saturate at 2^32 - 1. A peak is charged only when its stage
is active in every cycle from p - 1 to p + 11 (see `Bypass and stage-two
disable`_).

Windows. ``win_strobe`` is registered at the port. In the cycle w in which the
strobe register is high, the totals (including the charges that arrive in
cycle w - 1 and earlier) are copied into the snapshot registers, and the totals
restart from the charges that arrive in cycle w. A charge that arrives in the
strobe's own cycle therefore counts to the new window. The window strobe is
also the point at which new settings take effect (see `Configuration`_).

Remaining budgets. With the committed budgets BG and BL and the totals TG and
TL, RG = BG - TG and RL = BL - TL, floored at zero. A budget is exhausted when
its remainder is zero.

The split a is a register. In each cycle n its next value is chosen in this
order:

RG, RL and every flag below are computed from the totals and the committed
budgets of the same cycle n.

#. the strobe register is high: the committed ratio r0 = round(4096 * BG /
   (BG + BL)) of the budgets in force after the strobe, or the present value if
   BG + BL is zero;
#. RG is zero and RL is not: 0;
#. RL is zero and RG is not: 4096;
#. both are zero: the present value;
#. the divider delivers a result in cycle n: that result;
#. otherwise the present value.

The divider works in periods of 16 cycles. Its phase counter is zero in the
cycle after a strobe (and after reset) and counts 0 to 15 round. In phase 0 it
takes RG and RL, and in phase 15 it delivers round(4096 * RG / (RG + RL)) of
those values, unless RG + RL was zero, when it delivers nothing. The first
result after a strobe in cycle w is therefore in a from cycle w + 17 on. Every
round is half up, and the result lies in 0 to 4096.

The flag "both budgets exhausted" is RG = 0 and RL = 0 in the same cycle. The
flag of cycle n reaches the allocators in cycle n + 2, where it stops
allocation (see `Allocator`_), until the next strobe restarts the totals. The
G and L exhausted bits of STATUS show RG = 0 and RL = 0 of the same cycle.

Overshoot. An allocation is charged 9 cycles after it is decided, and the
exhausted flag reaches the allocators 2 cycles after it is set. A budget can
therefore be overshot by the peaks that are decided in the 12 cycles before the
allocators see the flag. Each stage allocates at most ``CPGS_PER_STAGE`` peaks
in any 256 cycles, so the overshoot is at most twice ``CPGS_PER_STAGE``
allocations (10 at five CPGs), each of at most 32,736 energy units. The
host sets the budgets with this margin.

Uncancelled peak counts
-----------------------

The counts come with release 1.1. In the repository they are the change in
eco/1v1, kept as patches against the frozen release 1.0 design in rtl/.

Each stage counts the peaks that it leaves uncancelled, so that the host can
set thresholds and guard distances and watch the block in the field. A peak is
counted when its decision in cycle p + 3 finds the candidate flag of p set and
mag2[p] > mag2[p+1], the stage active in each of the cycles p - 1 to p + 3, and
the peak not allocated, whether for lack of a free CPG, for the guard distance
or because both budgets are exhausted. The allocator registers this flag beside
its decision, so the flag of peak p is in the register in cycle p + 4, and the
stage's count takes it at the end of that cycle.

The counts follow the windows of the budget tracker. In the cycle w in which
the strobe register is high, each count (with the flags of cycles w - 1 and
earlier) is copied into its snapshot, MISSED_S1 or MISSED_S2, and the count
restarts from the flag of cycle w. A flag present in the strobe's own cycle,
that is a peak decided in cycle w - 1, therefore counts to the new window. A
count is 16 bits wide and saturates at 65,535, which it holds until the next
strobe copies it. A stage can count at most one peak a cycle, so a window
shorter than 65,536 cycles (427 us) cannot saturate.

A stage counts no peak decided while it is inactive, or in the cycles m to
m + 3 after it becomes active in cycle m, because the detector has not yet
refilled with samples taken while active. A peak decided in its last active
cycle is counted. In bypass both counts therefore stay at zero, and with stage
two disabled stage two's count stays at zero while stage one's goes on. A
core reset clears both counts and both snapshots. The window in progress at
the reset is lost, and the first strobe after the reset copies the peaks
counted since the reset ended.

The counts read only the allocator's decision. The sample path, the latency of
296 cycles and the output are the same as without them.

Configuration
-------------

Every register that the data path reads (the control register, the stage
thresholds, shifts and guards, and the budgets) is written by the host into a
shadow copy and takes effect at the next window strobe. All of them change in
the same cycle, so a mode change or a new threshold starts at a defined sample.
Reading a register returns its shadow copy. The status register shows the
values in force.

Budgets are committed together with their ratio r0. After every write of BG or
BL the tracker computes r0 of the shadow budgets in 16 cycles, so a budget
written in cycle n can be committed by a strobe in cycle n + 17 or later. A
strobe that comes earlier leaves the budgets pending until the next strobe.
The status register's BUDGET_PENDING bit stays set until the budgets are
committed, while its PENDING bit is cleared by every strobe that comes without
a shadow write (interface, Concurrent events). A refused access has no effect
at all, so a refused write does not set PENDING.

The committed settings reach each stage through two pipeline registers, so a
setting committed at a strobe in cycle w is in force in both stages from cycle
w + 3 on. The split a and the exhausted flag travel the same way.

The scale tables and the kernels are written directly, and only while bypass
is in force (an access otherwise is refused with ``cfg_err``). A write of a
scale-table entry takes effect in the cycle that it is performed.

Bypass and stage-two disable
----------------------------

A stage is active when bypass is not in force and, for stage two, when stage
two is enabled. In every cycle in which the settings in force at a stage make
it inactive, the stage clears at the end of that cycle its allocator (busy
counters, distance, decisions), its broadcast registers, its energy registers
towards the tracker, every CPG (playback stops, the pulse register is zero) and
the pulse-sum register. The delay line and the subtractor keep running, so
the subtractor takes zero from the pulse sum from the next cycle on and the
output is the delayed input. A pulse in progress is cut at that sample and is
not resumed.

When the stage becomes active again in cycle m, its CPGs are idle, and no peak
is allocated in the cycles m to m + 3 (the rule of `Allocator`_), so the first
decision uses detector registers written after the stage was enabled.

Each CPG has a clock gate, and stage two's detector and allocator share one.
A CPG's gate is open while the CPG is playing, while a start is on its way to
it, while its pulse register is not zero and in the cycle in which the stage
becomes inactive. Stage two's gate is open while stage two is active and for
four cycles after it becomes inactive. The gates are transparent to the
behaviour above. In scan shift every gate is open.

Kernel loading
--------------

Kernels and scale tables are loaded through the control port while bypass is
in force. A kernel write goes to one CPG, or with the broadcast CPG number to
every CPG of one stage. It writes one kernel (GSM or LTE) of one tap, I and Q,
and uses the SRAM's bit mask so that the other kernel's half of the word is
kept. A kernel read returns one kernel of one tap. The SRAM contents are kept
through a core reset.

Clocks and resets
-----------------

========  ========  =========================================
clock     period    domain
========  ========  =========================================
clk_core  6.510 ns  data path, registers, tracker, every SRAM
clk_cfg   20 ns     control-port front end only
========  ========  =========================================

The clocks are asynchronous. The crossings are the request level into
clk_core, the acknowledge level back into clk_cfg, the core-ready level into
clk_cfg, and the held request fields and read data, which are stable whenever
the level that qualifies them is seen. Each level passes a two-flop
synchronizer.

Each domain has its own active-low reset pin. The core reset is taken into
clk_core by a two-flop synchronizer, in assertion too, and then drives the
SRAM enables low from registers that have no asynchronous reset, one cycle
before the rest of the core is cleared. A reset that lands during an SRAM write
therefore cannot write a partly cleared address. The rest of the core is then
cleared, and released, from the same synchronized reset. The cfg reset is
asserted asynchronously and released through a two-flop synchronizer. In test
mode both synchronized resets are replaced by their pins.

A core reset clears the data path, the CPGs, the allocators, the tracker and
every configuration register (the block comes up in bypass, with stage two
enabled, and with both budgets at 2^32 - 1), and keeps the SRAM contents. The
control port accepts no new access while the core is in reset. An access whose
acknowledge had reached the front end's synchronizer completes with valid
data, and any other access is held by the host and is performed once the reset
ends.

A cfg reset clears the front end. An access already in progress in the core
completes there, its acknowledge is dropped by the front end, and the front end
accepts a new request only after the core has lowered its acknowledge. The
stream is not affected.

Each reset pin must be held low for at least 160 ns, with both clocks running.
That covers the core's synchronizer and SRAM-enable step (5 clk_core edges)
and the front end's synchronizers for the acknowledge and core-ready levels (3
clk_cfg cycles), with margin.

Floorplan and clocking
----------------------

The data flows west to east. Stage one takes the west half of the core and
stage two the east half. Four kernel SRAMs of each stage form two rows along
the north and south core edges with their pins facing the core. The delay-line
SRAM of each stage lies on the horizontal centre line of its half with its
pins facing south, and the stage's fifth kernel SRAM stands beside it, one
40 um channel to the east, turned by 90 degrees (R90) so that its pins face
east. The control front end, register file and tracker sit at the north centre
under the control pins. Stream input pins are at mid-height on the west edge
and output pins at mid-height on the east edge, control, strobe, clock and
reset pins on the north edge and the test pins on the south edge. The outline
and the grid are built by flow/floorplan.tcl, flow/macro_place.tcl and
flow/pdn.tcl, and the figures of each layout are in runs/.

The outline was derived once, at RTL freeze, from the synthesized netlist with
scan flops:

===================================================  ======================
quantity                                             value
===================================================  ======================
standard cells entering placement, scan included     1,446,157 um2
of which the scan flops add                          156,024 um2
macros (10 kernel and 2 delay-line SRAMs)            901,032 um2
core area at 63% starting utilization                3,725,697 um2
width at 2:1                                         2,729.7 um
centre line, 2 x (702.83 + 40 + 596.48) + 3 x 40 um  2,798.6 um
core, rounded to rows and sites                      2,800.32 x 1,330.56 um
die, with a margin of 20.16 um and 22.68 um          2,840.64 x 1,375.92 um
die area                                             3.908 mm2
===================================================  ======================

The centre line of delay-line and fifth kernel SRAMs is wider than a core of
2:1, so the core is 2.10:1. That width counts the fifth kernel SRAMs lying
down, as they were placed until the global route was made clean. Lying down,
the four SRAMs of the centre line left only 202 um of it to the vertical routes
between the north and south halves, since the SRAMs block Metal2 to Metal4 over
their whole area, and the global route overflowed there by 5,441 tracks.
Standing, the fifth kernel SRAMs leave 1,157 um (runs/global_route_clean.rst).

Release 1.1 keeps the routed layout of release 1.0 and adds the uncancelled
peak counts to it as an engineering change order on all layers up to Metal5
(runs/eco_1v1.rst), which ``make eco`` repeats on the layout that
``make gds`` rebuilds from rtl/. The outline, the pins, the grid and every
released cell stay where they were. The new cells sit in the free sites nearest their
loads, most of them around the register file at the north centre.

Each clock has its own tree from its pin at the north centre, with at most 8
sinks a buffer (the Liberty fanout limit). The SRAM read data reaches the pins
5.26 ns after the clock at the slow corner, so it is captured by flip-flops
placed at the macro pins, and the SRAM clock pins take an early branch of the
tree.

Power grid
----------

The grid has Metal1 rails joined directly to vertical TopMetal1 straps of
4 um, which are the block's supply pins. VDD and VSS straps alternate every
50.4 um, so each net has a strap every 100.8 um. Each rail joins each strap of
its net through a via stack of two cuts a layer. Over every SRAM that lies
down, Metal5 straps of 2 um every 20 um cross its vertical Metal4 supply pins
and join the TopMetal1 straps above. A standing SRAM's supply pins run
east-west, under the TopMetal1 straps, which reach them through via stacks.
The core has no Metal5 straps. Each lay over a rail of its own net, and their
via stacks walled off Metal2 and Metal4 along the whole strap, which took the
global route's overflow from 4,584 to 25,245 tracks (runs/grid_straps.rst).

The static drop on each rail may be 3% of 1.2 V, the specification's limit,
of which the block takes 1% (12 mV) and leaves 2% to the chip's grid and
package. The chip is taken to feed the block through horizontal TopMetal2
straps of each net, no more than 200 um apart and at least 10 um wide, joined
to every TopMetal1 strap of the same net. The grid is sized for twice the
power of the sustained workload at the typical corner (70.5 mW in
runs/signoff_final.rst), to cover higher activity and the fast corner. The
sheet resistances and current limits are those of the kit's technology LEF.

============================================================  =================
quantity                                                      value
============================================================  =================
design current per rail, 2 x 70.5 mW / 1.2 V                  118 mA
mean current density over the core (3.726 mm2)                31.6 mA/mm2
rail current per um, one row of 3.78 um                       0.12 uA/um
rail resistance, Metal1 0.44 um at 0.135 ohm/sq               0.307 ohm/um
strap current per um, one strap pitch of 100.8 um             3.2 uA/um
strap resistance, TopMetal1 4 um at 0.021 ohm/sq              5.3 mohm/um
rail drop between straps, i r P^2 / 8, P = 100.8 um           0.05 mV
via stack, 4 x 20 ohm / 2 cuts + 4 ohm / 2 cuts               42 ohm
drop over a via stack at 12 uA                                0.50 mV
strap drop between chip feeds, i r F^2 / 8, F = 200 um        0.08 mV
block drop at the mean density, against a share of 12 mV      0.63 mV
rail current into a strap, against 0.44 mA (Metal1 1 mA/um)   12 uA
via stack current, against 0.8 mA (2 cuts of 0.4 mA)          12 uA
strap current at a feed, against 60 mA (TopMetal1 15 mA/um)   0.32 mA
============================================================  =================

The via stacks take most of the drop, because a cut of Via1 to Via4 has about
20 ohm. The current is far from even over the core: the sign-off drop on the
release layout is 2.73 mV on VDD and 3.38 mV on VSS (0.23% and 0.28%), at
cells where the local density is about five times the mean, and the grid
current check finds at most 76 uA in a via stack, 10% of its limit
(runs/signoff_release.rst). That leaves the block's drop at less than a
third of its share.

Current and drop allow a sparser grid. The strap pitch is set by the
floorplan instead: every row piece and every SRAM must lie under a strap of
each net. A standing kernel SRAM is 118.78 um wide, which holds one strap of
each net at a pitch of 100.8 um, and rows that stay narrower than the pitch
and a strap pair (112.8 um) are removed beside the macros. Against the earlier
grid of a strap every 50.4 um for each net with via stacks of the strap's
width, this grid gives most of the Metal2 and Metal4 tracks
that the via stacks took back to the router. The drop that the sign-off
command reports feeds each rail along the whole length of every TopMetal1
strap, so it leaves out the strap drop between chip feeds, which the table
above bounds at 0.08 mV.

RTL freeze
----------

The RTL is frozen from commit fe2b110 on, with the outline above
(CFR_FROZEN_CORE in flow/config.mk). From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

Four-CPG derivative
-------------------

``cfr_c4`` is the block at four CPGs a stage, with eight kernel SRAMs and two
delay-line SRAMs, for a chip that needs a smaller hard macro. Its top module
(rtl/cfr_c4.sv) sets ``CPGS_PER_STAGE`` to 4 and has exactly the ports of
``cfr``, so every flat name inside it carries the prefix ``u_cfr.``. Its
function is that of release 1.1 at four CPGs, and the ID register reads
0xCF520204. Latency, clocks, modes, port budgets, constraints and limits are
those of the block. It is built from the frozen RTL with the release 1.1
patches and its own top (variants/cfr_c4), and has its own build folder and
sign-off configuration (signoff/cfr_c4.toml).

The trial synthesis of the derivative, at the slow corner with every register
kept, gave:

=====================================  ===============
quantity                               value
=====================================  ===============
cells                                  80,457
of which buffers and ties              1,815
registers                              9,689
area, cells and macros                 1.902 mm2
=====================================  ===============

The floorplan follows the block's data flow with the fifth kernel SRAMs left
out. Stage one takes the west half and stage two the east half. Each half has
its CPG 0 and 1 SRAMs in a row along the south core edge (MX, pins north) and
its CPG 2 and 3 SRAMs along the north core edge (R0, pins south), one 40 um
channel apart, with stage one's from the west core edge and stage two's to the
east core edge. The delay-line SRAM of each stage lies on the centre line of
its half (R0, pins south). Every SRAM lies down, so the grid needs no via
stacks for standing SRAMs. The centre line is free on both sides of each
delay-line SRAM, 1,180 um of the core's width in all, and the vertical
routes between the north and south halves pass there. The gaps between the
stages' kernel rows, 120 um at the north and south edges, take the control,
clock and strobe pins (north) and the test pins (south). Stream pins sit at
mid-height on the west and east edges. The read data of each SRAM is
captured by flip-flops held in a band of 24 um beyond its pin edge.

The outline is derived from the trial synthesis with scan flops by
flow/floorplan.tcl. The core takes the largest of three widths: the width of a
core of 2:1, the two edge rows of kernel SRAMs with the pin gap between them,
and the centre line of delay-line SRAMs with its channels. The cell area
leaves out the synthesis buffers, which the flow removes before placement, and
counts the tie cells.

===================================================  ======================
quantity                                             value
===================================================  ======================
standard cells entering placement, scan included     1,266,703 um2
of which the scan flops add                          140,638 um2
macros (8 kernel and 2 delay-line SRAMs)             759,332 um2
core area at 63% starting utilization                3,215,929 um2
width at 2:1                                         2,536.1 um
edge rows, 2 x (2 x 596.48 + 40) + 120 um            2,585.9 um
core, rounded to rows and sites                      2,586.24 x 1,243.62 um
die, with a margin of 20.16 um and 22.68 um          2,626.56 x 1,288.98 um
die area                                             3.386 mm2
===================================================  ======================

The edge rows are wider than a core of 2:1, so the core is 2.08:1, and the
centre line (1,525.7 um with its channels) does not bind. The pin gaps between
the stages' kernel rows are 120.32 um. The rows stop half a channel (20 um)
short of every macro, and a row piece narrower than a strap pair (112.8 um) is
removed, so the gaps hold no rows. The registers of the control port, strobe
and clock roots sit below the north kernel row, about 130 um from their pins,
which the port budgets allow for. The outline is frozen from this derivation on (CFR_FROZEN_CORE in flow/cfr_c4.mk),
and the sign-off configuration holds the die area to it.

Clocks, grid and scan are built by the block's scripts. Each clock has its
own tree from its pin at the north centre, with at most 8 sinks a buffer, and
the SRAM clock pins join the tree at least two cell levels above their capture
flops. The grid is the block's, with Metal5 straps over every SRAM and the
TopMetal1 straps as the supply pins. The 9,689 flops are stitched into 15
clk_core chains of about 640 flops and one clk_cfg chain of the 90 front-end
flops.

Power recovery
--------------

Revision 1.3 is a new implementation of release 1.1 that draws less power and
changes nothing that the chip sees: function, latency, ports, register map, ID
value, outline and pin positions are release 1.1's, and the same testbench and
vectors apply. It is built from the frozen RTL with the release 1.1 patches and
its own patch (variants/cfr_1v3), laid out anew at the block's outline by the
block's scripts, and signed off by signoff/cfr_1v3.toml.

Target. Release 1.1 draws 71.5 mW on the sustained workload at the typical
corner, as the sign-off command measures it with the gate-level activity of
the workload run and extracted parasitics. The revision must draw at most
0.9 x 71.5 = 64.35 mW, and the configuration holds power_mw to 64.3 mW. The
workload, its vectors, the period and the corner are release 1.1's.

Where the power goes. The analysis of release 1.1's layout (runs/power_1v1.rst)
gives registers 33.6 mW, SRAMs 22.1 mW, the clock network 14.0 mW,
combinational logic 1.8 mW and leakage 0.02 mW. Nearly all register and clock
power is clock-pin power: a scan flop on the free-running clock draws 6.6 uW
whether or not its data changes, and a clock leaf buffer with its eight flops
about 16 uW. 2,967 registers on the free-running clock change on fewer than 1%
of the edges and draw 18.6 mW. The savings therefore come from stopping the
clock of register groups that hold, together with the leaf buffers behind
them.

Measures. Each group below gets its own clock gate (the ``cfr_clock_gate``
wrapper, an ``sg13g2_slgcp_1``). A gate passes the clock edge at the end of a
cycle in which its enable is high, which is the edge at which a register with
the same enable would load. The registers keep their own enables, so a gate
that opens more often than needed changes nothing but power. Every gate is
also open while the core reset is asserted, so the asynchronous reset is seen
in every simulator and from every start state. The cfg reset opens no core
gate, because it clears nothing in the core.

==============================  ===========================================  =====  ======  =========
group                           enable of the gate                           bits   closed  expected
==============================  ===========================================  =====  ======  =========
scale table, stage one          scale-table write strobe of the stage        768    100%    6.1 mW
scale table, stage two          as stage one, behind stage two's gate        768    100%    0.3 mW
control registers, access       synchronized request, or the sequencer not   255    43%     0.9 mW
                                idle, which lasts until the acknowledge
                                level is low again
control registers, window       strobe, or an uncancelled peak of a stage    130    100%    1.1 mW
tracker, strobe                 strobe                                       142    100%    1.2 mW
tracker, shadow divider         budget write, or the divider busy            102    100%    0.9 mW
host access, each stage         host request, host pipeline busy, or the     88     82%     1.2 mW
                                answer valid                                 each           both
==============================  ===========================================  =====  ======  =========

The access group holds the sequencer, the acknowledge level, the access and
host request registers, the read data and the shadow registers. The window
group holds the settings in force, the uncancelled-peak counts and their
snapshots. The strobe group holds the energy snapshots, the committed budgets
and the committed ratio. The request and acknowledge synchronizers, the
core-ready register, and the PENDING and BUDGET_PENDING bits, which are set by
a host write and cleared at a strobe, stay on the free-running clock, as do the
window totals, the remaining budgets, the split and the 16-cycle divider.

The expected saving of a group is its registers' power in the analysis (6.6 uW
a flop on the free-running clock, 6.0 uW a flop for stage one's table) plus a
leaf buffer of 16 uW for each eight flops, times the share of the workload in
which the gate is closed. The access gate is open while the handshake is busy,
57% of the workload, and each host gate for about 18% (some 1,220 accesses of
eight cycles at most). Stage two's table is behind stage two's gate already and saves
little. Together the groups come to about 11.7 mW, which gives about 59.8 mW,
4.5 mW under the goal.

Not taken in this step, each for the reason given:

* The delay-line SRAMs (18.3 mW) are written and read in every cycle, so
  their enables can't drop. The kernel SRAMs are enabled only while their CPG
  plays or the host loads them already.
* Operand isolation acts on combinational power, 2.5% of the total.
* Leakage is 0.03% of the total at the typical corner, so swapping cells by
  threshold or size for leakage gains nothing measurable.
* The stage's settings pipelines (1.2 mW), the broadcast registers between
  allocations (3.2 mW) and the delay line's valid pipeline (1.7 mW) hold for
  most cycles too. The first needs a change-detect enable, the second an
  enable from the allocator loop, which sets the clock, and the third holds the
  valid bit of every sample in flight. They are the next measures if the
  first ones fall short.

Timing. Each gate's enable comes from a register of its own domain, through at
most a comparator and an OR, and must set up at the gate's latch before the
rising edge at the gate, which comes earlier than at the registers by the
insertion delay of the branch behind it (about 0.3 ns at the slow corner). The
sign-off command times it as a gating check at every corner with uncertainty
and 5% derates. The allocator loop takes no new load. The tree builder builds
one branch behind each gate, so the leaf buffers of a closed gate stop as
well. Hold at the fast corner is repaired by the flow as before.

Scan. The gates take their test enable from ``scan_en``, as the CPGs' gates
do, so every gate is open in scan shift and the gated flops stay on the chains
that placement stitches. In capture a gate follows its enable, as the CPGs'
gates do.

Kernel loading, bypass and resets. Kernel and scale-table loading runs
through the host access gate of the stage, which opens with the host request
and stays open until the stage's answer has cleared. The scale table's gate
takes the write strobe of the cycle in which the entry's own enable is high,
so a strobe in cycle n writes the entry, which holds the new value from cycle
n + 1. Bypass entry and exit change the settings in force only at a strobe,
and the window gate is open in that cycle. A core reset opens every gate of
the core for its length, and the gated registers take their reset values as
before, so the first cycle after the reset sees the reset values. A cfg reset
in mid-access leaves the sequencer running until the request level has
fallen, with the access gate open, as before.

Spare cells. The base layers carry spare gates so that a later functional fix
can be made in the metal layers alone. Likely fixes are an inverted or missing
term in a decode or an enable, a missing AND or OR term, a wrong select, and a
weak net. Each group holds two inverters, a buffer, two NAND2, two NOR2, an
AOI21, an OAI21, a MUX2 and an XOR2, with every input on a tie-low cell. A
tie-low cell takes at most eight inputs, the Liberty fanout limit, so a group
has three. The groups stand at the centres of the cells of an 8 x 4 grid over
the core, and a point within 30 um of a macro is left out rather than moved.
They are placed after global placement and legalized with the logic. The
spare cells serve no function of the release, which is the one exception to
the rule that every cell does, and they are kept from repair and removal.
They carry no flop: a spare flop needs a clock branch and a place on a
scan chain, and one left unclocked is a register with no clock for the
sign-off command.

Read-only writes and the metal revision
---------------------------------------

Release 1.4 answers a write to a read-only register (ID, STATUS, ENERGY_G,
ENERGY_L, SPLIT, MISSED_S1 and MISSED_S2) as the chip's other blocks do. The
write is acknowledged with ``cfg_err`` low, and it changes nothing, PENDING
included. Unmapped addresses and refused scale-table and
kernel accesses still give ``cfg_err``. The ID version becomes 0x03
(0xCF52_0305), so software can tell the metal revision from revision 1.3. All
else is revision 1.3's: function, latency, ports, register map, clock gates,
scan chains, outline and pins (doc/interface.rst gives the map).

In the RTL the read-only term leaves the refusal, and a register write is
qualified by the register being writable, so the write enables of the shadow
registers and of PENDING keep their old function. Only two registers of the
sequencer take a new next state: ``read_error_q``, which no longer rises for a
read-only write, and bit 8 of ``read_data_q``, which carries the new version
bit when ID is read. Every other register was compared between the two
syntheses and is unchanged. The change is kept as patches in eco/1v4 on
revision 1.3's patched copy.

The change is made in the metal layers of revision 1.3's routed layout, as a
change after the base masks would be. No cell is added, removed, moved or
resized, and fill, taps, the clock tree and the grid stay as they are. Each
changed register gets a correction in front of its data input, built from
nets that the routed netlist already has:

=====================  ==========================================================
register               correction
=====================  ==========================================================
read_error_q           the old data input, forced low in the PERFORM state at
                       any register address: a NAND2 of the two decodes selects
                       the old input or the group's tie-low net in a MUX2
read_data_q[8]         the old data input, forced high when ID is read in the
                       PERFORM state: a NOR2 of the inverted ID decode and a
                       sequencer decode drives both the select and the data
                       input of a MUX2
=====================  ==========================================================

Release 1.4 refuses no access to a register address, so the first correction
needs neither the write enable nor a read-only decode. The corrections are
found by a search over the routed netlist's nets, fewest
spare gates first, and each is proved equal to the new synthesis's next state
for every input before it is used. A one-gate correction exists for neither
register, since no single net of the routed netlist marks a read-only write
or an ID read in the PERFORM state, so four spare gates are used. Each
correction goes to the spare group nearest to its register and the driver of
the register's old data input, with both gates in one group. The spare
inputs leave their tie-low nets for the new nets, and a constant stays on the
group's tie-low net. The router then lays the fifteen nets that changed in
the signal layers, with Metal1 only under the Via1 cuts at the rewired pins,
and with every other wire left as it was.

The new paths stay within the clock. The worst is the ID bit: its old data
input was already one of the longer paths of the sequencer, and now runs about
300 um to the spare group and back, because the register file sits between
groups of the 8 x 4 grid. The figures before and after the change at both
corners are in runs/eco_1v4.rst.

Spare cells after the change. The change used four of the 352 spare cells, in
two groups. Two corrections of two gates each fit because every group holds a
MUX2 and two NAND2 and NOR2. A correction that needs two MUX2, or a third
input to a decode, would take a second group and a longer wire, and a fix that
needs state can't be made at all, since the groups carry no flop. The grid
pitch of about 350 by 330 um sets the shortest detour, about 300 um each way
for the register file.

Test
----

Scan is full. Every flop becomes a scan flop after the floorplan and is
stitched by placement into 15 clk_core chains and one clk_cfg chain, so no
chain crosses a clock or ends on a synchronizer's first stage. The clock gates
take their test enable from ``scan_en``. The SRAMs are outside the chains and
are tested through the control port. Until stitching the scan outputs are
driven low.
