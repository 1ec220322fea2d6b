include = ["signoff/cme_engine.limits.toml", "signoff/cme_engine.common.toml"]

# the RTL with revision 0x02, written by make eco-trial-design
design = "build/eco_trial/design.json"

[files]
synth = "build/base/src/build/synth/cme_engine.v"
def = "build/metal_eco/revision_0x02/eco.def"
gds = "build/metal_eco/revision_0x02/eco.gds"

[frozen]
start = "build/base/src/build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change moves connections to spare and tie cells that are already placed, so every cell, the fill, the pins, the outline and the supply layers stay as in the base; M1 is left out because a changed net lands on a cell's M1 pin through a new V1 via, and the base-layer check holds the M1 shapes of the GDS"

# the core_clk period in ps, which the constraints take from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/cme_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "941.1" }

[[mode]]
name = "shift"
sdc = ["constraints/cme_engine_shift.sdc"]
vars = { CORE_PERIOD_PS = "941.1" }

[[mode]]
name = "capture"
sdc = ["constraints/cme_engine_capture.sdc"]
vars = { CORE_PERIOD_PS = "941.1" }
