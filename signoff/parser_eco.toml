include = ["signoff/parser.limits.toml", "signoff/parser.common.toml"]
design = "designs/parser_eco.json"

[files]
synth = "build/parser/synth/synth.v"
def = "build/parser/results/6_final.def"
gds = "build/parser_eco/results/6_final.gds"

[[macro]]
name = "parser_lane"
lef = "build/parser_lane_eco/views/parser_lane.lef"
gds = "build/parser_lane_eco/results/6_final.gds"
lib = { slow = "build/parser_lane_eco/views/parser_lane.slow.lib", typical = "build/parser_lane_eco/views/parser_lane.typical.lib", fast = "build/parser_lane_eco/views/parser_lane.fast.lib" }
