kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["in_valid", "in_last", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["job_valid", "job_data*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["out_valid", "out_last", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x64 = 1.5 }

[[goal]]
figure = "bench_ldpc_iteration_cycles"
max = 1650

[[goal]]
figure = "bench_polar_iteration_cycles"
max = 704

# OUTLINE
# 311.04 x 194.40 um: 47% starting utilization of the frozen RTL, 1.6:1 with the interface on the long south edge.
[[goal]]
figure = "die_area_um2"
max = 60500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
