# synthesis
SYNTHESIS = gatesyn tools/synth.tcl $(SYNTH_DIR)/$(LEVEL).v $(SYNTH_DIR) $(RTL_FILES) >$(SYNTH_DIR)/synth.log 2>&1

# layout: the OpenROAD flow scripts run on the place-and-route tool
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(BUILD)/flow CFR_BUILD=$(BUILD) OPENROAD_EXE=$(shell command -v laypnr) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# simulation in four states, from one fixed seed
SIMULATOR = poppy sim --seed 1 --threads 4 --timescale 1ns/1ps

# gate-level netlists run on the kit's cell models without their timing
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify

# equivalence of NETLIST with the RTL, guided by the synthesis stages
EQUIVALENCE = tools/equiv.sh $(LEVEL) $(EQUIV_DIR) $(NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

# hand-off timing model and abstract of one corner, from the final database
VIEW_TOOL = laypnr -exit -no_init -threads 8 -no_splash

# clock tree figures of one corner, from the final database
REPORT_TOOL = laypnr -exit -no_init -threads 2 -no_splash
