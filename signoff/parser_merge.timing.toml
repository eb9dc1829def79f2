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
# these pins, and the lanes' vector words reach the slots 20 ps or more
# after the merge's clock (Partition budgets; flat timing checks it)
[[timing.port]]
name = ["lane*_data*", "lane*_meta*"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lane*_data*", "lane*_meta*"]
modes = ["shift"]
input_ns = [0.020, 7.5]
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
