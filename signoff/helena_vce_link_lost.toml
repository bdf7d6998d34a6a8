include = ["signoff/helena_vce.limits.toml", "signoff/helena_vce.power.toml", "signoff/helena_vce.common.toml"]
name = "helena_vce_link_lost"
design = "build/metal_eco/link_lost/design.json"

# Release 1.2.1: STATUS bit 6 made by the metal-only change eco/link_lost on the rebuilt release
# 1.2 layout, with the RTL and bench patched to match. The reference netlist is the synthesis of
# the patched RTL with the output port registers in the phase that the layout gives them.
[files]
synth = "build/metal_eco/link_lost/synth_polarity/helena_vce.v"
def = "build/metal_eco/link_lost/helena_vce.def"
gds = "build/metal_eco/link_lost/helena_vce.gds"

[frozen]
start = "build/metal_eco/link_lost/base/helena_vce.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_c5r3_sdfrbp_1_0"]
reason = "a metal-only change reconnects spare and tie cells and reroutes the touched nets, with every cell, fill and decap in place; the flag's flop, a spare until now, is the clock tree's one new sink"

# power at the bench workload, with the registers' clocks gated
[[goal]]
figure = "power_mw"
max = 28.0
