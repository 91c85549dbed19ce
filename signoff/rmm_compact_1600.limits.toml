# Pampanga-RMM radar map-matching engine, 1.6 GHz speed grade in the compact outline: the specification's limits.
# Flat ASAP7 block, one level (top module rmm), functional and scan shift modes.
# Same function, ports and limits as the 1.6 GHz grade, in the outline of the compact derivative.

kind = "block"
kit = "asap7"
cells = 170000                          # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 3                         # static drop per rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 2.78 }   # 2.5 mW at 1.44 GHz scaled to one read per cycle at 1.6 GHz (estimate)

# Clocks: core 1.6 GHz (40 x 40 MS/s) and AXI4-Lite 800 MHz, synchronous 2:1; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets by interface, functional mode
[[timing.port]]
name = "s_det_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_map_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan shift: tester timing at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: one detection per cycle within passes
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Sustained workload with the stall forced on for at least 30% of cycles
[[goal]]
figure = "bench_stall_pct"
min = 30.0

# Outline of the SoC's smaller slot, at 1.5:1, as for the 1.44 GHz compact derivative
[[goal]]
figure = "die_area_um2"
max = 56000.0
