include = ["signoff/helena_vce.limits.toml", "signoff/helena_vce.power.toml", "signoff/helena_vce.level.toml",
  "signoff/helena_vce.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/helena_vce.v"
def = "build/flow/finish/helena_vce.def"
gds = "build/flow/gds/helena_vce.gds"

# a buffer macro of the north row turned to MX in the placed layout
[[fault]]
name = "north_macro_mirrored"
build = '''python3 -c "import re; p = 'build/flow/place/helena_vce.def'; t = open(p).read(); open(p, 'w').write(re.sub(r'(RM_IHPSG13_2P_1024x32_c2_bm_bist \+ FIXED \( \d+ \d+ \)) N ;', r'\1 FS ;', t, count=1))"'''
command = "python3 scripts/check_floorplan.py --def build/flow/place/helena_vce.def --netlist build/flow/synth/helena_vce.v --settings flow/config.mk"
says = "a north row macro is not R0"
needs = ["build/flow/place/helena_vce.def", "build/flow/synth/helena_vce.v"]

# the capture leaf buffers of one buffer macro weakened, so that its clock leads its capture flops too far
[[fault]]
name = "capture_clock_late"
build = '''python3 -c "import re; p = 'build/flow/finish/helena_vce.def'; t = open(p).read(); open(p, 'w').write(re.sub(r'(- macro0_capture\d+) sg13g2_buf_8 ', r'\1 sg13g2_buf_1 ', t))"'''
command = "scripts/clock_skew --def build/flow/finish/helena_vce.def --out build/faults/clock_skew --corners slow"
says = "clock leads its capture flops"
needs = ["build/flow/finish/helena_vce.def"]

# power at the bench workload, with the registers' clocks gated
[[goal]]
figure = "power_mw"
max = 28.0
