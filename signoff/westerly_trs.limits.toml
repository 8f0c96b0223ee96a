# Westerly-TRS sign-off limits, as the specification states them.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 32,000 cells. The ceiling is twice that, because synthesis settings alone move the count by half.
cells = 64000

[limits]
# 2% static drop per rail at 1.25 times full-rate power. Static drop is linear in current, so 2% / 1.25 = 1.6% at the workload's power.
ir_drop_pct = 1.6

[routing]
# Metal1 through TopMetal1 for signals; TopMetal2 belongs to chip power and carries only the supply taps.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
# The checklist runs on the filled GDS.
density = true

# CLOCKS. Functional mode: core 120 MHz, AXI-Lite 60 MHz divided from the core source and phase-aligned.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# PORT BUDGETS, functional mode. Each stream's budget holds for all of its ports, handshake outputs included.
[[timing.port]]
name = "s_frame_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "s_map_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_wave_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# THROUGHPUT. The testbench's workload run prints 'FIGURE frame_cycles N', the core cycles from one frame start to the next at full rate.
[[goal]]
figure = "bench_frame_cycles"
max = 2048

[[goal]]
figure = "frame_rate_hz"
value = "1.0e9 / (period_ns * bench_frame_cycles)"
min = 58000

# OUTLINE, added at RTL freeze. The 3:2 die of 1,940 x 2,910 um (long edges west and east) in which the frozen
# design was laid out. Utilization, at most 52% of the row area with decap and spares counted, is measured by
# the project's own script on the final layout, in this outline or a smaller one.
[[goal]]
figure = "die_area_um2"
max = 5645400

# POWER, added for Release 1.1. Power at the workload on the typical corner. Release 1.0 read 162.9 mW, of
# which 65.1 mW was in 3,188 sg13g2_buf_16 clock buffers; a tree sized to its loads needs about 20 mW.
[[goal]]
figure = "power_mw"
max = 125
