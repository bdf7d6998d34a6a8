include = ["signoff/helena_vce_sp.limits.toml", "signoff/helena_vce_sp.power.toml", "signoff/helena_vce.common.toml"]
design = "design_sp.json"

[files]
synth = "build/sp/flow/synth/helena_vce_sp.v"
def = "build/sp/flow/finish/helena_vce_sp.def"
gds = "build/sp/flow/gds/helena_vce_sp.gds"

[[mode]]
name = "func"
sdc = ["constraints/helena_vce_sp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helena_vce_sp.shift.sdc"]

# the buffer macro's own model notes each read for the credit return measurement
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/model/vce_sram_read_pkg.sv", "tb/model/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# a buffer macro of the north row turned to MX in the placed layout
[[fault]]
name = "north_macro_mirrored"
build = '''python3 -c "import re; p = 'build/sp/flow/place/helena_vce_sp.def'; t = open(p).read(); open(p, 'w').write(re.sub(r'(RM_IHPSG13_1P_1024x64_c2_bm_bist \+ FIXED \( \d+ \d+ \)) N ;', r'\1 FS ;', t, count=1))"'''
command = "python3 scripts/check_floorplan.py --def build/sp/flow/place/helena_vce_sp.def --netlist build/sp/flow/synth/helena_vce_sp.v --settings build/sp/settings.mk --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
says = "a north row macro is not R0"
needs = ["build/sp/flow/place/helena_vce_sp.def", "build/sp/flow/synth/helena_vce_sp.v", "build/sp/settings.mk"]

# the capture leaf buffers of one buffer macro and its east driver, which feeds only capture leaves,
# weakened, so that its clock leads its capture flops too far. The leaves alone took the lead to
# 0.309 ns, too close to the bound of 0.3 ns to fail on every layout.
[[fault]]
name = "capture_clock_late"
build = '''python3 -c "import re; p = 'build/sp/flow/finish/helena_vce_sp.def'; t = open(p).read(); open(p, 'w').write(re.sub(r'(- macro0_(capture|clock_east)\d+) sg13g2_buf_8 ', r'\1 sg13g2_buf_1 ', t))"'''
command = "scripts/clock_skew --def build/sp/flow/finish/helena_vce_sp.def --out build/sp/faults/clock_skew --corners slow --config signoff/helena_vce_sp.toml --settings build/sp/settings.mk"
says = "clock leads its capture flops"
needs = ["build/sp/flow/finish/helena_vce_sp.def", "build/sp/settings.mk"]

# power at the bench workload, with the registers' clocks gated
[[goal]]
figure = "power_mw"
max = 28.0

# outline at RTL freeze: 2330.24 x 1456.40 um from 53% starting utilization of the frozen RTL's
# synthesis (run 38)
[[goal]]
figure = "die_area_um2"
min = 3393000
max = 3394600
