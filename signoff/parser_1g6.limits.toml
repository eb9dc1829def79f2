# Ingress parser, top level, 1.6 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own estimate of 25,000

[[timing.clock]]
name = "axi_clk"                   # AXI4-Lite clock, core clock divided by two (800 MHz)
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"                         # core clock, 1.6 GHz at SS 0.63 V 100 C (speed grade)
modes = ["func", "mbist"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"                         # scan shift
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["hdr*"]                    # header streams, south edge, abutting ingress arbiters: 300 ps of 689.6, the same share
modes = ["func", "mbist"]
input_pct = [0.0, 43.51]
output_pct = [0.0, 43.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["vec*"]                    # vector out and credit return, north edge, across the spine: 450 ps of 689.6, the same share
modes = ["func", "mbist"]
input_pct = [0.0, 65.26]
output_pct = [0.0, 65.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                       # AXI4-Lite and test pins, west edge
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # every pin in scan shift
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[timing]
max_delay_ns = 0.625               # reset input into its synchronizer

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                   # the 1.45 GHz figure scaled by the clock
fakeregfile_64x64 = 2.21

[[goal]]
figure = "bench_packets_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 37

[[goal]]
figure = "bench_parse_loop_cycles"
max = 5

[[goal]]
figure = "bench_bist_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"             # die outline, 2:1: partitions at 63% utilization, channels of at most 12 um, rows for the die pins' buffers
max = 185000
