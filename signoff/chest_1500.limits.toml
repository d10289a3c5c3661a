# Sounding NDP channel estimator, flat block on ASAP7, 1.5 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.666

# core clock and APB clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# scan shift: every clock from the tester at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# west edge: receive FFT, the 1.41 GHz grade's share of the period (320 of 709 ps)
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0.0, 45.13]
output_pct = [0.0, 45.13]

# east edge: beamforming-report engine, the 1.41 GHz grade's share of the period (285 of 709 ps)
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0.0, 40.19]
output_pct = [0.0, 40.19]

# north edge: APB and the done interrupt
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# analysis power of the macros, added to each instance
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# M8 and M9 belong to the SoC's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# NDP completion, last input tone to last output beat
[[goal]]
figure = "bench_ndp_cycles"
max = 6200

# one stream pair through a denoise lane
[[goal]]
figure = "bench_lane_cycles"
max = 1200

# power at TT over the sustained workload at 666 ps: the 1.41 GHz grade's energy per
# cycle, 22.0 mW of fixed macro analysis power and 42.0 mW scaled by 709 / 666
[[goal]]
figure = "power_mw"
max = 66.7

# outline fixed at RTL freeze: 62 % starting utilization at 1.6:1 for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 36246

[[goal]]
figure = "die_width_um"
min = 150.49
max = 150.51

[[goal]]
figure = "die_height_um"
min = 240.83
max = 240.85
