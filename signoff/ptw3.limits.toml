# Fatsia-PTW: the specification's limits for the three-iteration derivative ptw3

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static IR analysis
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.925926
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.851852
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets by interface
[[timing.port]]
name = ["tg_*"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.930]
output_ns = [0.0, 0.930]

[[timing.port]]
name = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: every port against the 200 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 888.0

[[goal]]
figure = "bench_max_latency_request_cycles"
max = 48

[[goal]]
figure = "bench_max_latency_out_cycles"
max = 320

[[goal]]
figure = "latency_out_spread_cycles"
value = "bench_max_latency_out_cycles - bench_min_latency_out_cycles"
max = 0

# outline, fixed at the first synthesis: core 298.728 x 186.840 um (1.6:1, 53 % starting utilization), 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 56868.0
