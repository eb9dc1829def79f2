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

# the credit limit is the merge's only register, eight bits wide, and the
# lanes leave the port bits of their metadata zero for the merge to fill in
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the merge's only register, the credit limit, takes write data bits 7:0"

[[allow]]
what = "unread_input"
names = ["lane0_meta[6]", "lane0_meta[7]", "lane1_meta[6]", "lane1_meta[7]", "lane2_meta[6]", "lane2_meta[7]", "lane3_meta[6]", "lane3_meta[7]"]
reason = "port bits 7:6 of a lane's metadata are zero; the merge writes the lane's number there"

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

# registers at the pins: the slots, the configuration and the test fabric;
# the top launches the configuration and the test fabric from registers at
# these pins, and each lane keeps its vector words 8 ps after its clock
[[timing.port]]
name = ["lane*_data*", "lane*_meta*"]
modes = ["func", "mbist"]
input_ns = [0.008, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lane*_data*", "lane*_meta*"]
modes = ["shift"]
input_ns = [0.008, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_valid", "cfg_addr*", "cfg_wdata*", "bist_valid", "bist_write", "bist_addr*", "bist_data", "bist_clear"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_valid", "cfg_addr*", "cfg_wdata*", "bist_valid", "bist_write", "bist_addr*", "bist_data", "bist_clear"]
modes = ["shift"]
input_ns = [0.020, 7.5]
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
