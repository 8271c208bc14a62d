Redroot-CFR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
reading of the plan added two more cases. Each finding below is stated as a
failing case, with the fix that the specification now carries and the test or
run that covers it. The outcome column says what that test or run showed on
the design as it stands, and names the run where one exists.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a guard of 8, a peak at sample 500 took CPG 0 and a larger peak
       at 504 took CPG 1, because a larger peak inside the guard could replace
       the held candidate. A rising cluster used up all four CPGs within ten
       samples, where every peak inside the guard should pass to stage two.
     - high
     - A peak is allocated only when it lies at least G samples after the
       last allocated peak, a CPG is free and allocation is enabled. The
       candidate is the sample whose local-maximum test completes in the
       allocator's cycle (specification, Allocator).
     - allocator unit bench against the model trace, with rising clusters
       inside G and G = 0 and 255; top-level runs guard and peak_dense
   * - 2
     - Disabling stage two closed its CPG clock gates in mid-pulse. The frozen
       pulse register, for example e = (0.288, 0.160) at tap 128, was then
       subtracted from every later output sample, and on re-enable the rest
       of the pulse played onto unrelated samples.
     - high
     - A stage that becomes inactive clears its allocator, broadcast
       registers, CPGs and pulse sums at the end of that cycle, and the gates
       close only after that. An idle CPG's pulse register is zero. A stage
       allocates nothing in the four cycles after it becomes active
       (specification, Bypass and stage-two disable).
     - top-level run modes (stage two disabled at a centre tap, held and
       enabled again, bypass entered and left in mid-pulse)
   * - 3
     - A new request was allowed one cycle after the last while the
       acknowledge level needed three or four clk_cfg cycles to fall, so a
       back-to-back request was answered with the previous read data or was
       lost.
     - high
     - ``cfg_ack`` is a one-cycle pulse, and the front end takes a request
       only when the handshake with the core has returned to idle
       (interface, Control port).
     - top-level run cfg_port, back-to-back reads and writes at the shortest
       legal spacing with every read value checked
   * - 4
     - A core reset that landed while the acknowledge was in the front end's
       synchronizer cleared the held read data, so the host received zero or
       mixed bits. A cfg reset could clear the held address and data while the
       core was sampling them, so the core wrote zero to address 0.
     - medium
     - The held request fields and the held read data have no reset. An
       access whose acknowledge has reached the front end completes with
       valid data, and any other access is performed after the reset
       (specification, Clocks and resets).
     - top-level run resets, each reset alone and together at every clk_cfg
       offset of a transfer, from a random start state, with an access in the
       first cycle after release
   * - 5
     - The split was 0/0 while both budgets were exhausted, and the
       divider's all-ones result (a near 2.0) stayed in use for up to 31
       cycles after the next strobe, so eG left the 12-bit range and a peak
       could grow. A budget that ran out in mid-window was overshot by up to
       eight allocations, about 40% of a budget of 0.2.
     - medium
     - Comparators force a to 0 or 4096 in the cycle a budget runs out, a
       keeps its value while both are exhausted, the divider restarts at the
       strobe and a takes the committed ratio of the budgets until its first
       result. The overshoot bound is stated (specification, Budget tracker).
     - top-level run budget (each budget exhausted alone and both together,
       a strobe in the cycle of an allocation, a zero budget)
   * - 6
     - The sizing rule can choose five CPGs a stage, and five kernel SRAMs in
       one row need 2,982 um against a core of about 2,900 um, with no place
       for the fifth in the floorplan.
     - medium
     - The floorplan is drawn again for any count other than 4. At 5 the
       fifth kernel SRAM of each stage sits beside that stage's delay-line
       SRAM on the centre line.
     - the floorplan check on the placed design at the chosen count
   * - 7
     - A core reset asserted during a kernel write clears the address, mask
       and enable registers asynchronously, each at a slightly different
       time, while the SRAM clock keeps running. The SRAM can then capture a
       write with a partly cleared address (word 5 or 0 instead of 37), which
       the host does not rewrite, although a core reset promises to keep the
       SRAM contents. Zero-delay simulation and timing analysis both miss it.
     - high
     - The core reset is synchronized in assertion too. The SRAM enables come
       from registers without asynchronous reset and go low one cycle before
       the rest of the core is cleared, and the minimum reset length counts
       that step (specification, Clocks and resets).
     - the SRAM enable check (``make check-sram-enables``, tests/checkers):
       A_MEN of each kernel SRAM and A_MEN and B_MEN of each delay-line SRAM
       low at the first edge after the core reset falls, in every run of each
       bench that holds the block, on each configuration's RTL and final
       netlist; the planted faults kernel_enable_without_sequencer.patch and
       delay_enable_two_registers.patch fail it. The sequencer's assertion
       that the core reset falls only after its SRAM-idle register, in every
       bench run, fails on reset_before_sram_idle.patch (the reset one cycle
       early). Kernel contents kept across a core reset in mid-access:
       top-level run resets
   * - 8
     - With BG = BL = 1000 (a = 2048), the host writes BG = 3000 during
       traffic. The plan then requires a = 3072 at once, but a new ratio needs
       a serial division of at least 13 cycles, so a peak split three cycles
       after the write would use 2048 in hardware and 3072 in the model.
     - medium
     - Budgets are written into shadow registers and their ratio is computed
       serially after the write. Both budgets and the finished ratio take
       effect together at the first strobe after the division has ended
       (specification, Configuration).
     - top-level run budget: a budget written while peaks are allocated
       takes effect with its ratio at the next strobe, and a write that
       lands 3 to 14 cycles before a strobe stays pending through it; the
       budget unit bench places writes at every distance from 0 to 20
       cycles before a strobe

