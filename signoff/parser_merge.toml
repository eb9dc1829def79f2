include = "signoff/parser_merge.limits.toml"
design = "designs/parser_merge.json"

[files]
synth = "build/parser_merge/synth/synth.v"
def = "build/parser_merge/results/6_final.def"
gds = "build/parser_merge/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the bench runs the whole parser, so every macro kind needs its model here
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/parser_merge_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_merge_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_merge_shift.sdc"]

# port budgets of the partition, derived in the partition budgets document
[[timing.port]]
name = ["vec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the pin slots' clock-gate enables, which the gates' early clock shortens
[[timing.port]]
name = ["lane*_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and until then the RTL ties scan_out low"
