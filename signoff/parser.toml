include = ["signoff/parser.limits.toml", "signoff/parser.common.toml"]
design = "designs/parser.json"

[files]
synth = "build/parser/synth/synth.v"
def = "build/parser/results/6_final.def"
gds = "build/parser/results/6_final.gds"

# the partitions as judged at the same clock
[[macro]]
name = "parser_lane"
lef = "build/parser_lane/views/parser_lane.lef"
gds = "build/parser_lane/results/6_final.gds"
lib = { slow = "build/parser_lane/views/parser_lane.slow.lib", typical = "build/parser_lane/views/parser_lane.typical.lib", fast = "build/parser_lane/views/parser_lane.fast.lib" }
report = "build/signoff/parser_lane/report.json"

[[macro]]
name = "parser_merge"
lef = "build/parser_merge/views/parser_merge.lef"
gds = "build/parser_merge/results/6_final.gds"
lib = { slow = "build/parser_merge/views/parser_merge.slow.lib", typical = "build/parser_merge/views/parser_merge.typical.lib", fast = "build/parser_merge/views/parser_merge.fast.lib" }
report = "build/signoff/parser_merge/report.json"

# every mode with clk at 689.6 ps (1.45 GHz)
[[mode]]
name = "func"
sdc = ["flow/sdc/parser_func.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_mbist.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_shift.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }
