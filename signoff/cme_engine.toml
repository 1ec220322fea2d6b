include = ["signoff/cme_engine.limits.toml", "signoff/cme_engine.common.toml", "signoff/cme_engine.faults.toml"]
design = "design.json"

# release 1.2: release 1.1's layout with the metal-only change of eco/stop_ack_status.txt (make layout), against
# a netlist synthesised from the changed RTL
[files]
synth = "build/synth/cme_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[frozen]
start = "build/base/src/build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change moves connections to spare and tie cells that are already placed, so every cell, the fill, the pins, the outline and the supply layers stay as in release 1.1; M1 is left out because a changed net lands on a cell's M1 pin through a new V1 via, and the project's base-layer check holds the M1 shapes of the GDS"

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
