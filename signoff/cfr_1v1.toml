include = "signoff/cfr.limits.toml"
design = "eco/1v1/design.json"

[files]
synth = "build/cfr/eco-synth/cfr.v"
def = "build/cfr/eco/cfr.def"
gds = "build/cfr/eco/cfr.gds"

# the change is an engineering change order on the routed layout of the frozen design, which
# make gds rebuilds from rtl/
[frozen]
start = "build/cfr/gds/cfr.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# except list: written by scripts/frozen_except.py from the change list of make eco
except = [
  # released cells that drive nothing once the patch is in
  "_108592_", "_108595_", "_108598_", "_108601_",
  "_108602_", "_128443_", "_128445_", "_128448_",
  "_131039_", "_131040_", "_131041_", "_131042_",
  "_131043_", "_131044_", "_131045_", "_131046_",
  "_131767_", "_136702_", "_140358_", "_140386_",
  "_140847_", "_140848_", "_141001_", "_141002_",
  "_141003_", "_141004_", "_141005_", "_141006_",
  "_141007_", "_141008_", "_141009_", "_141010_",
  "_141011_", "_141012_", "_141013_", "_141014_",
  "_141015_", "_141016_", "_141017_", "_141018_",
  "_141019_", "_141020_", "_141021_", "_141022_",
  "_141023_", "_141024_", "_141025_", "_141026_",
  "_141027_", "_141028_", "_147942_", "_148002_",
  "_148003_", "_148004_", "_148005_", "_148025_",
  "_148030_", "_148038_", "_148039_", "_148041_",
  "_148042_", "_148043_", "_148044_", "_148045_",
  "_148046_", "_148047_", "_148048_", "_148049_",
  "_148050_", "_148051_", "_148052_", "_148053_",
  "_148054_", "_148055_", "_148056_", "_148057_",
  "_148058_", "_148059_", "_148060_", "_148061_",
  "_148062_", "_148063_", "_148064_", "_148065_",
  "_148066_", "_148067_", "_148068_", "_148069_",
  "_148070_", "_148071_", "_148072_", "_148073_",
  "_148075_", "_148076_", "_148077_", "_148078_",
  "_148079_", "_148080_", "_148081_", "_148082_",
  "_148083_", "_148084_", "_148085_", "_148086_",
  "_148087_", "_148088_", "_148089_", "_148090_",
  "_148091_", "_148092_", "_148093_", "_148094_",
  "_148095_", "_148096_", "_148097_", "_148098_",
  "_148099_", "_148100_", "_148101_", "_148102_",
  "_148103_", "_148104_", "_148105_", "_148107_",
  "_148108_", "_148109_", "_148110_", "_149699_",
  "_153285_", "_153286_", "_153685_", "_153686_",
  "_153687_", "_153688_", "_157665_", "_157717_",
  "_157718_", "_157719_", "_157720_", "_157721_",
  "_157722_", "_157724_", "_157725_", "_157726_",
  "_157727_", "_157728_", "_157729_", "_157730_",
  "_157731_", "_157732_", "_157733_", "_157734_",
  "_157735_", "_157736_", "_157737_", "_157738_",
  "_157739_", "_157740_", "_157741_", "_157742_",
  "_157743_", "_157744_", "_157745_", "_157746_",
  "_157747_", "_157748_", "_157749_", "_157750_",
  "_157751_", "_157752_", "_157753_", "_157754_",
  "_157755_", "_157756_", "_157760_", "_157761_",
  "_157762_", "_157763_", "_157764_", "_157765_",
  "_157766_", "_157767_", "_157768_", "_157769_",
  "_157770_", "_157771_", "_157772_", "_157773_",
  "_157774_", "_157775_", "_157776_", "_157777_",
  "_157778_", "_157779_", "_157780_", "_157781_",
  "_157782_", "_157783_", "_157784_", "_157785_",
  "_157786_", "_157787_", "_157788_", "_157789_",
  "_157790_", "_157791_", "_157792_", "_157793_",
  "_157794_", "_157795_", "_157796_", "_157797_",
  "_157798_", "_157799_", "_157800_", "_157801_",
  "_157802_", "_157803_", "_157804_", "_157805_",
  "_157806_", "_157807_", "_157808_", "_157809_",
  "_157810_", "_157811_", "_157812_", "_157813_",
  "_157814_", "_157815_", "_157816_", "_157817_",
  "_157818_", "_157819_", "_157820_", "_157821_",
  "_157822_", "_157823_", "_157824_", "_157825_",
  "_157826_", "_157827_", "_157828_", "_157829_",
  "_157830_", "_157831_", "_157832_", "_157833_",
  "_157834_", "_157835_", "_157836_", "_157837_",
  "_157838_", "_157839_", "_157840_", "_157841_",
  "_157842_", "_157843_", "_157844_", "_157845_",
  "_157846_", "_157847_", "_157848_", "_157849_",
  "_157850_", "_157851_", "_157852_", "_157853_",
  "_157854_", "_157855_", "_157856_", "_157857_",
  "_157858_", "_157859_", "_157860_", "_157861_",
  "_157862_", "_157863_", "_157864_", "_157865_",
  "_158174_", "_159781_", "_160842_", "_160843_",
  "_160844_", "_160845_", "_160846_", "_160862_",
  "_160863_", "_160864_", "_161016_", "_162938_",
  "_162939_", "_162940_", "_162941_", "_162942_",
  "_162943_", "fanout13820", "fanout13955", "fanout14065",
  "fanout14526", "fanout14527", "fanout14529", "fanout17455",
  "fanout17540", "fanout17686", "fanout17793", "rebuffer11769",
  "rebuffer11904", "rebuffer11905", "rebuffer11938", "rebuffer12025",
  "rebuffer12830", "rebuffer12858", "rebuffer5535", "rebuffer5636",
  "rebuffer5638", "rebuffer6185", "rebuffer6186", "rebuffer6187",
  "rebuffer6188", "rebuffer6189", "rebuffer6190", "rebuffer6191",
  "rebuffer6192", "rebuffer6193", "rebuffer6220", "rebuffer6230",
  "rebuffer6231", "rebuffer6232", "rebuffer6234",
  # the new flops, which join the clock tree as sinks
  "u_regs.stage1_missed_count_q[0]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[10]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[11]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[12]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[13]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[14]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[15]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[1]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[2]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[3]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[4]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[5]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[6]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[7]$_DFFE_PP0P_",
  "u_regs.stage1_missed_count_q[8]$_DFFE_PP0P_", "u_regs.stage1_missed_count_q[9]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[0]$_DFFE_PP0P_", "u_regs.stage1_missed_q[10]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[11]$_DFFE_PP0P_", "u_regs.stage1_missed_q[12]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[13]$_DFFE_PP0P_", "u_regs.stage1_missed_q[14]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[15]$_DFFE_PP0P_", "u_regs.stage1_missed_q[1]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[2]$_DFFE_PP0P_", "u_regs.stage1_missed_q[3]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[4]$_DFFE_PP0P_", "u_regs.stage1_missed_q[5]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[6]$_DFFE_PP0P_", "u_regs.stage1_missed_q[7]$_DFFE_PP0P_",
  "u_regs.stage1_missed_q[8]$_DFFE_PP0P_", "u_regs.stage1_missed_q[9]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[0]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[10]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[11]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[12]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[13]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[14]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[15]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[1]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[2]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[3]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[4]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[5]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[6]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[7]$_DFFE_PP0P_",
  "u_regs.stage2_missed_count_q[8]$_DFFE_PP0P_", "u_regs.stage2_missed_count_q[9]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[0]$_DFFE_PP0P_", "u_regs.stage2_missed_q[10]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[11]$_DFFE_PP0P_", "u_regs.stage2_missed_q[12]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[13]$_DFFE_PP0P_", "u_regs.stage2_missed_q[14]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[15]$_DFFE_PP0P_", "u_regs.stage2_missed_q[1]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[2]$_DFFE_PP0P_", "u_regs.stage2_missed_q[3]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[4]$_DFFE_PP0P_", "u_regs.stage2_missed_q[5]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[6]$_DFFE_PP0P_", "u_regs.stage2_missed_q[7]$_DFFE_PP0P_",
  "u_regs.stage2_missed_q[8]$_DFFE_PP0P_", "u_regs.stage2_missed_q[9]$_DFFE_PP0P_",
  "u_stage1.u_allocator.missed$_DFF_PP0_", "u_stage2.u_allocator.missed$_DFF_PP0_",
  # the clock buffers that the new flops hang on, each a copy of a released leaf buffer
  "eco_1v1_clock_buffer_0", "eco_1v1_clock_buffer_1", "eco_1v1_clock_buffer_18", "eco_1v1_clock_buffer_2",
  "eco_1v1_clock_buffer_3", "eco_1v1_clock_buffer_4", "eco_1v1_clock_buffer_5", "eco_1v1_clock_buffer_6",
  "eco_1v1_clock_buffer_7", "eco_1v1_clock_buffer_8",
]
# end of the except list
reason = "release 1.1 adds the uncancelled-peak counts to the routed release 1.0 layout without moving a released cell"

