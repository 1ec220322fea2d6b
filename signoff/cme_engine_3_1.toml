include = ["signoff/cme_engine_compact.limits.toml", "signoff/cme_engine.common.toml", "signoff/cme_engine.faults.toml"]
name = "cme_engine_3_1"
design = "design_1200.json"

# release 3.1: release 3.0 with the RTL mends after it, on the same die, 20 % smaller than the outline fixed at RTL
# freeze (make layout); the grade's locked limits without that outline goal
[files]
synth = "build/r31/synth/cme_engine.v"
def = "build/r31/flow/final.def"
gds = "build/r31/flow/final.gds"

# the core_clk period in ps, which the constraints take from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/cme_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/cme_engine_shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "capture"
sdc = ["constraints/cme_engine_capture.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }
