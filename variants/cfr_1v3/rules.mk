# revision 1.3: a copy of release 1.1 with the power patches, laid out anew at the block's outline
R13 = variants/cfr_1v3
R13_BUILD = build/cfr_1v3
R13_TREE = $(R13_BUILD)/tree
R13_CHECKS = $(R13_BUILD)/checks
R13_NETLIST ?= $(R13_BUILD)/gds/cfr.v
R13_SIGNOFF_ARGS ?= -j 4
R13_LEVEL = $(MAKE) -j1 REVISION=1v3

.PHONY: r13-tree r13-tree-bad r13-test r13-gds r13-checks r13-check-sram-enables

r13-tree:
	$(call patched_copy,$(R13_TREE),eco/1v1/*.patch $(R13)/*.patch)

# a patch whose context does not match must stop the copy
r13-tree-bad:
	! $(MAKE) --no-print-directory r13-tree R13=tests/cases/eco_bad R13_TREE=$(R13_BUILD)/tree-bad

# the revision's own bench of the gated groups, at the ports of cfr
R13_GATES_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("$(R13)/design.json"))["files"])') \
  $(R13_TREE)/tests/tb/cfr_tb_host.sv $(R13)/tests/cfr_gates_tb.sv

.PHONY: r13-gates-bench
r13-gates-bench:
	python3 scripts/simulate.py --simulator "$(SIMULATOR)" --top cfr_gates_tb --log $(R13_CHECKS)/gates.log \
	  $(R13_GATES_SOURCES) +period_ns=6.51

r13-check-sram-enables:
	$(MAKE) --no-print-directory check-sram-enables SRAM_CHECK_CONFIG=signoff/cfr_1v3.toml CHECKS=$(R13_CHECKS)

r13-test: r13-tree
	$(MAKE) --no-print-directory r13-gates-bench
	cd $(R13_TREE) && python3 -m pytest -q -p no:cacheprovider model
	$(MAKE) --no-print-directory r13-check-sram-enables
	signoff run signoff/cfr_1v3.toml --only lock,design,bench,coverage,mutants --out build/signoff-test-cfr_1v3 \
	  $(R13_SIGNOFF_ARGS)

r13-gds: r13-tree
	$(R13_LEVEL) gds

# the project's own checks on the revision's layout
r13-checks:
	$(R13_LEVEL) check-floorplan
	$(R13_LEVEL) check-latency LATENCY_TREE=$(R13_TREE)
	$(R13_LEVEL) check-reset RESET_NETLIST=$(R13_NETLIST) BENCH_DIR=$(R13_TREE)/tests/tb
	$(R13_LEVEL) check-scan SCAN_NETLIST=$(R13_NETLIST) BENCH_DIR=$(R13_TREE)/tests/tb
	$(MAKE) --no-print-directory r13-check-sram-enables SRAM_NETLIST=$(R13_NETLIST)
	$(R13_LEVEL) equiv NETLIST=$(R13_NETLIST)

# CI: tests beside the layout through detailed routing, then the early run of the sign-off command
# beside its layout checks and the own checks with the equivalence of the routed netlist
.PHONY: ci-r13-tests ci-r13-routed ci-r13-layout ci-r13-early
ci-r13-tests: r13-tree
	$(call ci_step,r13 tests,$(CI_TESTS) $(MAKE) -j1 -o r13-tree r13-test r13-tree-bad)

ci-r13-routed: r13-tree
	$(call ci_step,r13 layout,$(R13_LEVEL) gds)

ci-r13-early: ci-r13-routed
	$(call ci_step,r13 early,$(R13_LEVEL) -o place early)

ci-r13-layout: ci-r13-routed
	$(call ci_step,r13 layout checks,$(R13_LEVEL) layout-checks)
	$(call ci_step,r13 own checks,$(MAKE) -j1 r13-checks)

# the revision's abstract carries release 1.1's pins, so that it drops into the chip unchanged
R13_REFERENCE_LEF ?= build/cfr/views/cfr.lef

.PHONY: r13-check-pins r13-check-pins-bad
r13-check-pins:
	python3 scripts/compare_lef_pins.py --reference $(R13_REFERENCE_LEF) --revision $(R13_BUILD)/views/cfr.lef

# an abstract with one pin shape moved must fail the comparison
r13-check-pins-bad:
	mkdir -p $(R13_CHECKS)/pins-bad
	sed -f tests/cases/lef_pin_moved.sed $(R13_BUILD)/views/cfr.lef >$(R13_CHECKS)/pins-bad/cfr.lef
	python3 scripts/compare_lef_pins.py --reference $(R13_REFERENCE_LEF) --revision $(R13_CHECKS)/pins-bad/cfr.lef; \
	  test $$? -eq 1
