Redroot-CFR interface
=====================

This document gives what is seen at the ports of ``cfr`` and in its
registers, fully enough to verify the block from. The function behind it is in
the specification (doc/specification.rst).

Ports
-----

=============  ===  ====  ========  ==========================  ==========================================
port           dir  bits  clock     edge                        function
=============  ===  ====  ========  ==========================  ==========================================
clk_core       in   1     --        N                           core clock, 153.6 MHz
rst_core_n     in   1     async     N                           core reset, active low
clk_cfg        in   1     --        N                           control-port clock, 50 MHz
rst_cfg_n      in   1     async     N                           control-port reset, active low
s_axis_tvalid  in   1     clk_core  W                           input sample valid
s_axis_tdata   in   32    clk_core  W                           input sample, I in 15:0, Q in 31:16, Q1.15
m_axis_tvalid  out  1     clk_core  E                           output sample valid
m_axis_tdata   out  32    clk_core  E                           output sample, same format
win_strobe     in   1     clk_core  N                           measurement window strobe, one cycle
cfg_req        in   1     clk_cfg   N                           request, held until cfg_ack
cfg_we         in   1     clk_cfg   N                           1 for a write
cfg_addr       in   16    clk_cfg   N                           word address
cfg_wdata      in   32    clk_cfg   N                           write data
cfg_ack        out  1     clk_cfg   N                           acknowledge, one cycle
cfg_err        out  1     clk_cfg   N                           refused or unmapped access, with cfg_ack
cfg_rdata      out  32    clk_cfg   N                           read data, with cfg_ack
test_mode      in   1     static    S                           test mode, 0 in operation
scan_en        in   1     static    S                           scan shift enable, 0 in operation
scan_in        in   16    both      S                           scan chain inputs
scan_out       out  16    both      S                           scan chain outputs, low until stitched
=============  ===  ====  ========  ==========================  ==========================================

All inputs are sampled on the rising edge of their clock, and all outputs
change only after it.

Sample stream
-------------

The stream has no ``tready``. One sample is taken in every cycle. A cycle with
``s_axis_tvalid`` low carries a zero sample. ``m_axis_tvalid`` repeats the
input valid exactly 296 cycles later, and ``m_axis_tdata`` is zero whenever
``m_axis_tvalid`` is low. In bypass, ``m_axis_tdata`` equals the input sample
of 296 cycles before. From the clk_core edge at which a core reset takes
effect until the output of the first sample taken after it (Resets),
``m_axis_tvalid`` is low, and the input is ignored until that sample.

``win_strobe`` is high for one cycle at the start of each measurement window.
It closes the energy totals of the window, restarts them, and commits the
settings that the host has written since the last strobe. Strobes may come in
consecutive cycles.

Control port
------------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it sees ``cfg_ack``, which is high for exactly one
clk_cfg cycle. ``cfg_rdata`` and ``cfg_err`` are valid in that cycle and hold
their values until the next ``cfg_ack`` or cfg reset, which clears both to
zero. ``cfg_rdata`` is zero in the answer to a write. The host lowers
``cfg_req`` in the cycle after ``cfg_ack`` and may raise the next request one
cycle after that. clk_cfg may stop while the port is idle, from the cycle after
``cfg_ack`` to the next request.

The front end takes a request only when the previous handshake with the core
has returned to idle and the core is out of reset. A request raised earlier
simply waits, and is never lost or answered with the data of another access.

A typical timeline, in clk_cfg cycles, with edge 0 the first at which the
front end sees ``cfg_req`` high:

====  =================================================================
edge  event
====  =================================================================
0     request taken, address and data held, request level raised
1-2   request level synchronized into clk_core, access performed
3-4   acknowledge level synchronized back into clk_cfg
4-5   ``cfg_ack`` high for one cycle with ``cfg_rdata`` and ``cfg_err``
5-8   request and acknowledge levels return to idle
8-9   next request can be taken
====  =================================================================

The exact edges depend on the phase of the two clocks and vary by one cycle in
each synchronizer. A kernel access takes about one clk_cfg cycle more than a
register access. A testbench must wait for ``cfg_ack`` and never count cycles.

Register map
------------

Addresses are word addresses on ``cfg_addr``. Bits not listed read as zero and
are ignored on write. "Shadow" registers are read back as written, and take
effect at the next window strobe. Every register is cleared to its reset value
by a core reset.

The map is that of release 1.4, which answers a write to a read-only register
without an error and gives version 0x03. Release 1.1 and revision 1.3 give
version 0x02 and refuse such a write. The frozen design in rtl/, release 1.0,
gives version 0x01 and has no MISSED_S1 or MISSED_S2, so it refuses their
addresses as unmapped. The changes are kept in eco/1v1 and eco/1v4.

