power_1v1
=========

Power analysis of release 1.1's routed layout (the change's layout ``build/cfr/eco``) on the
sustained workload at the typical corner. The instance powers and the gate-level activity are
those of the sign-off command's power check in the release run 1.2 (``signoff/cfr_1v1.toml``,
71.5 mW, 344 us of workload). ``scripts/power_groups.py`` reads that run's power/instances.tsv,
its activity/activity.tcl and the layout's final netlist, and groups every instance::

   python3 scripts/power_groups.py --instances build/signoff/cfr_1v1/power/instances.tsv \
     --activity build/signoff/cfr_1v1/activity/activity.tcl --netlist build/cfr/eco/cfr.v

A register or SRAM belongs to the unit that its flat name gives. Every other cell, clock buffers
included, belongs to the unit whose registers and SRAMs it feeds, where at least 80% of the sinks
that it reaches belong to one unit, and to "shared clock and logic" otherwise, which is mostly the
clock trunk. The figures below are the script's output on that run.

By group
--------

=============================  =====  ====
group                          mW     %
=============================  =====  ====
registers                      33.63  47.0
SRAMs                          22.09  30.9
clock network                  14.00  19.6
combinational                  1.77   2.5
leakage (in the groups above)  0.021  0.03
=============================  =====  ====

Leakage is 0.03% of the total at the typical corner, so swapping cells for leakage gains nothing.
Combinational logic draws 2.5%. The registers and the clock network draw two thirds of the power,
and almost all of it is clock-pin power. A scan flop on the free-running clock draws 6.6 uW
(about 43 fJ a cycle) whether its data changes or not, and a clock leaf buffer 16 uW.

By unit
-------

=============================  =========  =============  =============  =====  =====
unit                           registers  clock network  combinational  SRAMs  total
=============================  =========  =============  =============  =====  =====
stage 2 delay line             1.66       0.41           0.02           9.14   11.23
stage 1 delay line             1.66       0.28           0.02           9.14   11.11
stage 1 detector               7.21       2.26           0.19           0.00   9.66
stage 1 CPGs                   2.21       0.88           0.55           2.20   5.85
shared clock and logic         0.00       5.73           0.01           0.00   5.74
budget tracker                 3.59       0.82           0.08           0.00   4.48
stage 2 CPGs                   1.68       0.67           0.31           1.59   4.25
control registers              2.37       0.46           0.01           0.00   2.85
port and transfer registers    2.00       0.32           0.01           0.00   2.32
stage 2 control and energies   1.95       0.32           0.05           0.00   2.32
stage 1 control and energies   1.92       0.22           0.05           0.00   2.19
stage 2 broadcast              1.62       0.50           0.05           0.00   2.17
stage 1 broadcast              1.62       0.36           0.05           0.00   2.03
stage 2 detector               0.73       0.25           0.19           0.00   1.16
stage 1 pulse sum              0.83       0.13           0.03           0.00   1.00
stage 2 pulse sum              0.83       0.14           0.03           0.00   0.99
stage 1 host access            0.56       0.06           0.00           0.00   0.62
stage 2 host access            0.55       0.03           0.00           0.00   0.58
stage 1 allocator              0.39       0.06           0.01           0.00   0.46
control port (clk_cfg)         0.18       0.09           0.01           0.00   0.27
unloaded (tie, spare, filler)  0.00       0.00           0.09           0.00   0.09
stage 2 allocator              0.04       0.01           0.01           0.00   0.06
core reset                     0.03       0.00           0.00           0.00   0.03
=============================  =========  =============  =============  =====  =====

Each delay line is one 256 x 32 two-port SRAM that is written and read in every cycle, at 9.1 mW.
The kernel SRAMs draw 0.2 to 0.5 mW each, because they are enabled only while their CPG plays or
the host loads them. The CPGs' registers are behind their own clock gates already. Stage one's
detector is the largest unit of logic at 9.7 mW. Stage two's detector sits behind stage two's
gate, which the workload keeps closed most of the time.

Registers that hold
-------------------

The activity gives each register's clock and output toggle rates. A register on the free-running
clock whose output changes on fewer than 1% of the clock edges takes the clock for nothing in
nearly every cycle. There are 2,967 such registers, drawing 18.6 mW. The largest groups (bits
counted over both stages)::

   ================================  ====  =====
   register group                    bits  mW
   ================================  ====  =====
   u_stage*.u_detector.table_entry   768   4.575
   u_stage*.u_delay.valid_delay      284   1.738
   u_stage*.error_l_broadcast        80    0.517
   u_stage*.threshold_delay          80    0.497
   u_stage*.error_g_broadcast        75    0.485
   u_stage*.u_pulse_sum.first_q      57    0.372
   u_stage*.u_pulse_sum.first_i      57    0.370
   u_stage*.split_delay              52    0.343
   u_stage*.host_rdata               48    0.317
   u_stage*.host_wdata_held          48    0.278
   u_budget.shadow_remainder_q       34    0.225
   u_budget.window_divisor_q         33    0.220
   u_budget.shadow_divisor_q         33    0.218
   u_stage*.energy_g                 32    0.211
   u_regs.budget_g_shadow_q          32    0.211
   u_regs.budget_l_shadow_q          32    0.211
   u_budget.budget_l_q               32    0.211
   u_stage*.energy_l                 32    0.211
   u_budget.budget_g_q               32    0.211
   u_regs.read_data_q                32    0.210
   ================================  ====  =====

In the workload's 344 us the window strobe rises twice and the host makes about 1,220 accesses
(2,442 edges of ``cfg_req``, which is high for 57% of the run), kernel and scale-table writes in
bypass among them, so the control port's handshake is busy for about half of the run.

The candidates that follow from the report are:

* stage one's scale table, 768 flops at 4.6 mW and about 1.5 mW of its clock leaves, written only
  by the host;
* the control registers' access sequencer, shadows and read data, 2.4 mW, clocked for nothing
  between accesses;
* the settings in force, the uncancelled-peak counts and the tracker's snapshots, committed
  budgets and shadow divider, about 1.7 mW, which change at a strobe or after a budget write;
* each stage's host access registers, 1.1 mW together;
* the stage's settings pipelines (threshold, shift, guard and split, 1.2 mW), the broadcast
  registers between allocations (3.2 mW, a third of them holding) and the delay line's valid
  pipeline (284 flops, 1.7 mW, all ones in the workload).

The specification's power plan takes the first four as revision 1.3's first measures
(specification, Power recovery).
