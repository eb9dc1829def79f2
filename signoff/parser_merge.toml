include = ["signoff/parser_merge.limits.toml", "signoff/parser_merge.common.toml", "signoff/parser_merge.timing.toml"]
design = "designs/parser_merge.json"

[files]
synth = "build/parser_merge/synth/synth.v"
def = "build/parser_merge/results/6_final.def"
gds = "build/parser_merge/results/6_final.gds"

# every mode with clk at 689.6 ps (1.45 GHz)
[[mode]]
name = "func"
sdc = ["flow/sdc/parser_merge_func.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_merge_mbist.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_merge_shift.sdc"]
vars = { CORE_PERIOD_PS = "689.6" }