# targets of the change, derived in its record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1545

[[goal]]
figure = "cells_removed"
max = 580

[[goal]]
figure = "nets_rerouted"
max = 3090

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
files = ["build/cfr/eco-tree/tests/tb/cfr_tb_cases.sv", "build/cfr/eco-tree/tests/tb/cfr_allocator_tb.sv"]

[[extra_bench]]
top = "cfr_budget_tb"
files = ["build/cfr/eco-tree/tests/tb/cfr_tb_cases.sv", "build/cfr/eco-tree/tests/tb/cfr_budget_tb.sv"]

# the core reset one edge early, at the edge where the sram enable registers fall, must trip the
# sequencer's assertion that the core reset falls only after its sram-idle register; it is planted
# in rtl/, so the patched copy is made again
[[fault]]
patch = "tests/cases/faults/reset_before_sram_idle.patch"
build = "make eco-tree"
fails = "bench"

# a kernel sram enable without the sequencer's term, and the delay line's enables two registers
# late, must fail the sram enable check: an enable pin high at the first edge after a core reset
# the check runs the main bench on the vectors of the copy under build/, where only the missed
# test's stimulus and expected output exceed 1 MB; a copy of a project over 3 GB holds built
# files of that size only where a fault needs them
[[fault]]
patch = "tests/cases/faults/kernel_enable_without_sequencer.patch"
build = "make eco-tree"
command = "make eco-check-sram-enables"
needs = ["build/cfr/eco-tree/tests/cases/missed/stim.hex", "build/cfr/eco-tree/tests/cases/missed/expect.hex"]
says = "u_kernel.u_sram.u_sram_check_a: A_MEN is 1 at the first edge after the core reset fell"

[[fault]]
patch = "tests/cases/faults/delay_enable_two_registers.patch"
build = "make eco-tree"
command = "make eco-check-sram-enables"
needs = ["build/cfr/eco-tree/tests/cases/missed/stim.hex", "build/cfr/eco-tree/tests/cases/missed/expect.hex"]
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
