include = ["signoff/parser_lane.limits.toml", "signoff/parser_lane.common.toml", "signoff/parser_lane.timing.toml"]
design = "designs/parser_lane.json"

[files]
synth = "build/parser_lane/synth/synth.v"
def = "build/parser_lane/results/6_final.def"
gds = "build/parser_lane/results/6_final.gds"

# every mode with clk at 689.6 ps (1.45 GHz)
[[mode]]
name = "func"
sdc = ["flow/sdc/parser_lane_func.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_lane_mbist.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_lane_shift.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }
