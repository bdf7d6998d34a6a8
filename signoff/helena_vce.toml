include = "signoff/helena_vce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/helena_vce.v"
def = "build/flow/detail/helena_vce.def"

[[mode]]
name = "func"
sdc = ["constraints/helena_vce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helena_vce.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# port control, on core_clk like the crossbar
[[timing.port]]
name = "stop_ack"
output_ns = [0.0, 4.9]

[[timing.port]]
name = "link_up"
output_ns = [0.0, 4.9]

# test ports: static or unused in functional mode
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.9]

# scan shift at 25 MHz: test ports as the register port, functional ports as in func
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "pcs_rx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pcs_tx_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops, stitches the chains and gates each chain's end with test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["stop_req"]
reason = "port disable request from outside, synchronized on the free-running core clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and releases through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes each reset port straight to its domain"

# a buffer macro of the north row turned to MX in the placed layout
[[fault]]
name = "north_macro_mirrored"
build = '''python3 -c "import re; p = 'build/flow/place/helena_vce.def'; t = open(p).read(); open(p, 'w').write(re.sub(r'(RM_IHPSG13_2P_1024x32_c2_bm_bist \+ FIXED \( \d+ \d+ \)) N ;', r'\1 FS ;', t, count=1))"'''
command = "python3 scripts/check_floorplan.py --def build/flow/place/helena_vce.def --netlist build/flow/synth/helena_vce.v --settings flow/config.mk"
says = "a north row macro is not R0"
