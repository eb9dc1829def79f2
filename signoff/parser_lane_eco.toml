include = ["signoff/parser_lane.limits.toml", "signoff/parser_lane.common.toml"]
design = "designs/parser_lane_eco.json"

[files]
synth = "build/parser_lane_eco/synth/synth.v"
def = "build/parser_lane_eco/results/6_final.def"
gds = "build/parser_lane_eco/results/6_final.gds"

[frozen]
start = "build/parser_lane/results/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]
reason = "metal-only ECO of release 1.2 on spare cells"

# metal only: every cell of the base stays as it was
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
