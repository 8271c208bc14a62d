# the level: the block cfr, or a derivative with its own folder under variants/
LEVEL ?= cfr
# a revision of the block (1v3): a patched copy with its own layout at the block's outline
REVISION ?=
CONFIG = $(if $(REVISION),cfr_$(REVISION),$(LEVEL))
DESIGN_JSON = $(if $(filter cfr,$(CONFIG)),design.json,variants/$(CONFIG)/design.json)
BUILD ?= build/$(CONFIG)
export CFR_REVISION = $(REVISION)
FLOW_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])' 2>/dev/null)
export CFR_LEVEL = $(LEVEL)
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv

include tools/tools.mk

.PHONY: all synth floorplan place cts route gds eco picture signoff early check-floorplan test ci clean signoff-r13 \
  check-latency check-reset check-scan check-grid-current equiv layout-checks views \
  check-release-layout check-release-layout-bad eco-map eco-tree eco-synth eco-test eco-equiv \
  signoff-frozen signoff-eco signoff-c4

all: place

# A stage runs again only when the content of its inputs changes: $(1) is the stage folder,
# $(2) the inputs and $(3) the recipe. A missing input stops the stage.
define stage
	@mkdir -p $(1)
	@inputs=$$(sha256sum $(2)) || exit 1; \
	sum=$$(echo "$$inputs" | sha256sum | cut -c1-64); \
	if [ -f $(1)/inputs.sha256 ] && [ "$$(cat $(1)/inputs.sha256)" = "$$sum" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1)/inputs.sha256 && $(3) && echo "$$sum" >$(1)/inputs.sha256; \
	fi
endef

SETTINGS = Makefile tools/tools.mk
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/cfr_func.sdc $(SETTINGS)
FLOORPLAN_INPUTS = $(BUILD)/synth/$(LEVEL).v constraints/cfr_func.sdc constraints/cfr_flow.sdc flow/config.mk flow/$(LEVEL).mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/macro_place.tcl flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS = $(BUILD)/floorplan/inputs.sha256 flow/config.mk flow/$(LEVEL).mk flow/scan_stitch.tcl flow/report_timing.tcl \
  $(if $(REVISION),flow/spare_cells.tcl) $(SETTINGS)
CTS_INPUTS = $(BUILD)/place/inputs.sha256 flow/config.mk flow/$(LEVEL).mk flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl $(SETTINGS)
ROUTE_INPUTS = $(BUILD)/cts/inputs.sha256 flow/config.mk flow/$(LEVEL).mk flow/fastroute.tcl $(SETTINGS)
GDS_INPUTS = $(BUILD)/route/inputs.sha256 flow/config.mk flow/$(LEVEL).mk $(SETTINGS)

# database, DEF and timing report of a flow step in the stage folder
define save
$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
  ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(BUILD)/$(2)/$(LEVEL).def && \
cp $(FLOW_RESULTS)/$(1).odb $(BUILD)/$(2)/$(LEVEL).odb && \
$(FLOW) run RUN_SCRIPT=flow/report_timing.tcl CFR_STAGE=$(2) \
  CFR_DB=$(FLOW_RESULTS)/$(1).odb CFR_REPORT=$(BUILD)/$(2)/timing.rpt
endef

synth:
	$(if $(RTL_FILES),,$(error no RTL files: design.json lists none, or give RTL_FILES))
	$(call stage,$(SYNTH_DIR),$(SYNTH_INPUTS), \
	  $(SYNTHESIS) || { tail -n 20 $(SYNTH_DIR)/synth.log; false; })

