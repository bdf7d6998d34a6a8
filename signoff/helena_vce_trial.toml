include = ["signoff/helena_vce.limits.toml", "signoff/helena_vce.power.toml", "signoff/helena_vce.level.toml",
  "signoff/helena_vce.common.toml"]
name = "helena_vce_trial"
design = "build/metal_eco/$change/design.json"

# A metal-only change, by default the trial metal revision, made by the metal-only stage on a
# scratch copy of the routed layout with the RTL patched to match (-D change=NAME for another
# change of eco/).
[vars]
change = "trial_revision"

[files]
synth = "build/metal_eco/$change/synth/helena_vce.v"
def = "build/metal_eco/$change/helena_vce.def"
gds = "build/metal_eco/$change/helena_vce.gds"

[frozen]
start = "build/metal_eco/$change/base/helena_vce.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change reconnects spare and tie cells and reroutes the touched nets, with every cell, fill and decap in place"

# power at the bench workload, with the registers' clocks gated
[[goal]]
figure = "power_mw"
max = 28.0
