include = "signoff/cfr.limits.toml"
design = "design.json"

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
files = ["tests/tb/cfr_allocator_tb.sv"]

# a core reset that asserts with the sram enables still high must trip the reset-order assertions
[[fault]]
patch = "tests/cases/faults/reset_before_sram_idle.patch"
fails = "bench"
