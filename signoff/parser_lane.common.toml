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

# the bench runs the whole parser, so every macro kind needs its model here
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the reserved metadata bits 63:52 and the port bits 7:6 are tied low
# (interface manual, metadata format), and the registers are word-addressed,
# so byte address bits 1:0 are not decoded
[[allow]]
what = "constant_output"
names = ["vec_meta[52]", "vec_meta[53]", "vec_meta[54]", "vec_meta[55]", "vec_meta[56]", "vec_meta[57]", "vec_meta[58]", "vec_meta[59]", "vec_meta[60]", "vec_meta[61]", "vec_meta[62]", "vec_meta[63]"]
reason = "reserved metadata bits, tied low by the metadata format"

[[allow]]
what = "constant_output"
names = ["vec_meta[6]", "vec_meta[7]"]
reason = "port bits of the metadata, zero from the lane; the merge fills them in"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration registers are 32-bit words; byte address bits 1:0 are not decoded"

[[mode]]
name = "func"
sdc = ["flow/sdc/parser_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/parser_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/parser_lane_shift.sdc"]

# port budgets of the partition, derived in the partition budgets document
[[timing.port]]
name = ["hdr*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# registered at the lane's pins, with capture clocks off the mean arrival;
# the top launches all but the credit from registers at these pins
[[timing.port]]
name = ["tenant_rsp_*", "cfg_*", "bist_valid", "bist_write", "bist_addr*", "bist_data", "bist_clear"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["tenant_rsp_*", "cfg_*", "bist_valid", "bist_write", "bist_addr*", "bist_data", "bist_clear"]
modes = ["shift"]
input_ns = [0.020, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["vec_credit"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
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
