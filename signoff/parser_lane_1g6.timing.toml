# port budgets of the partition at 1.6 GHz (625 ps), derived in the
# partition budgets document
[[timing.port]]
name = ["hdr*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3319375]
output_ns = [0.0, 0.3319375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# registered at the lane's pins, with capture clocks off the mean arrival;
# the top launches all but the credit from registers at these pins
[[timing.port]]
name = ["tenant_rsp_*", "cfg_*", "bist_valid", "bist_write", "bist_addr*", "bist_data", "bist_clear"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.4054]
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
input_ns = [0.0, 0.4054]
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
