# release 1.4's tests: the read-only bench, revision 1.3's bench as the copy has it, the copy's
# model tests and vectors, and the sign-off command's function checks. Included from
# eco/1v4/rules.mk, whose variables it uses.
R14_TESTS = eco/1v4/tests
R14_DESIGN_FILES = $(shell python3 -c 'import json; print(*json.load(open("eco/1v4/design.json"))["files"])')

.PHONY: r14-readonly-bench r14-gates-bench r14-test r14-readonly-bench-bad r14-check-sram-enables

# the read-only bench at the ports of cfr, on the copy's RTL
r14-readonly-bench:
	python3 scripts/simulate.py --simulator "$(SIMULATOR)" --top cfr_readonly_tb --log $(R14_CHECKS)/readonly.log \
	  $(R14_DESIGN_FILES) $(R14_TREE)/tests/tb/cfr_tb_host.sv $(R14_TESTS)/cfr_readonly_tb.sv +period_ns=6.51

# revision 1.3's bench of the gated groups, as eco/1v4/tests.patch brings it to the change
r14-gates-bench:
	python3 scripts/simulate.py --simulator "$(SIMULATOR)" --top cfr_gates_tb --log $(R14_CHECKS)/gates.log \
	  $(R14_DESIGN_FILES) $(R14_TREE)/tests/tb/cfr_tb_host.sv $(R14_TREE)/tests/gates/cfr_gates_tb.sv +period_ns=6.51

r14-check-sram-enables:
	$(MAKE) --no-print-directory check-sram-enables SRAM_CHECK_CONFIG=signoff/cfr_1v4.toml CHECKS=$(R14_CHECKS)

r14-test: r14-tree
	$(MAKE) --no-print-directory r14-readonly-bench
	cd $(R14_TREE) && python3 -m pytest -q -p no:cacheprovider model
	$(MAKE) --no-print-directory r14-check-sram-enables
	rm -rf $(R14_CHECKS)/cases && mkdir -p $(R14_CHECKS) && cp -R $(R14_TREE)/tests/cases $(R14_CHECKS)/cases
	cd $(R14_TREE) && python3 model/gen_cases.py >$(abspath $(R14_CHECKS))/cases.log
	diff -r $(R14_CHECKS)/cases $(R14_TREE)/tests/cases
	signoff run signoff/cfr_1v4.toml --only lock,design,bench,coverage,mutants --out build/signoff-test-cfr_1v4 \
	  $(R14_SIGNOFF_ARGS)

# the read-only bench on revision 1.3's RTL, in a copy of its own, must fail by its own checks: it
# must build and run, and end with its failure verdict after a refused read-only write
R14_R13_TREE = $(R14_BUILD)/tree-r13
R14_R13_FILES = $(patsubst build/cfr_1v3/tree/%,$(R14_R13_TREE)/%,\
  $(shell python3 -c 'import json; print(*json.load(open("$(R13)/design.json"))["files"])'))

r14-readonly-bench-bad:
	$(call patched_copy,$(R14_R13_TREE),eco/1v1/*.patch $(R13)/*.patch)
	! python3 scripts/simulate.py --simulator "$(SIMULATOR)" --top cfr_readonly_tb \
	  --log $(R14_CHECKS)/readonly-r13.log \
	  $(R14_R13_FILES) $(R14_R13_TREE)/tests/tb/cfr_tb_host.sv $(R14_TESTS)/cfr_readonly_tb.sv +period_ns=6.51
	grep -q '^cfr_readonly_tb: .*write of .* to 0x0000 gave cfg_err 1' $(R14_CHECKS)/readonly-r13.log
	grep -q '^cfr_readonly_tb: .* ns: ID read gave cfg_err 0 data 0xcf520205, expected 0xcf520305' $(R14_CHECKS)/readonly-r13.log
	grep -q '^BENCH FAIL$$' $(R14_CHECKS)/readonly-r13.log
