include = ["signoff/parser_lane_1g6.limits.toml", "signoff/parser_lane.common.toml", "signoff/parser_lane_1g6.timing.toml"]
design = "build/designs/parser_lane_1g6.json"

[files]
synth = "build/parser_lane/synth/synth.v"
def = "build/parser_lane/results/6_final.def"
gds = "build/parser_lane/results/6_final.gds"

# every mode with clk at 625 ps (1.6 GHz)
[[mode]]
name = "func"
sdc = ["flow/sdc/parser_lane_func.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_lane_mbist.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_lane_shift.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }
