# the change's GDS against revision 1.3's: only Metal1 to Metal5 and Via1 to Via4 may differ.
# Both read the GDS that is there and build nothing.
R14_GDS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
R14_GDS_REFERENCE ?= build/cfr_1v3/gds/cfr.gds
R14_GDS_REVISION ?= build/cfr_1v4/eco/cfr.gds
R14_GDS_CHECKS ?= build/cfr_1v4/checks

.PHONY: r14-check-gds r14-check-gds-bad

r14-check-gds:
	$(R14_GDS_PYTHON) scripts/compare_gds_layers.py --reference $(R14_GDS_REFERENCE) \
	  --revision $(R14_GDS_REVISION) --report $(R14_GDS_CHECKS)/gds_layers.txt

# one Activ shape moved by 1 nm must fail the comparison by its layer, with exit 1 and not 2
r14-check-gds-bad:
	mkdir -p $(R14_GDS_CHECKS)
	$(R14_GDS_PYTHON) tests/cases/gds_base_moved.py --input $(R14_GDS_REVISION) \
	  --output $(R14_GDS_CHECKS)/cfr_base_moved.gds
	status=0; $(R14_GDS_PYTHON) scripts/compare_gds_layers.py --reference $(R14_GDS_REVISION) \
	  --revision $(R14_GDS_CHECKS)/cfr_base_moved.gds --report $(R14_GDS_CHECKS)/gds_layers_bad.txt || status=$$?; \
	test $$status -eq 1 || { echo "r14-check-gds-bad: the comparison gave exit $$status, not 1"; exit 1; }
	grep -qx 'GDS LAYERS FAIL: layers outside Metal1 to Metal5 differ: Activ.drawing 1/0' $(R14_GDS_CHECKS)/gds_layers_bad.txt
	rm -f $(R14_GDS_CHECKS)/cfr_base_moved.gds