# the flow picks up the netlist and constraints as its synthesis results
floorplan: synth
	$(call stage,$(BUILD)/floorplan,$(FLOORPLAN_INPUTS), \
	  rm -rf $(FLOW_RESULTS) && mkdir -p $(FLOW_RESULTS) && \
	  cp $(BUILD)/synth/$(LEVEL).v $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp constraints/cfr_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(FLOW) floorplan && \
	  $(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(BUILD)/floorplan/$(LEVEL).def)

place: floorplan
	$(call stage,$(BUILD)/place,$(PLACE_INPUTS), \
	  rm -f $(FLOW_RESULTS)/3_* && \
	  $(FLOW) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc place && \
	  $(call save,3_place,place))

cts: place
	$(call stage,$(BUILD)/cts,$(CTS_INPUTS), \
	  rm -f $(FLOW_RESULTS)/4_* && \
	  $(FLOW) -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc cts && \
	  $(call save,4_cts,cts))

# the global route is saved and timed on its own ahead of detailed routing
route: cts
	$(call stage,$(BUILD)/route,$(ROUTE_INPUTS), \
	  rm -f $(FLOW_RESULTS)/5_* && \
	  $(FLOW) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc grt && \
	  mkdir -p $(BUILD)/grt && $(call save,5_1_grt,grt) && \
	  $(FLOW) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc route && \
	  $(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl \
	    ODB_FILE=$(FLOW_RESULTS)/5_2_route.odb VERILOG_FILE=$(BUILD)/route/$(LEVEL).v && \
	  $(call save,5_route,route))

gds: route
	$(call stage,$(BUILD)/gds,$(GDS_INPUTS), \
	  rm -f $(FLOW_RESULTS)/6_* && \
	  $(FLOW) -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_RESULTS)/5_route.sdc finish && \
	  cp $(FLOW_RESULTS)/6_final.odb $(BUILD)/gds/$(LEVEL).odb && \
	  cp $(FLOW_RESULTS)/6_final.def $(BUILD)/gds/$(LEVEL).def && \
	  cp $(FLOW_RESULTS)/6_final.v $(BUILD)/gds/$(LEVEL).v && \
	  cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/gds/$(LEVEL).gds)

# the rebuilt release layout against the figures of the release record
RELEASE_FIGURES ?= release/cfr_1v0_figures.txt
check-release-layout: gds
	python3 scripts/check_release_layout.py --figures $(RELEASE_FIGURES) --def $(BUILD)/gds/$(LEVEL).def \
	  --timing $(BUILD)/route/timing.rpt --route-log $(BUILD)/flow/logs/ihp-sg13g2/$(LEVEL)/base/5_2_route.log

check-release-layout-bad:
	! $(MAKE) --no-print-directory check-release-layout RELEASE_FIGURES=tests/cases/release_figures_bad.txt

# engineering change order: the change's patches go into a copy of rtl/, model/ and tests/, and the
# functional patch between the two syntheses into the routed layout of the frozen design, which it
# leaves in place apart from the cells that lose their loads
ECO ?= eco/1v1
ECO_NAME = $(notdir $(ECO))
ECO_TREE = $(BUILD)/eco-tree
ECO_SYNTH = $(BUILD)/eco-synth
ECO_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO)/design.json"))["files"])' 2>/dev/null)

# a copy of rtl/, model/ and tests/ in $(1) with the patches $(2) applied in order, where a hunk
# that does not apply exactly, offsets aside, stops the build
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	rsync -a --exclude __pycache__ --exclude .pytest_cache rtl model tests $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s <$$patch || exit 1; \
	done
endef

