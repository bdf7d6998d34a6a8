# Modes and macros of helena_vce, the same for the base layout and for each metal-only change

[[mode]]
name = "func"
sdc = ["constraints/helena_vce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helena_vce.shift.sdc"]

# the buffer macro's own model notes each read for the credit return measurement
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/model/vce_sram_read_pkg.sv", "tb/model/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
