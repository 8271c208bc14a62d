CFR_LEVEL ?= cfr
export DESIGN_NAME = $(CFR_LEVEL)
export PLATFORM = ihp-sg13g2
export CFR_BUILD ?= build/$(DESIGN_NAME)
export NUM_CORES = 8

# kit views of the two SRAMs
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export KERNEL_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export DELAY_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMS = $(KERNEL_SRAM) $(DELAY_SRAM)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

# synthesis
export SYNTH_NETLIST_FILES = $(CFR_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = constraints/cfr_flow.sdc
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CFR_START_UTILIZATION = 63
export CFR_ASPECT_RATIO = 2
export CFR_CORE_MARGIN = 20
export CFR_MAX_DIE_MM2 = 7
export CFR_CHANNEL = 40
# outline of the level, frozen once derived from 63% starting utilization (see the specification)
include flow/$(DESIGN_NAME).mk
# 88 north pins at two tracks each, with room for the halos on both sides
export CFR_PIN_GAP = 120
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
# halos and channel blockages come from macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = flow/pdn.tcl
# TopMetal1 strap pair pitch, from the grid derivation in the specification
export CFR_STRAP_PITCH = 100.8

# routing layers, with Metal1 left to the rails and pin access
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement, a little denser than the 55% that the cells fill of the rows, so logic can gather at its macros
export PLACE_DENSITY = 0.62

# scan chains, stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# a revision's base layers carry spare gates for metal-only fixes, a group at each point of an 8 x 4
# grid (specification, Spare cells); the released layouts have none
ifneq ($(CFR_REVISION),)
export POST_GLOBAL_PLACE_TCL = flow/spare_cells.tcl
export CFR_SPARE_GRID = 8 4
export CFR_SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 \
  sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
endif
export CFR_SCAN_CHAINS = $(CFR_BUILD)/place/scan_chains.tsv

# clock tree, at most 8 sinks a buffer as the Liberty fanout limit asks
# no buffer distance is set, because the tree builder spaces its own repeaters and a distance of
# 160 um took the tree from 12 to 36 levels and its latency from 1.8 to 2.4 ns
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = flow/clock_tree_prepare.tcl
export POST_CTS_TCL = flow/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CFR_SDC = constraints/cfr_flow.sdc
# the SRAM clocks join the ungated tree at least this many cell levels above their capture flops
export CFR_SRAM_CLOCK_LEAD = 2

# timing repair
# hold into the SRAMs needs this margin at the fast corner
export HOLD_SLACK_MARGIN = 0.13

# finishing, without decap cells, which break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# engineering change orders, repaired on the patch alone: the setup margin covers the global
# router's estimate against extraction, which read up to 0.2 ns optimistic on the patch paths
export CFR_ECO_SETUP_MARGIN = 0.45
export CFR_ECO_HOLD_MARGIN = 0.05
