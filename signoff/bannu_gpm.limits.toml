# BANNU-GPM sign-off limits, from the specification.
# Port budgets are shares of the period of the port's clock, so that the
# base (1.08 GHz) and the timing ECO (1.125 GHz) are held to the same file.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 cells as placed, taken twice as a ceiling.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_64x256 = 1.5

[timing]
# Bound on each reset input into its synchroniser.
max_delay_ns = 0.9259

# Functional mode: core clock 1.08 GHz, AXI4-Lite clock at half of it.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8519
uncertainty_ns = [0.008, 0.0556]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional port budgets by interface.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "tpl_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Other functional ports (scan, status) at half a period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drive and load of every port, clocks too.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: 288 cycles for a 16x16 unit at 32 lanes, with the search
# share scaled by 32 / LANES, from the workload's FIGURE lines.
[[goal]]
figure = "cu16_cycles_at_32_lanes"
value = "bench_cu16_cycles + bench_cu16_search_cycles * (bench_lanes / 32 - 1)"
max = 288

# Outline at RTL freeze: 358.5 x 256.2 um (1.40 : 1), from the synthesized
# cell area and the macros at 52% starting utilisation.
[[goal]]
figure = "die_area_um2"
max = 91870
