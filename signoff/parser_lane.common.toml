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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and until then the RTL ties scan_out low"
