# Bengbu-CME engine, compact derivative of the 1.2 GHz core_clk grade: the specification's limits
# The grade's limits unchanged, apart from the outline: the derivative's die is smaller than the one
# fixed at RTL freeze, so that goal is not carried, and the outline is the derivative's own figure
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.2
fakeregfile_64x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: setup uncertainty 3 % of each period, hold uncertainty 10 ps; core_clk at the
# 1.2 GHz grade's period, every other clock, port and bar as in the 1.0625 GHz part
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "dut_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west: call-site and return ports on dut_clk
[[timing.port]]
name = ["cs*", "rp*"]
modes = ["func"]
input_ns = [0.1, 1.0]
output_ns = [0.0, 0.9]

# south: clock-stop request and acknowledge on dut_clk
[[timing.port]]
name = ["stop_req", "stop_ack"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# east: host streams on host_clk
[[timing.port]]
name = ["m_axis_call_*", "s_axis_ret_*"]
modes = ["func"]
input_ns = [0.04, 0.4]
output_ns = [0.0, 0.45]

# south: APB on apb_clk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan and test pins, a quarter of the period of their clock
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

# functional pins driven and measured by the tester
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_outbound_beats_per_kcycle"
min = 1000
