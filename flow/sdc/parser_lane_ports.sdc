source /opt/signoff/sdc.tcl

set_load 10 [all_outputs]
set core [at_mean_arrival clk]

# header stream, wired straight from the die's south pins, gets the top's
# 300 ps outside the die and 60 ps for the top's port buffer and wire
set stream_in [get_ports {hdr_valid hdr_last hdr_data* hdr_tenant* hdr_length*}]
set_input_delay {*}$core -max 360 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 360 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# ports to registers of the top, three quarters of the period outside the lane
set level_budget [expr {0.75 * $period}]
set top_in [get_ports {tenant_rsp_* cfg_* vec_credit bist_mode bist_valid bist_write bist_addr* bist_data bist_clear}]
set top_out [get_ports {tenant_req_* vec_valid vec_data* vec_meta* bist_fail*}]
set_input_delay {*}$core -max $level_budget $top_in
set_input_delay {*}$core -min 0 $top_in
set_output_delay {*}$core -max $level_budget $top_out
set_output_delay {*}$core -min 0 $top_out

# scan pins, wired straight to the die's west pins
set scan_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $level_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $level_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# the top places each partition's reset register next to its rst_n pin, so
# a quarter of the period covers that register and its wire, and the lane's
# reset fanout gets the rest
set reset_budget [expr {0.25 * $period}]
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
