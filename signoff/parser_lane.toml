include = ["signoff/parser_lane.limits.toml", "signoff/parser_lane.common.toml"]
design = "designs/parser_lane.json"

[files]
synth = "build/parser_lane/synth/synth.v"
def = "build/parser_lane/results/6_final.def"
gds = "build/parser_lane/results/6_final.gds"