eco-tree:
	$(call patched_copy,$(ECO_TREE),$(ECO)/*.patch)
	test -n "$(ECO_RTL_FILES)" && ls $(ECO_RTL_FILES) >/dev/null

# a patch whose context does not match must stop the copy
.PHONY: eco-tree-bad
eco-tree-bad:
	! $(MAKE) --no-print-directory eco-tree ECO=tests/cases/eco_bad ECO_TREE=$(BUILD)/eco-tree-bad \
	  ECO_RTL_FILES="$(addprefix $(BUILD)/eco-tree-bad/,$(RTL_FILES))"

eco-synth: eco-tree
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)"

# the copy's model tests, its vectors against a fresh generation, and its testbench in sign-off
eco-test: eco-tree
	cd $(ECO_TREE) && python3 -m pytest -q -p no:cacheprovider model
	rm -rf $(BUILD)/eco-cases && cp -R $(ECO_TREE)/tests/cases $(BUILD)/eco-cases
	cd $(ECO_TREE) && python3 model/gen_cases.py >../eco-cases.log
	diff -r $(BUILD)/eco-cases $(ECO_TREE)/tests/cases
	$(MAKE) --no-print-directory eco-check-sram-enables
	signoff run signoff/cfr_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff-test-$(ECO_NAME) \
	  $(CHECK_SIGNOFF_ARGS)

# the final netlist of the change against the patched RTL
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/eco/$(LEVEL).v SYNTH_DIR=$(ECO_SYNTH) \
	  EQUIV_DIR=$(BUILD)/eco-equiv RTL_FILES="$(ECO_RTL_FILES)"

ECO_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/eco
ECO_INPUTS = $(BUILD)/gds/inputs.sha256 $(BUILD)/synth/$(LEVEL).v $(ECO_SYNTH)/$(LEVEL).v scripts/eco_patch.py \
  flow/eco.tcl $(ECO)/scope.txt flow/config.mk flow/report_timing.tcl $(SETTINGS)
CELL_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

eco: gds eco-synth
	$(call stage,$(BUILD)/eco,$(ECO_INPUTS), \
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  python3 scripts/eco_patch.py --old $(BUILD)/synth/$(LEVEL).v --new $(ECO_SYNTH)/$(LEVEL).v \
	    --lef $(CELL_LEFS) --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --scope $(ECO)/scope.txt --patch $(BUILD)/eco/patch.tcl --report $(BUILD)/eco/patch.rpt && \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco CFR_ECO_NAME=$(ECO_NAME) \
	    CFR_PATCH=$(BUILD)/eco/patch.tcl CFR_ECO_LOG=$(BUILD)/eco/changes.tsv && \
	  $(FLOW) FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  for kind in odb def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(BUILD)/eco/cfr.$$kind || exit 1; done && \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/report_timing.tcl CFR_STAGE=route \
	    CFR_DB=$(ECO_RESULTS)/6_final.odb CFR_REPORT=$(BUILD)/eco/timing.rpt)

# the final layout, which the views, the pictures and the sign-off take: the block's change order,
# or a derivative's routed layout
FINAL_STAGE = $(if $(filter cfr,$(CONFIG)),eco,gds)
FINAL = $(BUILD)/$(FINAL_STAGE)
FINAL_RESULTS = $(if $(filter cfr,$(CONFIG)),$(ECO_RESULTS),$(FLOW_RESULTS))

# map of the cells that the engineering change order added and removed
eco-map: doc/eco_$(ECO_NAME).svg
doc/eco_$(ECO_NAME).svg: eco scripts/eco_map.py
	python3 scripts/eco_map.py --start $(BUILD)/gds/$(LEVEL).def --final $(FINAL)/$(LEVEL).def --lef $(CELL_LEFS) --svg $@

# picture of the routed block for the documents
PICTURE = doc/$(if $(filter cfr,$(CONFIG)),layout,layout_$(CONFIG)).png
picture: $(PICTURE)
$(PICTURE): $(FINAL_STAGE) flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen CFR_DEF=$(FINAL)/$(LEVEL).def CFR_IMAGE=$@ \
	  openroad -exit -no_init -no_splash flow/layout_picture.tcl

# hand-off views: the stand-alone constraints of each mode and corner, resolved on the final layout,
# then each timing model in a session with its own corner alone
VIEWS = $(BUILD)/views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_VIEW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_VIEW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_SPEF = $(FINAL_RESULTS)/6_final.spef
VIEW_ENV = CFR_DB=$(FINAL)/$(LEVEL).odb CFR_SPEF=$(VIEW_SPEF) CFR_NETLIST=$(FINAL)/$(LEVEL).v CFR_VIEW_DIR=$(VIEWS)

# the DEF is read with the flow's own technology LEF, whose via rules it uses
VIEW_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# stand-alone constraints of mode $(1) at corner $(2) with the libraries in $(3)
# OpenROAD writes them, because it runs the sign-off helper itself, and the router's stand-in of the
# helper picked another reference register for clk_core
define view_sdc
CFR_DEF=$(FINAL)/$(LEVEL).def CFR_SPEF=$(VIEW_SPEF) CFR_VIEW_LEFS="$(VIEW_LEFS)" CFR_VIEW_LIBS="$($(3))" \
  CFR_SDC=constraints/cfr_$(1).sdc CFR_VIEW_MODE=$(1) CFR_VIEW_CORNER=$(2) \
  CFR_VIEW_SDC=$(VIEWS)/$(LEVEL)_$(1)_$(2).sdc CFR_VIEW_SLACKS=$(VIEWS)/$(LEVEL)_$(1)_$(2).slacks \
  openroad -exit -no_init -no_splash -threads 1 flow/views_sdc.tcl >$(VIEWS)/sdc_$(1)_$(2).log
endef

views: $(FINAL_STAGE)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(call view_sdc,func,slow,SLOW_VIEW_LIBS)
	$(call view_sdc,func,fast,FAST_VIEW_LIBS)
	$(call view_sdc,shift,slow,SLOW_VIEW_LIBS)
	$(call view_sdc,shift,fast,FAST_VIEW_LIBS)
	$(VIEW_ENV) CFR_VIEW_CORNER=slow CFR_VIEW_LIBS="$(SLOW_VIEW_LIBS)" CFR_VIEW_SDC=$(VIEWS)/$(LEVEL)_func_slow.sdc \
	  $(VIEW_TOOL) flow/views.tcl >$(VIEWS)/slow.log
	$(VIEW_ENV) CFR_VIEW_CORNER=fast CFR_VIEW_LIBS="$(FAST_VIEW_LIBS)" CFR_VIEW_SDC=$(VIEWS)/$(LEVEL)_func_fast.sdc \
	  $(VIEW_TOOL) flow/views.tcl >$(VIEWS)/fast.log
	cp $(FINAL)/$(LEVEL).gds $(VIEWS)/
	cp $(VIEW_SPEF) $(VIEWS)/$(LEVEL).spef

# the views read back as the chip reads them, against the die, the interface and the flat layout
VIEW_LEF ?= $(VIEWS)/$(LEVEL).lef
VIEW_TABLE ?= runs/views_timing$(if $(filter cfr,$(CONFIG)),,_$(CONFIG)).rst

.PHONY: check-views
check-views:
	python3 scripts/check_views.py --top $(LEVEL) --views $(VIEWS) --lef $(VIEW_LEF) --tech-lef $(TECH_LEF) \
	  --def $(FINAL)/$(LEVEL).def --slow-libs "$(SLOW_VIEW_LIBS)" --fast-libs "$(FAST_VIEW_LIBS)" \
	  --out $(CHECKS)/views $(if $(VIEW_TABLE),--table $(VIEW_TABLE)) $(VIEW_CHECK_ARGS)

# the abstract with a port dropped and an obstruction on TopMetal2 must fail the read-back
.PHONY: check-views-bad
check-views-bad:
	mkdir -p $(CHECKS)/views-bad
	sed -f tests/cases/views_lef_bad.sed $(VIEWS)/$(LEVEL).lef >$(CHECKS)/views-bad/$(LEVEL).lef
	! $(MAKE) --no-print-directory check-views VIEW_LEF=$(CHECKS)/views-bad/$(LEVEL).lef VIEW_TABLE= \
	  VIEW_CHECK_ARGS="--only lef,netlist" CHECKS=$(CHECKS)/views-bad

# clock insertion delay and skew at the port registers and the SRAM clock pins, a session a corner
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_ENV = CFR_DB=$(FINAL)/$(LEVEL).odb CFR_SDC=constraints/cfr_func.sdc CFR_SPEF=$(FINAL_RESULTS)/6_final.spef

.PHONY: clock-report
clock-report: $(FINAL_STAGE)
	mkdir -p $(CLOCK_DIR)
	$(CLOCK_ENV) CFR_CLOCK_CORNER=slow CFR_CLOCK_LIBS="$(SLOW_VIEW_LIBS)" CFR_CLOCK_REPORT=$(CLOCK_DIR)/clock_slow.rpt \
	  $(REPORT_TOOL) flow/report_clock.tcl >$(CLOCK_DIR)/clock_slow.log
	$(CLOCK_ENV) CFR_CLOCK_CORNER=fast CFR_CLOCK_LIBS="$(FAST_VIEW_LIBS)" CFR_CLOCK_REPORT=$(CLOCK_DIR)/clock_fast.rpt \
	  $(REPORT_TOOL) flow/report_clock.tcl >$(CLOCK_DIR)/clock_fast.log

# setup slack of the SRAM read paths of a final layout, with the slow parasitics of its sign-off run
# and the flow's slow libraries
SRAM_READ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: sram-reads
sram-reads:
	mkdir -p $(CHECKS)
	CFR_SRAM_LIBS="$(SRAM_READ_LIBS)" CFR_SRAM_LEFS="$(VIEW_LEFS)" CFR_DEF=$(FINAL)/$(LEVEL).def \
	  CFR_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef CFR_SDC=constraints/cfr_func.sdc \
	  CFR_REPORT=$(CHECKS)/sram_reads.rpt \
	  $(REPORT_TOOL) flow/report_sram_reads.tcl >$(CHECKS)/sram_reads.log

# equivalence of a netlist with the RTL, the synthesized one unless NETLIST names another
NETLIST ?= $(BUILD)/synth/$(LEVEL).v

equiv: synth
	$(EQUIVALENCE)

# the whole sign-off on a clean rebuild: the frozen design, the change, the derivative, the
# revision and release 1.4's metal change, each with its own configuration and two at a time,
# then the project's own checks on each
signoff: eco
	$(MAKE) --no-print-directory -j1 c4-tree c4-tree-bad r13-tree-bad
	$(C4_LEVEL) gds
	$(MAKE) --no-print-directory -j1 r13-gds
	$(MAKE) --no-print-directory -j1 r14-eco r14-tree-bad r14-readonly-bench-bad
	$(MAKE) --no-print-directory -j2 -O signoff-frozen signoff-eco signoff-c4 signoff-r13 signoff-r14
	$(MAKE) check-release-layout check-release-layout-bad eco-tree-bad
	$(MAKE) check-floorplan check-floorplan-bad clock-report
	$(MAKE) check-latency
	$(MAKE) check-latency LATENCY_TREE=$(ECO_TREE) CHECKS=$(ECO_CHECKS)
	$(MAKE) check-grid-current
	$(MAKE) check-grid-current SIGNOFF_RUN=build/signoff/cfr_$(ECO_NAME)
	$(MAKE) check-scan SCAN_NETLIST=$(BUILD)/gds/$(LEVEL).v
	$(MAKE) check-scan SCAN_NETLIST=$(BUILD)/eco/$(LEVEL).v CHECKS=$(ECO_CHECKS)
	$(MAKE) check-reset RESET_NETLIST=$(BUILD)/gds/$(LEVEL).v
	$(MAKE) check-reset RESET_NETLIST=$(BUILD)/eco/$(LEVEL).v CHECKS=$(ECO_CHECKS)
	$(MAKE) check-sram-enables check-sram-enables-bad
	$(MAKE) check-sram-enables SRAM_NETLIST=$(BUILD)/gds/$(LEVEL).v
	$(MAKE) eco-check-sram-enables
	$(MAKE) eco-check-sram-enables SRAM_NETLIST=$(BUILD)/eco/$(LEVEL).v
	$(MAKE) equiv NETLIST=$(BUILD)/gds/$(LEVEL).v
	$(MAKE) eco-equiv
	$(C4_LEVEL) check-floorplan clock-report
	$(C4_LEVEL) check-latency LATENCY_TREE=build/cfr_c4/tree
	$(C4_LEVEL) check-grid-current SIGNOFF_RUN=build/signoff/cfr_c4
	$(MAKE) -j1 c4-check-scan c4-check-reset C4_NETLIST=build/cfr_c4/gds/cfr_c4.v
	$(C4_LEVEL) equiv NETLIST=build/cfr_c4/gds/cfr_c4.v
	$(MAKE) -j1 c4-check-sram-enables
	$(MAKE) -j1 c4-check-sram-enables SRAM_NETLIST=build/cfr_c4/gds/cfr_c4.v
	$(MAKE) -j1 r13-check-sram-enables r14-check-sram-enables
	$(MAKE) -j1 r13-checks
	$(R13_LEVEL) check-grid-current SIGNOFF_RUN=build/signoff/cfr_1v3
	$(MAKE) -j1 r14-checks
	$(MAKE) -j1 check-grid-current SIGNOFF_RUN=build/signoff/cfr_1v4
	$(MAKE) sram-reads FINAL=$(BUILD)/gds
	$(MAKE) sram-reads SIGNOFF_RUN=build/signoff/cfr_$(ECO_NAME) CHECKS=$(ECO_CHECKS)
	$(C4_LEVEL) sram-reads SIGNOFF_RUN=build/signoff/cfr_c4
	$(R13_LEVEL) sram-reads SIGNOFF_RUN=build/signoff/cfr_1v3
	$(R14_LEVEL) sram-reads SIGNOFF_RUN=build/signoff/cfr_1v4 CHECKS=$(R14_CHECKS)

# seven cores each, so that the two runs share the machine
SIGNOFF_ARGS ?= -j 7

# partial runs, such as CI's, take four cores, so that several share the machine, and the layout
# checks three, because four of them at once with four sessions each came within 4 GB of the
# machine's memory
CHECK_SIGNOFF_ARGS ?= -j 4
LAYOUT_SIGNOFF_ARGS ?= -j 3

signoff-frozen:
	signoff run signoff/cfr.toml --out build/signoff/cfr $(SIGNOFF_ARGS)

signoff-eco:
	signoff run signoff/cfr_$(ECO_NAME).toml --out build/signoff/cfr_$(ECO_NAME) $(SIGNOFF_ARGS)

signoff-c4:
	signoff run signoff/cfr_c4.toml --out build/signoff/cfr_c4 $(SIGNOFF_ARGS)

signoff-r13:
	signoff run signoff/cfr_1v3.toml --out build/signoff/cfr_1v3 $(SIGNOFF_ARGS)

# layout checks of the sign-off command on the final layout, as CI runs them: the block's change
# with its frozen layout, or a derivative
LAYOUT_CHECKS = slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna,placement,macros,grid
layout-checks: $(FINAL_STAGE)
ifeq ($(CONFIG),cfr)
	signoff run signoff/cfr_$(ECO_NAME).toml --only $(LAYOUT_CHECKS),frozen --out build/signoff-layout \
	  $(LAYOUT_SIGNOFF_ARGS)
else
	signoff run signoff/$(CONFIG).toml --only $(LAYOUT_CHECKS) --out build/signoff-layout-$(CONFIG) $(LAYOUT_SIGNOFF_ARGS)
endif

check-floorplan: place
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(BUILD)/floorplan/$(LEVEL).def --placed $(BUILD)/place/$(LEVEL).def

# each bad input stands for both DEFs and must end in a miss, not a pass or an unreadable input
.PHONY: check-floorplan-bad
check-floorplan-bad:
	for def in tests/cases/check_floorplan_bad*.def; do \
	  python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $$def --placed $$def; \
	  test $$? -eq 1 || exit 1; \
	done

early: place
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place/$(LEVEL).def --out $(BUILD)/early $(CHECK_SIGNOFF_ARGS)

# model, vectors and testbench
.PHONY: test-vectors test-function
test: test-vectors
	$(MAKE) --no-print-directory test-function
	$(MAKE) --no-print-directory check-sram-enables

# the vectors are generated afresh in a copy, so that the checkout is never written while other
# runs read it
test-vectors:
	python3 -m pytest -q -p no:cacheprovider model
	rm -rf $(BUILD)/vectors && mkdir -p $(BUILD)/vectors/tests
	rsync -a --exclude __pycache__ model $(BUILD)/vectors/
	cp -R tests/cases $(BUILD)/vectors/tests/cases
	cd $(BUILD)/vectors && python3 model/gen_cases.py >cases.log
	diff -r tests/cases $(BUILD)/vectors/tests/cases

test-function:
	signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants --out build/signoff-test $(CHECK_SIGNOFF_ARGS)

# own checks beside the sign-off command
CHECKS = $(BUILD)/checks
ECO_CHECKS = $(BUILD)/checks-eco
SCAN_NETLIST ?= $(FINAL)/$(LEVEL).v
SIGNOFF_RUN ?= build/signoff/cfr
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

LATENCY_TREE ?= .
# netlist benches of the scan and reset checks, the frozen design's or a patched copy's
BENCH_DIR ?= tests/tb

check-latency:
	python3 scripts/check_latency.py --simulator "$(SIMULATOR)" --tree $(LATENCY_TREE) --out $(CHECKS)/latency

RESET_NETLIST ?= $(BUILD)/synth/$(LEVEL).v

check-reset: synth
	python3 scripts/check_reset.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(RESET_NETLIST) --bench-dir $(BENCH_DIR) \
	  --out $(CHECKS)/reset

check-scan:
	python3 scripts/check_scan.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(SCAN_NETLIST) --bench-dir $(BENCH_DIR) \
	  --out $(CHECKS)/scan

check-grid-current:
	python3 scripts/check_grid_current.py --run $(SIGNOFF_RUN) --lef $(TECH_LEF)

# every run of each bench of a sign-off configuration that holds the design, with the SRAM enable
# checker bound in, on the configuration's RTL, or on SRAM_NETLIST where that is given
SRAM_CHECK_CONFIG ?= signoff/$(CONFIG).toml
SRAM_CHECKER = tests/checkers/cfr_sram_enable_check.sv
SRAM_NETLIST ?=

.PHONY: check-sram-enables eco-check-sram-enables
check-sram-enables:
	python3 scripts/check_sram_enables.py --config $(SRAM_CHECK_CONFIG) --checker $(SRAM_CHECKER) \
	  $(if $(SRAM_NETLIST),--simulator "$(NETLIST_SIMULATOR)" --netlist $(SRAM_NETLIST) \
	  --out $(CHECKS)/sram-enables-netlist,--simulator "$(SIMULATOR)" --out $(CHECKS)/sram-enables)

# the kernel enable without the sequencer's term, planted in a copy, must fail the check at the
# kernel SRAMs' A_MEN
.PHONY: check-sram-enables-bad
check-sram-enables-bad:
	$(call patched_copy,$(CHECKS)/sram-enables-bad/tree,tests/cases/faults/kernel_enable_without_sequencer.patch)
	! python3 scripts/check_sram_enables.py --config signoff/cfr.toml --checker $(SRAM_CHECKER) \
	  --simulator "$(SIMULATOR)" --tree $(CHECKS)/sram-enables-bad/tree --out $(CHECKS)/sram-enables-bad/runs \
	  >$(CHECKS)/sram-enables-bad/check.log
	grep -q 'u_kernel.u_sram.u_sram_check_a: A_MEN is 1 at the first edge after the core reset fell' \
	  $(CHECKS)/sram-enables-bad/check.log
	grep -q '^SRAM ENABLES FAIL$$' $(CHECKS)/sram-enables-bad/check.log

eco-check-sram-enables:
	$(MAKE) --no-print-directory check-sram-enables SRAM_CHECK_CONFIG=signoff/cfr_$(ECO_NAME).toml CHECKS=$(ECO_CHECKS)

# what CI runs on every landing: for each level a test stream, a layout stream and its early
# sign-off run beside it once the layout is placed, and release 1.4's change on the revision's
# layout as soon as that is routed. Each patched copy and each placement is made once, ahead of the
# streams that read it, and -o keeps any stream from making it again. The test streams run at a
# lower priority, since the layout streams are the longest chains.
CI_STREAMS = ci-block-tests ci-change-tests ci-block-layout ci-block-early ci-c4-tests ci-c4-layout \
  ci-c4-early ci-r13-tests ci-r13-layout ci-r13-early ci-r14-tests ci-r14-layout
CI_TESTS = nice -n 10

.PHONY: ci-block-tests ci-change-tests ci-block-placed ci-block-layout ci-block-early ci-c4-tests \
  ci-c4-placed ci-c4-layout ci-c4-early

ci:
	$(MAKE) --no-print-directory -j12 -Oline $(CI_STREAMS)

# a step of CI, with its start, its duration and the processor time of its commands in the log
ci_step = @start=$$(date +%s); echo "ci: $(1) started at $$(date +%T)"; $(2); status=$$?; \
  echo "ci: $(1) ended at $$(date +%T) after $$(( $$(date +%s) - start )) s with exit $$status," \
  "$$(awk '{ print ($$16 + $$17) / 100 }' /proc/$$$$/stat) s of processor time"; exit $$status

ci-block-tests:
	$(call ci_step,block vectors,$(CI_TESTS) $(MAKE) -j1 test-vectors)
	$(call ci_step,block function,$(CI_TESTS) $(MAKE) -j1 test-function)
	$(call ci_step,block latency,$(CI_TESTS) $(MAKE) -j1 check-latency check-floorplan-bad)
	$(call ci_step,block sram enables,$(CI_TESTS) $(MAKE) -j1 check-sram-enables check-sram-enables-bad)

ci-change-tests: eco-tree
	$(call ci_step,change tests,$(CI_TESTS) $(MAKE) -j1 -o eco-tree eco-tree-bad eco-test)

ci-block-placed:
	$(call ci_step,block layout,$(MAKE) -j1 check-reset check-floorplan)

ci-block-early: ci-block-placed
	$(call ci_step,block early,$(MAKE) -j1 -o place early)

ci-block-layout: ci-block-placed eco-tree
	$(call ci_step,change layout checks,$(MAKE) -j1 -o eco-tree layout-checks)
	$(call ci_step,release layout,$(MAKE) -j1 check-release-layout check-release-layout-bad)
	$(call ci_step,change equivalence,$(MAKE) -j1 -o eco-tree eco-equiv)
	$(call ci_step,change scan,$(MAKE) -j1 check-scan)
	$(call ci_step,block and change sram enables on the netlists,$(MAKE) -j1 check-sram-enables \
	  SRAM_NETLIST=$(BUILD)/gds/$(LEVEL).v && $(MAKE) -j1 eco-check-sram-enables SRAM_NETLIST=$(BUILD)/eco/$(LEVEL).v)

C4_LEVEL = $(MAKE) -j1 LEVEL=cfr_c4 BUILD=build/cfr_c4

ci-c4-tests: c4-tree
	$(call ci_step,c4 tests,$(CI_TESTS) $(MAKE) -j1 -o c4-tree c4-test c4-tree-bad)
	$(call ci_step,c4 latency,$(CI_TESTS) $(C4_LEVEL) check-latency LATENCY_TREE=build/cfr_c4/tree)

ci-c4-placed: c4-tree
	$(call ci_step,c4 layout,$(C4_LEVEL) check-floorplan)

ci-c4-early: ci-c4-placed
	$(call ci_step,c4 early,$(C4_LEVEL) -o place early)

ci-c4-layout: ci-c4-placed
	$(call ci_step,c4 layout checks,$(C4_LEVEL) layout-checks)
	$(call ci_step,c4 equivalence,$(C4_LEVEL) equiv NETLIST=build/cfr_c4/gds/cfr_c4.v)
	$(call ci_step,c4 reset and scan,$(MAKE) -j1 c4-check-reset c4-check-scan C4_NETLIST=build/cfr_c4/gds/cfr_c4.v)
	$(call ci_step,c4 sram enables on the netlist,$(MAKE) -j1 c4-check-sram-enables SRAM_NETLIST=build/cfr_c4/gds/cfr_c4.v)

clean:
	rm -rf $(BUILD)
include variants/cfr_c4/rules.mk
include variants/cfr_1v3/rules.mk
include eco/1v4/rules.mk
