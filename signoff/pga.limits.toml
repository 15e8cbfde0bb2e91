# Pencader-PGA sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# The requirements estimate about 52,000 placed cells; this ceiling is twice
# that. Sign-off bars synthesised cells at 1.5 times it (156,000); trial
# synthesis at four lanes gave about 130,000.
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Functional clock: 1.125 GHz at SS 0.63 V 100 C.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Input stream, west edge.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Output stream, east edge.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Status flags and reset, south edge.
[[timing.port]]
name = ["done", "error"]
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.490]

# Scan pins share the south-edge figure in func mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Every port during scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drive and load at every port, every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for the static drop analysis.
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.8

# Sustained workload figures.
[[goal]]
figure = "bench_iteration_cycles"
max = 27000

[[goal]]
figure = "bench_rtw_latency_cycles"
max = 12

# Outline fixed at the RTL freeze of 6bce1d5: 231.12 x 276.48 um (aspect
# ratio 1.20), where the frozen RTL's synthesised cells, taps and macros fill
# 46% of the core at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 63901

[[goal]]
figure = "die_width_um"
min = 231.11
max = 231.13

[[goal]]
figure = "die_height_um"
min = 276.47
max = 276.49