=============  ===============  ======  ===========  ===================================================
address        name             access  reset        fields
=============  ===============  ======  ===========  ===================================================
0x0000         ID               RO      0xCF52_03nn  31:16 0xCF52, 15:8 version 0x03, 7:0 CPGS_PER_STAGE
0x0001         CTRL             shadow  0x0000_0003  0 BYPASS, 1 STAGE2_EN
0x0002         STATUS           RO      0x0000_0003  see below
0x0004         S1_THRESHOLD     shadow  0x000F_FFFF  19:0 threshold T of stage one
0x0005         S1_SHIFT         shadow  0            3:0 scale index shift of stage one
0x0006         S1_GUARD         shadow  0            7:0 guard distance G of stage one
0x0008         S2_THRESHOLD     shadow  0x000F_FFFF  19:0 threshold T of stage two
0x0009         S2_SHIFT         shadow  0            3:0 scale index shift of stage two
0x000A         S2_GUARD         shadow  0            7:0 guard distance G of stage two
0x0010         BUDGET_G         shadow  0xFFFF_FFFF  31:0 GSM energy budget BG
0x0011         BUDGET_L         shadow  0xFFFF_FFFF  31:0 LTE energy budget BL
0x0012         ENERGY_G         RO      0            31:0 GSM energy of the last closed window
0x0013         ENERGY_L         RO      0            31:0 LTE energy of the last closed window
0x0014         SPLIT            RO      0x0000_0800  12:0 split a in force
0x0015         MISSED_S1        RO      0            15:0 peaks left uncancelled by stage one in the last closed window
0x0016         MISSED_S2        RO      0            15:0 peaks left uncancelled by stage two in the last closed window
0x0100-0x013F  S1_SCALE[0..63]  RW      0            11:0 scale table entry of stage one, bypass only
0x0140-0x017F  S2_SCALE[0..63]  RW      0            11:0 scale table entry of stage two, bypass only
0x8000-0x9FFF  KERNEL           RW      kept         kernel taps, bypass only, see below
=============  ===============  ======  ===========  ===================================================

STATUS fields, all showing the state in force:

===  ==============  ========================================================
bit  name            meaning
===  ==============  ========================================================
0    BYPASS          bypass is in force
1    STAGE2_EN       stage two is enabled
2    PENDING         a shadow register has been written since the last strobe
3    BUDGET_PENDING  written budgets wait for their ratio or for a strobe
4    G_EXHAUSTED     the GSM budget is used up in this window
5    L_EXHAUSTED     the LTE budget is used up in this window
===  ==============  ========================================================

Kernel addresses:

=====  ================================================
bits   field
=====  ================================================
15     1
14:13  0
12     stage (0 stage one, 1 stage two)
11:9   CPG number, or 7 to write every CPG of the stage
8      kernel (0 GSM, 1 LTE)
7:0    tap k
=====  ================================================

A kernel write takes I from ``cfg_wdata[11:0]`` and Q from
``cfg_wdata[23:12]`` and writes only that kernel's half of the SRAM word. A
kernel read returns the tap in the same bits, with bits 31:24 zero.

Refused and unmapped accesses
-----------------------------

An access is answered with ``cfg_err`` high, read data zero and no effect in
each of these cases:

* an address that the map does not list;
* a scale-table or kernel access while bypass is not in force;
* a kernel access to a CPG number of CPGS_PER_STAGE or more, other than 7;
* a kernel read with CPG number 7.

A write to a read-only register (ID, STATUS, ENERGY_G, ENERGY_L, SPLIT,
MISSED_S1, MISSED_S2) is acknowledged with ``cfg_err`` low.
It changes no register, snapshot, count or STATUS bit, and it does not set
PENDING. Release 1.1 and revision 1.3 refuse it with ``cfg_err``.

Concurrent events
-----------------

Where two events meet on one register or resource, the outcome is as follows.

===========================================  =====================================================================================================
events                                       outcome
===========================================  =====================================================================================================
shadow write and strobe in the same cycle    the strobe commits the value from before the write, the new value takes effect at the next strobe, and PENDING is set
two writes to one shadow before a strobe     the last one takes effect
budget write and strobe in the same cycle    the strobe commits the earlier budgets if their ratio was ready, the new ones wait for a later strobe
budget write fewer than 17 cycles before a   the budgets wait for the following strobe
strobe
strobe in the cycle of a charge              a charge in the tracker's input register in the strobe's cycle counts to the new window
read of ENERGY_G or ENERGY_L and a strobe    a read performed in the strobe's cycle returns the old snapshot
read of MISSED_S1 or MISSED_S2 and a strobe  a read performed in the strobe's cycle returns the old snapshot
counted peak in the strobe's cycle           a peak decided in the cycle before the strobe's counts to the new window
core reset in mid-window                     both counts and both snapshots are cleared, and the window in progress is lost
write to MISSED_S1 or MISSED_S2              acknowledged without cfg_err, no effect on the count or the snapshot
write to a read-only register and a strobe   the strobe updates the snapshots, SPLIT and STATUS as it would without the write, and PENDING
in the same cycle                            stays as the strobe leaves it
write to a read-only register in the first   acknowledged without cfg_err, no effect, as at any other time
cycle after a core or cfg reset
count at saturation                          further peaks leave the count at 0xFFFF, the next strobe copies 0xFFFF and the count restarts
kernel or scale access outside bypass        refused with cfg_err, no effect
kernel access started in the strobe cycle    completes normally, because the CPGs cannot read the SRAM until at least 8 cycles later
that ends bypass
register write during traffic                goes to the shadow copy and takes effect at the next strobe, so no sample sees a partial change
request during a core reset                  not taken until the core is out of reset, then performed
core reset with an acknowledge in the front  the access completes with valid data
end's synchronizer
core reset before the acknowledge            the access is performed, possibly again, after the reset
cfg reset during an access                   the core completes it, the acknowledge is dropped, the front end waits for the core to go idle
===========================================  =====================================================================================================

Resets
------

Each reset pin must be held low for at least 160 ns with both clocks running.
A core reset leaves the kernel SRAMs unchanged. ``m_axis_tvalid`` and
``m_axis_tdata`` are zero from the 5th clk_core edge after ``rst_core_n``
falls, and the first sample is taken at the 6th clk_core edge after it rises,
each one edge later where the synchronizer resolves late. In test mode the pin
acts at once. The control port accepts its first access after a reset once
the front end sees the core ready, which is within 4 clk_cfg cycles of the
later of the two reset releases, and takes a waiting request at the next
clk_cfg edge.
