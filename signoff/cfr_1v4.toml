include = "signoff/cfr.limits.toml"
design = "eco/1v4/design.json"

[files]
synth = "build/cfr_1v4/synth/cfr.v"
def = "build/cfr_1v4/eco/cfr.def"
gds = "build/cfr_1v4/eco/cfr.gds"

# the change is made in the signal metal of revision 1.3's routed layout, which make rebuilds
# from the revision's patched copy
[frozen]
start = "build/cfr_1v3/gds/cfr.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# every layer but the signal metal and its vias (Metal1 to Metal5, Via1 to Via4) stays as it is
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change: the spare cells of revision 1.3 take the new logic, and only the signal wiring changes"

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[extra_bench]]
top = "cfr_allocator_tb"
files = ["build/cfr_1v4/tree/tests/tb/cfr_tb_cases.sv", "build/cfr_1v4/tree/tests/tb/cfr_allocator_tb.sv"]

[[extra_bench]]
top = "cfr_budget_tb"
files = ["build/cfr_1v4/tree/tests/tb/cfr_tb_cases.sv", "build/cfr_1v4/tree/tests/tb/cfr_budget_tb.sv"]

# revision 1.3's bench of the gated groups, as the copy has it: make r14-tree copies it to
# tests/gates and eco/1v4/tests.patch brings it to the change
[[extra_bench]]
top = "cfr_gates_tb"
files = ["build/cfr_1v4/tree/tests/tb/cfr_tb_host.sv", "build/cfr_1v4/tree/tests/gates/cfr_gates_tb.sv"]

# the change's own bench: writes to the read-only registers, the refusals and the ID
[[extra_bench]]
top = "cfr_readonly_tb"
files = ["build/cfr_1v4/tree/tests/tb/cfr_tb_host.sv", "eco/1v4/tests/cfr_readonly_tb.sv"]

# the access gate closed while the sequencer waits for the request to fall must hang the control port;
# it is planted in revision 1.3's patch, which the change's copy applies
[[fault]]
patch = "tests/cases/faults/gate_access_idle.patch"
build = "make r14-tree"
command = "make r14-gates-bench"
says = "BENCH FAIL"

# the core reset one edge early, at the edge where the sram enable registers fall, must trip the
# sequencer's assertion that the core reset falls only after its sram-idle register; it is planted
# in rtl/, so the change's copy is made again
[[fault]]
patch = "tests/cases/faults/reset_before_sram_idle.patch"
build = "make r14-tree"
fails = "bench"

# a kernel sram enable without the sequencer's term, and the delay line's enables two registers
# late, must fail the sram enable check: an enable pin high at the first edge after a core reset
# the check runs the main bench on the vectors of the copy under build/, where only the missed
# test's stimulus and expected output exceed 1 MB; a copy of a project over 3 GB holds built
# files of that size only where a fault needs them
[[fault]]
patch = "tests/cases/faults/kernel_enable_without_sequencer.patch"
build = "make r14-tree"
command = "make r14-check-sram-enables"
needs = ["build/cfr_1v4/tree/tests/cases/missed/stim.hex", "build/cfr_1v4/tree/tests/cases/missed/expect.hex"]
says = "u_kernel.u_sram.u_sram_check_a: A_MEN is 1 at the first edge after the core reset fell"

[[fault]]
patch = "tests/cases/faults/delay_enable_two_registers.patch"
build = "make r14-tree"
command = "make r14-check-sram-enables"
needs = ["build/cfr_1v4/tree/tests/cases/missed/stim.hex", "build/cfr_1v4/tree/tests/cases/missed/expect.hex"]
says = "u_delay.u_ram.u_sram.u_sram_check_b: B_MEN is 1 at the first edge after the core reset fell"

# reset pins from the chip's reset distribution
[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

# scan ports carry no functional data, so they take a budget that leaves the chip's test wiring room
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the synthesized netlist and the RTL hold the scan outputs low"

# control-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_q"]
reason = "request level of the four-phase handshake, two flip-flops into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q", "u_regs.core_ready_q"]
reason = "acknowledge and core-ready levels, two flip-flops each into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we_q", "u_cfg_port.held_addr_q", "u_cfg_port.held_wdata_q"]
reason = "request fields held stable from before the request level rises until the acknowledge has fallen; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q", "u_regs.read_error_q"]
reason = "read data held stable from before the acknowledge level rises until the next request; the front end takes it on the synchronized acknowledge"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin is sampled as data by two flip-flops, so assertion is synchronous as well"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the registers directly, held inactive by the tester during shift"


# revision 1.3's power goal, which the change keeps (specification, Power recovery)
[[goal]]
figure = "power_mw"
max = 64.3
