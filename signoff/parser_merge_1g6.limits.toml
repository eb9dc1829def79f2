# Merge, 1.6 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                      # twice the merge's estimate of 35,000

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

[limits]
ir_drop_pct = 1.0                  # a partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                   # the 1.45 GHz figure scaled by the clock
fakeregfile_128x64 = 2.21

[[goal]]
figure = "die_area_um2"             # merge outline at 63% utilization
max = 10500