Changes after release
---------------------

Each change to the released design is listed with its reason and the tests
that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Release
     - Change
     - Reason
     - Covered by
   * - 1.1
     - Registers MISSED_S1 (0x0015) and MISSED_S2 (0x0016) give the peaks
       that each stage left uncancelled in the last closed window, and the
       ID register's version becomes 0x02 (specification, Uncancelled peak
       counts). The sample path is unchanged. The change went into the
       released layout as an engineering change order, and is kept as
       patches in eco/1v1 (release 1.1.1).
     - The host could read the energies of each window but not how many
       peaks a stage left uncancelled, which it needs to set thresholds and
       guard distances and to watch the block in the field.
     - model unit tests; top-level runs peak_dense (both counts against the
       model after every strobe), modes (bypass and stage two disabled),
       resets (a core reset in mid-window and an access right after it),
       cfg_port (refused writes, the ID) and missed (saturation at 0xFFFF,
       reads performed in a strobe's cycle, flags in a strobe's cycle);
       allocator unit bench (the flag in every cycle); latency check at
       2 to 5 CPGs

Recomputed figures
------------------

The reviewers recomputed, and found consistent, the pulse lead of 15 cycles
and a block latency of about 288 cycles with the port registers (the
specification fixes 296 with transfer registers), the 12-bit range of eG and
eL, the reuse of a CPG at p + 256, the macro sizes and pin edges, the SRAM
read time of 5.26 ns at the slow corner with about 0.47 ns left after derate,
uncertainty and scan-flop setup, the 299 um pin gaps at four CPGs a stage, and
the supply layers of the grid.

Four-CPG derivative
-------------------

