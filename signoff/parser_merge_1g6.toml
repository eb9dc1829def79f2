include = ["signoff/parser_merge_1g6.limits.toml", "signoff/parser_merge.common.toml", "signoff/parser_merge_1g6.timing.toml"]
design = "build/designs/parser_merge_1g6.json"

[files]
synth = "build/parser_merge/synth/synth.v"
def = "build/parser_merge/results/6_final.def"
gds = "build/parser_merge/results/6_final.gds"

# every mode with clk at 625 ps (1.6 GHz)
[[mode]]
name = "func"
sdc = ["flow/sdc/parser_merge_func.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_merge_mbist.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_merge_shift.sdc"]
vars = { CORE_PERIOD_PS = "625.0" }
