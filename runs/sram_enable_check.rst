SRAM enable check (sram_enable_check)
=====================================

Runs of 2026-12-25 on the working tree, before and after the check landed in
commit ca63283, in the team's simulator unless said otherwise.

The weak assertion
------------------

The design review's finding 7 was said to be covered by the reset sequencer's
assertion ``$fell(reset_q) |-> !$past(sram_idle_q)``. Beside
``reset_q <= sram_idle_q`` it holds for every input and state, and it reads no
register that drives a macro. Two faults planted in enable registers show it:
each passes the bench's ten runs and the assertion, as the table gives.

The sign-off bench
------------------

With the checker listed in design.json's bench files, ``signoff run
signoff/cfr.toml --only design,bench`` ran the bench (10 of 10 runs passed, the
resets run with 66 core resets and 924 pin checks), but the design check failed
its item bench/inside: "5 places where the bench reaches inside the design",
one for each ``bind``. design.json was put back, and the check runs in the
project's own simulation instead (tests/checkers/README.rst).

Clean runs
----------

``make check-sram-enables`` and its forms for each configuration, on the RTL:

===========  =====  ===========  ==========  ==================================
config       runs   core resets  pin checks  benches that hold the block
===========  =====  ===========  ==========  ==================================
cfr          10     66           924         cfr_tb
cfr_1v1      11     67           938         cfr_tb
cfr_c4       11     70           840         cfr_tb (12 pins a reset)
cfr_1v3      12     69           966         cfr_tb, cfr_gates_tb
cfr_1v4      13     83           1,162       cfr_tb, cfr_gates_tb, cfr_readonly_tb
===========  =====  ===========  ==========  ==================================

Every core reset beyond the first release falls in the resets run (66, and 69
in the derivative), the missed run of the change and its followers (1), the
revision's gates bench (2) and release 1.4's read-only bench (14). The other
runs hold only the reset from time zero, which the checker does not judge. Every RTL run took the core reset
from the sequencer and agreed with the pin model at every edge.

On the block's synthesized netlist (``SRAM_NETLIST=build/cfr/synth/cfr.v``)
the ten runs passed with the same 66 core resets and 924 pin checks, taking the
core reset from the pin model, in 23 s. In CI's run sram_check on 0557aad
(runs/ci_time.rst) the final netlists of all five configurations passed with
the same runs, core resets and pin checks as their RTL in the table above,
every run taking the core reset from the pin model.

Faults
------

Each fault was planted in a copy of rtl/ and the resets run simulated with and
without the checker. "Bench alone" is all ten runs without the checker.

=========================================  ===========  ==================================================
fault                                      bench alone  with the checker, resets run
=========================================  ===========  ==================================================
kernel enable without the sequencer's      10 of 10     8 of 660 kernel pin checks high; 8 on its
term (kernel_enable_without_sequencer)     pass         synthesized netlist too, with the pin model
delay-line enables two registers late      10 of 10     264 of 264 delay-line pin checks high
(delay_enable_two_registers)               pass
kernel enable two registers late (trial)   not run      9 high
kernel enable one register late (trial)    not run      0 high: the enable falls at the edge at which
                                                        the core reset falls, which the rule allows
core reset one edge early                  fails        the sequencer's assertion and the checker's
(reset_before_sram_idle)                                comparison with the pin model both fail
=========================================  ===========  ==================================================

The kernel fault shows only where a CPG plays or a host access lands as the
core reset falls, which 8 of the 66 core resets of the resets run give. The
first two are now faults of all
five sign-off configurations through the check's command, and ``signoff run
CONFIG --only faults`` passed every item: cfr 3 of 3 (56 s), cfr_1v1 3 of 3
(57 s), cfr_c4 3 of 3 (107 s), cfr_1v3 4 of 4 (51 s), cfr_1v4 4 of 4 (52 s).
``make check-sram-enables-bad``, which CI runs, plants the kernel fault in a
copy and requires the failure at a kernel SRAM's A_MEN (6 s).
