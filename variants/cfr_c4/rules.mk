# four-CPG derivative: a copy of release 1.1 with its own tests patch, and vectors generated in the copy
C4 = variants/cfr_c4
C4_BUILD = build/cfr_c4
C4_TREE = $(C4_BUILD)/tree
C4_CHECKS = $(C4_BUILD)/checks
C4_NETLIST ?= $(C4_BUILD)/synth/cfr_c4.v
C4_SIGNOFF_ARGS ?= -j 4

.PHONY: c4-tree c4-tree-bad c4-test c4-check-scan c4-check-reset c4-check-reset-bad c4-check-sram-enables

c4-tree:
	$(call patched_copy,$(C4_TREE),eco/1v1/*.patch $(C4)/*.patch)
	cd $(C4_TREE) && python3 model/gen_cases.py >../cases.log

# a patch whose context does not match must stop the copy
c4-tree-bad:
	! $(MAKE) --no-print-directory c4-tree C4=tests/cases/eco_bad C4_TREE=$(C4_BUILD)/tree-bad

c4-test: c4-tree
	cd $(C4_TREE) && python3 -m pytest -q -p no:cacheprovider model
	$(MAKE) --no-print-directory c4-check-sram-enables
	signoff run signoff/cfr_c4.toml --only lock,design,bench,coverage,mutants --out build/signoff-test-cfr_c4 \
	  $(C4_SIGNOFF_ARGS)

# netlist checks with the copy's benches, which instantiate cfr_c4
c4-check-reset:
	python3 scripts/check_reset.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(C4_NETLIST) \
	  --bench-dir $(C4_TREE)/tests/tb --out $(C4_CHECKS)/reset

# the netlist with the flop of cfg_err out of reset must fail the check
c4-check-reset-bad:
	mkdir -p $(C4_CHECKS)/reset-bad
	sed -f tests/cases/check_reset_cfg_err_no_reset.sed $(C4_NETLIST) >$(C4_CHECKS)/reset-bad/cfr_c4.v
	! $(MAKE) --no-print-directory c4-check-reset C4_NETLIST=$(C4_CHECKS)/reset-bad/cfr_c4.v \
	  C4_CHECKS=$(C4_CHECKS)/reset-bad

c4-check-sram-enables:
	$(MAKE) --no-print-directory check-sram-enables SRAM_CHECK_CONFIG=signoff/cfr_c4.toml CHECKS=$(C4_CHECKS)

c4-check-scan:
	python3 scripts/check_scan.py --simulator "$(NETLIST_SIMULATOR)" --netlist $(C4_NETLIST) \
	  --bench-dir $(C4_TREE)/tests/tb --out $(C4_CHECKS)/scan
