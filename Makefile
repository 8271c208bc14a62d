BUILD ?= build/cfr
FLOW_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/cfr/base
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)

include tools/tools.mk

.PHONY: all synth floorplan place cts route gds signoff early check-floorplan test ci clean \
  check-latency check-reset check-scan check-grid-current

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
FLOORPLAN_INPUTS = $(BUILD)/synth/cfr.v constraints/cfr_func.sdc flow/config.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/macro_place.tcl flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS = $(BUILD)/floorplan/inputs.sha256 flow/config.mk flow/report_timing.tcl $(SETTINGS)

synth:
	$(if $(RTL_FILES),,$(error no RTL files: design.json lists none, or give RTL_FILES))
	$(call stage,$(BUILD)/synth,$(SYNTH_INPUTS), \
	  $(SYNTHESIS) || { tail -n 20 $(BUILD)/synth/synth.log; false; })

# the flow picks up the netlist and constraints as its synthesis results
floorplan: synth
	$(call stage,$(BUILD)/floorplan,$(FLOORPLAN_INPUTS), \
	  rm -rf $(FLOW_RESULTS) && mkdir -p $(FLOW_RESULTS) && \
	  cp $(BUILD)/synth/cfr.v $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp constraints/cfr_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(FLOW) floorplan && \
	  $(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(BUILD)/floorplan/cfr.def)

place: floorplan
	$(call stage,$(BUILD)/place,$(PLACE_INPUTS), \
	  rm -f $(FLOW_RESULTS)/3_* && \
	  $(FLOW) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc place && \
	  $(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(BUILD)/place/cfr.def && \
	  $(FLOW) run RUN_SCRIPT=flow/report_timing.tcl \
	    CFR_DB=$(FLOW_RESULTS)/3_place.odb CFR_REPORT=$(BUILD)/place/timing.rpt)

cts route gds signoff:
	@echo "make $@: this stage is not part of the flow yet" >&2; exit 1

check-floorplan: place
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(BUILD)/floorplan/cfr.def --placed $(BUILD)/place/cfr.def

early: place
	signoff run signoff/cfr.toml --early $(BUILD)/place/cfr.def --out $(BUILD)/early

# model, vectors and testbench
test:
	python3 -m pytest -q model
	python3 model/gen_cases.py >$(BUILD)-cases.log
	git diff --exit-code --stat -- tests/cases
	signoff run signoff/cfr.toml --only lock,design,bench,mutants --out build/signoff-test

# own checks beside the sign-off command
CHECKS = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/route/cfr.v
SIGNOFF_RUN ?= build/signoff/cfr
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

check-latency:
	python3 scripts/check_latency.py --simulator "$(SIMULATOR)" --out $(CHECKS)/latency

check-reset: synth
	python3 scripts/check_reset.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(BUILD)/synth/cfr.v --out $(CHECKS)/reset

check-scan:
	python3 scripts/check_scan.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan

check-grid-current:
	python3 scripts/check_grid_current.py --run $(SIGNOFF_RUN) --lef $(TECH_LEF)

# what CI runs on every landing
ci: test check-latency check-reset check-floorplan early

clean:
	rm -rf $(BUILD)