The plan of ``cfr_c4`` (specification, Four-CPG derivative) was reviewed
before its layout by one reviewer who had no part in it and was given only
the requirements and the plan. The reviewer worked the outline, the pins, the
timing budgets at the slow and fast corners, the clock tree, the grid and the
placement of the ten SRAMs against the kernel reads and the error broadcast,
from the plan and the kit's views. No fault of high or medium severity was
found. The four findings below were faults of the plan's text, and the
specification now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan gave 16 scan chains of about 650 flops, which makes 10,400
       flops against 9,689. The clk_cfg chain holds only the front end's
       flops, about 95.
     - low
     - 15 clk_core chains of about 640 flops and one clk_cfg chain of the 90
       front-end flops.
     - scan shift check on the routed netlist, which flushes every chain
   * - C2
     - The plan said the outline follows the block's rule, which the block's
       table gives as the 2:1 width or the centre line. For the derivative
       that rule gives a core 2,536.32 um wide, and the pin gap between the
       kernel rows would shrink to 70.4 um, less than the 120 um planned
       for the north pins.
     - low
     - The core takes the largest of three widths: 2:1, the two edge rows
       with the pin gap, and the centre line. flow/floorplan.tcl computes
       all three, and the edge rows bind.
     - floorplan check (outline, utilization, macro rows) in CI
   * - C3
     - The plan stated no halo at the pin gaps. The gap is 120.32 um and
       rows narrower than 112.8 um are removed, so any halo over 3.76 um a
       side removes every row there, and the port registers sit about
       119 um or more from their pins.
     - low
     - The halo is half a channel (20 um), the gaps hold no rows, and the
       port registers sit below the north kernel row. The budgets allow for
       the distance.
     - port budgets in the sign-off timing; floorplan check of halos
   * - C4
     - The cell area of the outline table (1,266,703 um2, of which scan
       140,638 um2) is 16,600 um2 less than synthesis reports, without
       saying why.
     - low
     - The table counts cells without the synthesis buffers, which the flow
       removes before placement, and counts the tie cells.
     - floorplan check of the starting utilization in CI

The reviewer recomputed, and found consistent, the outline (3,215,929 um2 of
core at 63%, 2,586.24 x 1,243.62 um, die 3.386 mm2), the SRAM orientations
against their LEF pin edges, the 89 north, 34 south and 33 west and east pins
at their pitches, the 1,180.6 um of centre line free for vertical routes, the
SRAM read to capture slack (about +0.41 ns at the slow corner before the early
clock branch), the hold margin at the SRAM inputs that needs the early branch,
the error broadcast of about 1 mm and the stage transfer across the middle,
the port budgets, a clock tree of about 9,600 sinks at fanout 8, and the grid's
drop and currents. It also noted that every flat name carries the prefix
``u_cfr.``, so a constraint anchored at the block's top would match nothing.
The constraints name ports only, and the sign-off sdc check on the
derivative's layout found no unmatched name (runs/cfr_c4_layout.rst).

Revision 1.3 power plan
-----------------------

The power plan of revision 1.3 (specification, Power recovery) was reviewed by
one reviewer who had no part in it and was given only the requirements, the
specification and the interface. The review ran beside the revision's first
layout, whose RTL was already written, so each entry also says whether that
RTL had the fault. The reviewer worked host writes in the cycle a gate closes,
the first cycle after each reset, bypass entry and exit, stage-two disable,
scan shift and capture, the budgets and counts, the gating checks at the slow
corner, the expected savings and the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The access gate was stated to open on the synchronized request or
       while the sequencer is busy. After a read, the request level falls
       about 14 cycles after it rose, when neither holds, so the acknowledge
       level would stay high and the next access would never be answered.
     - high
     - The plan now states that the sequencer is not idle until the
       acknowledge level has fallen, and that the synchronizers and the
       core-ready register stay on the free-running clock. The RTL already
       opened the gate in every state but idle.
     - revision bench, back-to-back accesses and a cfg reset in mid-access;
       the fault ``gate_access_idle`` in signoff/cfr_1v3.toml
   * - P2
     - PENDING and BUDGET_PENDING are set by a host write and cleared at a
       strobe, and the plan put them in no group. In any one group one of
       the two events would be lost, and STATUS would read 1 after the
       strobe or 0 after the write.
     - medium
     - Both bits stay on the free-running clock, and the plan lists them.
       The RTL had them there.
     - revision bench, STATUS before and after a strobe with no access in
       flight, after a shadow write and after a budget write
   * - P3
     - The plan said that a reset of either domain opens every core gate.
       The cfg reset is asserted asynchronously and would reach a clk_core
       latch with no synchronizer, and it clears nothing in the core.
     - medium
     - Only the core's synchronized reset opens core gates. The RTL used
       only that one.
     - crossings check of the sign-off command; revision bench, cfg reset
       in mid-access
   * - P4
     - The plan said the scale table's gate opens one cycle before the
       entry is written. Built that way, every table write would be lost.
     - medium
     - The gate takes the write strobe of the cycle in which the entry's
       own enable is high, and the plan states the cycle numbers. The RTL
       used the same strobe.
     - revision bench, all 64 entries of both tables written and read back;
       locked bench, runs with loaded tables bit-exact to the model
   * - P5
     - The savings rows did not follow from the plan's own figures: no bit
       counts, the two tables in one row, and a margin of 1.8 mW where the
       stated sum gives 2.2 mW.
     - low
     - Each row now gives its bits and closed share, and the sum is
       11.7 mW, about 59.8 mW in all.
     - power check of the sign-off command on the routed revision
   * - P6
     - The spare cells serve no function, against the rule that every cell
       does, and the plan gave neither the tie sharing nor what happens to
       a grid point next to a macro.
     - low
     - The plan states the spare cells as the one exception, with a tie-low
       cell for at most eight inputs, and leaves out a point within 30 um of
       a macro.
     - fanout check of the sign-off command; the layout log counts the
       groups

