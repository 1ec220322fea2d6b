include = ["signoff/cme_engine_1200.limits.toml", "signoff/cme_engine.common.toml", "signoff/cme_engine.faults.toml"]
name = "cme_engine_2_1"
design = "design_1200.json"

# release 2.1: the 1.2 GHz core_clk grade with its macros' clocks gated, laid out in full (make layout);
# the grade's locked limits unchanged, under a name of its own so that release 2.0's record stays
[files]
synth = "build/r21/synth/cme_engine.v"
def = "build/r21/flow/final.def"
gds = "build/r21/flow/final.gds"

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
