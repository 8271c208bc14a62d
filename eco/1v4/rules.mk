# release 1.4: revision 1.3 with the read-only write and ID change, made in the metal layers of
# the revision's routed layout with its spare cells
R14 = eco/1v4
R14_BUILD = build/cfr_1v4
R14_TREE = $(R14_BUILD)/tree
R14_CHECKS = $(R14_BUILD)/checks
R14_SYNTH = $(R14_BUILD)/synth
R14_NETLIST ?= $(R14_BUILD)/eco/cfr.v
R14_SIGNOFF_ARGS ?= -j 4

.PHONY: r14-tree r14-tree-bad r14-synth

# revision 1.3's own bench goes into the copy as tests/gates, before the patches, so that
# eco/1v4/tests.patch can bring it to the change
r14-tree:
	$(call patched_copy,$(R14_TREE),)
	mkdir -p $(R14_TREE)/tests/gates
	rsync -a $(R13)/tests/ $(R14_TREE)/tests/gates/
	for patch in eco/1v1/*.patch $(R13)/*.patch $(R14)/*.patch; do \
	  patch -d $(R14_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s <$$patch || exit 1; \
	done

# a patch whose context does not match must stop the copy
r14-tree-bad:
	! $(MAKE) --no-print-directory r14-tree R14=tests/cases/eco_bad R14_TREE=$(R14_BUILD)/tree-bad

R14_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(R14)/design.json"))["files"])' 2>/dev/null)

r14-synth: r14-tree
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R14_SYNTH) RTL_FILES="$(R14_RTL_FILES)"

include eco/1v4/tests.mk
include eco/1v4/gds.mk

# the layer comparison reads the change's GDS as it stands, so make it first
r14-check-gds r14-check-gds-bad: r14-eco

# the metal-only change on the revision's routed layout: the patch onto the spare gates, proved
# against the change's synthesis, then the new connections routed in the signal layers
R14_RESULTS = $(R14_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base
R14_FLOW = $(FLOW) WORK_HOME=$(R14_BUILD)/flow
R13_RESULTS = $(R13_BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base
R14_ECO_INPUTS = $(R13_BUILD)/gds/inputs.sha256 $(R13_BUILD)/synth/$(LEVEL).v $(R14_SYNTH)/$(LEVEL).v \
  scripts/spare_patch.py scripts/eco_patch.py flow/net_slack.tcl flow/eco_spares.tcl $(R14)/scope.txt flow/config.mk \
  flow/report_timing.tcl $(SETTINGS)

R14_PATCH_ARGS = --old $(R13_BUILD)/synth/$(LEVEL).v --new $(R14_SYNTH)/$(LEVEL).v \
  --routed $(R13_BUILD)/gds/$(LEVEL).v --lef $(CELL_LEFS) \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib --slack $(R14_BUILD)/eco/net_slack.tsv

.PHONY: r14-eco r14-patch-bad
r14-eco: r13-gds r14-synth
	$(call stage,$(R14_BUILD)/eco,$(R14_ECO_INPUTS), \
	  rm -rf $(R14_BUILD)/flow && mkdir -p $(R14_RESULTS) && \
	  cp $(R13_RESULTS)/6_final.odb $(R14_RESULTS)/5_route.odb && \
	  cp $(R13_RESULTS)/6_final.sdc $(R14_RESULTS)/5_route.sdc && \
	  $(R14_FLOW) run RUN_SCRIPT=flow/net_slack.tcl CFR_DB=$(R13_RESULTS)/6_final.odb \
	    CFR_SPEF=$(R13_RESULTS)/6_final.spef CFR_REPORT=$(R14_BUILD)/eco/net_slack.tsv && \
	  python3 scripts/spare_patch.py $(R14_PATCH_ARGS) --scope $(R14)/scope.txt \
	    --patch $(R14_BUILD)/eco/patch.tcl --report $(R14_BUILD)/eco/patch.rpt && \
	  $(R14_FLOW) run RUN_SCRIPT=flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_spares CFR_ECO_NAME=1v4 \
	    CFR_PATCH=$(R14_BUILD)/eco/patch.tcl CFR_ECO_LOG=$(R14_BUILD)/eco/spares.tsv CFR_ECO_NETS=$(R14_BUILD)/eco/nets.tsv && \
	  $(R14_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  for kind in odb def v gds; do cp $(R14_RESULTS)/6_final.$$kind $(R14_BUILD)/eco/$(LEVEL).$$kind || exit 1; done && \
	  $(R14_FLOW) run RUN_SCRIPT=flow/report_timing.tcl CFR_STAGE=route \
	    CFR_DB=$(R14_RESULTS)/6_final.odb CFR_REPORT=$(R14_BUILD)/eco/timing.rpt)

# the change's final netlist against its RTL
.PHONY: r14-equiv
r14-equiv: r14-eco
	$(MAKE) --no-print-directory equiv NETLIST=$(R14_NETLIST) SYNTH_DIR=$(R14_SYNTH) EQUIV_DIR=$(R14_BUILD)/equiv \
	  RTL_FILES="$(R14_RTL_FILES)"

# a scope that leaves out either register that the change rewrites must stop the patch
r14-patch-bad: r14-eco
	mkdir -p $(R14_CHECKS)
	! python3 scripts/spare_patch.py $(R14_PATCH_ARGS) --scope tests/cases/eco_1v4_scope_bad.txt \
	  --patch $(R14_CHECKS)/patch-bad.tcl --report $(R14_CHECKS)/patch-bad.rpt 2>$(R14_CHECKS)/patch-bad.log
	grep -q 'registers outside the scope changed, such as u_regs.read_data_q\[8\]' $(R14_CHECKS)/patch-bad.log
	! python3 scripts/spare_patch.py $(R14_PATCH_ARGS) --scope tests/cases/eco_1v4_scope_bad_error.txt \
	  --patch $(R14_CHECKS)/patch-bad.tcl --report $(R14_CHECKS)/patch-bad.rpt 2>$(R14_CHECKS)/patch-bad.log
	grep -q 'registers outside the scope changed, such as u_regs.read_error_q' $(R14_CHECKS)/patch-bad.log

# layout checks of the sign-off command on the change, with its frozen table
.PHONY: r14-layout-checks
r14-layout-checks: r14-eco
	signoff run signoff/cfr_1v4.toml --only $(LAYOUT_CHECKS),frozen --out build/signoff-layout-cfr_1v4 \
	  $(LAYOUT_SIGNOFF_ARGS)

# the project's own checks on the change's layout, the read-only bench on its final netlist among
# them; the floorplan is revision 1.3's, which the base layers keep
.PHONY: r14-checks r14-check-floorplan r14-check-netlist
r14-checks: r14-check-floorplan r14-check-netlist r14-equiv r14-check-gds r14-check-gds-bad r14-patch-bad

r14-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(R13_BUILD)/floorplan/$(LEVEL).def --placed $(R13_BUILD)/place/$(LEVEL).def

# the netlist is the change's, so the block's synthesis, which another CI stream may be running,
# is left alone (-o synth)
r14-check-netlist:
	$(MAKE) --no-print-directory check-latency LATENCY_TREE=$(R14_TREE) CHECKS=$(R14_CHECKS)
	$(MAKE) --no-print-directory -o synth check-reset RESET_NETLIST=$(R14_NETLIST) BENCH_DIR=$(R14_TREE)/tests/tb \
	  CHECKS=$(R14_CHECKS)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(R14_NETLIST) BENCH_DIR=$(R14_TREE)/tests/tb \
	  CHECKS=$(R14_CHECKS)
	python3 scripts/simulate.py --simulator "$(NETLIST_SIMULATOR)" --top cfr_readonly_tb \
	  --log $(R14_CHECKS)/readonly_netlist.log $(R14_NETLIST) $(R14_TREE)/tests/tb/cfr_tb_host.sv \
	  $(R14_TESTS)/cfr_readonly_tb.sv +period_ns=6.51
	$(MAKE) --no-print-directory r14-check-sram-enables SRAM_NETLIST=$(R14_NETLIST)

# CI: the change's tests beside the other levels, and the change on the revision's layout once
# that is routed, its checks three at a time; neither copy is made again while other streams read it
.PHONY: ci-r14-tests ci-r14-layout
ci-r14-tests: r14-tree
	$(call ci_step,r14 tests,$(CI_TESTS) $(MAKE) -j1 -o r14-tree r14-test r14-tree-bad r14-readonly-bench-bad)

ci-r14-layout: r14-tree ci-r13-routed
	$(call ci_step,r14 change,$(MAKE) -j1 -o r13-gds -o r14-tree r14-eco)
	$(call ci_step,r14 checks,$(MAKE) -j3 -Oline -o r13-gds -o r14-tree r14-layout-checks r14-checks)

.PHONY: signoff-r14
signoff-r14:
	signoff run signoff/cfr_1v4.toml --out build/signoff/cfr_1v4 $(SIGNOFF_ARGS)

# hand-off views, their read-back, the pin comparison with release 1.1's abstract, the picture and
# the map of the change, all from the change's final layout
R14_LEVEL = $(MAKE) -j1 REVISION=1v4 FINAL_STAGE=r14-eco FINAL=$(R14_BUILD)/eco FINAL_RESULTS=$(R14_RESULTS)

.PHONY: r14-views r14-check-views r14-check-pins r14-picture r14-map
r14-views:
	$(R14_LEVEL) views

r14-check-views:
	$(R14_LEVEL) check-views CHECKS=$(R14_CHECKS)

r14-check-pins:
	python3 scripts/compare_lef_pins.py --reference $(R13_REFERENCE_LEF) --revision $(R14_BUILD)/views/$(LEVEL).lef

r14-picture:
	$(R14_LEVEL) picture

# the paths into the changed registers before and after the change, a report for each layout; the
# pins are matched with ? for the characters that make and the shell would read
R14_PATH_PINS = u_regs.read_error_q?_DFFE_PP_/D u_regs.read_data_q?8??_DFFE_PP_/D
.PHONY: r14-paths
r14-paths: r14-eco
	$(R14_FLOW) run RUN_SCRIPT=flow/report_paths.tcl CFR_DB=$(R13_RESULTS)/6_final.odb \
	  CFR_SPEF=$(R13_RESULTS)/6_final.spef CFR_PINS='$(R14_PATH_PINS)' CFR_REPORT=$(R14_BUILD)/eco/paths_before.rpt
	$(R14_FLOW) run RUN_SCRIPT=flow/report_paths.tcl CFR_DB=$(R14_RESULTS)/6_final.odb \
	  CFR_SPEF=$(R14_RESULTS)/6_final.spef CFR_PINS='$(R14_PATH_PINS)' CFR_REPORT=$(R14_BUILD)/eco/paths_after.rpt

# map of the spare cells that the change used and the nets that it routed again
r14-map: doc/eco_1v4.svg
doc/eco_1v4.svg: $(R14_BUILD)/eco/inputs.sha256 scripts/eco_map.py
	python3 scripts/eco_map.py --start $(R13_BUILD)/gds/$(LEVEL).def --final $(R14_BUILD)/eco/$(LEVEL).def \
	  --lef $(CELL_LEFS) --spares $(R14_BUILD)/eco/spares.tsv --nets $(R14_BUILD)/eco/nets.tsv --svg $@