The reviewer also worked, and found no fault in, a shadow write in a strobe's
cycle, a budget write less than 17 cycles before a strobe, a read of ENERGY or
MISSED in a strobe's cycle, the counts at saturation, a core reset during a
kernel write and during a division, both resets together, bypass entry and
exit, stage-two disable and enable, scan shift and capture with the gates'
test enable on ``scan_en``, the gating setup at the slow corner, hold at the
fast corner, and what a metal-only fix can do with the spare mix (any missing
term, inversion or select, but no new flop, synchronizer or clock gate).

Release 1.4 metal change
------------------------

The change of release 1.4 (specification, Read-only writes and the metal
revision) was reviewed by a reviewer who had no part in it, given the
requirements, that section, the interface description and the change order
with its reports. The reviewer traced a write to each read-only address
through the sequencer in the RTL and in the corrections, with a strobe in the
same cycle and a core or cfg reset in each state of the sequencer, and proved
the two corrected data inputs of the routed netlist equal to a next state
derived from the RTL. The reviewer found no fault in the function, and four
in its verification and documents, all fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The equivalence proof and the GDS layer report on disk were those of
       an earlier run of the change, whose spare inputs tapped other nets,
       because neither target depended on the change's layout. The record
       said that the final netlist was proved.
     - medium
     - Both targets now depend on the change's layout and run again
       whenever it is rebuilt.
     - ``make r14-equiv`` and ``make r14-check-gds`` on the final layout
       (runs/r14_signoff.rst)
   * - E2
     - The patch search compared the two syntheses outside its scope on
       random patterns alone, and only 5 of its 12,288 patterns wrote a
       read-only address in the PERFORM state. A change limited to a few
       register addresses could pass the search unseen.
     - medium
     - A quarter of the patterns now give every register word a small value,
       so each low address occurs in many patterns (54 of 16,384 patterns
       now tell the error flag apart). A scope without either changed
       register stops the patch. The proof of the final netlist against the
       RTL covers every register.
     - ``make r14-patch-bad`` (both scopes); ``make r14-equiv``
   * - E3
     - The documents said that the error flag is forced low at a read-only
       address. The decode used is high at all sixteen register addresses,
       writable ones too, which is correct only because release 1.4 refuses
       no register access.
     - low
     - The specification and the record name the register-address decode
       and say why it suffices.
     - the reviewer's proof of the corrected data input
   * - E4
     - The specification said that the nets were routed in Metal2 to Metal5,
       while the GDS comparison shows Metal1 and Via1 changed at the Via1
       instances.
     - low
     - The specification names Metal1 under the Via1 cuts, and the
       integration notes list Metal1 and Via1 among the changed masks.
     - ``make r14-check-gds``

The reviewer also worked, and found no fault in, an ID read after the change
(0xCF52_0305) and every other register, scale-table and kernel read, the
write enables of PENDING, the shadows and the budgets, a strobe in the cycle
of a read-only write, a core or cfg reset in mid-access (argued from the
logic, not simulated), scan shift and capture of the two scan flops, the
fanout of the tapped and tie-low nets (at most 8), the slew on the tapped
nets (at most 0.51 ns), and the setup slack through the tapped nets at the
slow corner (net12510 +1.081 ns and _057758_ +0.680 ns with 5% derates).
The reviewer did not simulate the read-only bench on the final netlist, nor
check antennas, DRC or density.
