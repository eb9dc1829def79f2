source /opt/signoff/sdc.tcl

set_load 10 [all_outputs]
set core [at_mean_arrival clk]

# The header stream comes from the die's south pins through the top's port
# buffers, and gets the top's budget outside the die and 60 ps for the
# buffer and its wire. The top repairs hold between its pins and the lane's
# in its port rows, so the lane pads nothing beyond a minimum of 0.
set stream_budget [expr {min(0.4351 * $period, 300.0) + 60}]
set stream_in [get_ports {hdr_valid hdr_last hdr_data* hdr_tenant* hdr_length*}]
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# ports to registers of the top, three quarters of the period outside the lane
set level_budget [expr {0.75 * $period}]
set top_in [get_ports bist_mode]
set top_out [get_ports {tenant_req_* vec_valid vec_data* vec_meta* bist_fail*}]
set_input_delay {*}$core -max $level_budget $top_in
set_input_delay {*}$core -min 0 $top_in
set_output_delay {*}$core -max $level_budget $top_out
set_output_delay {*}$core -min 0 $top_out

# The merge credits 8 ps at its vector inputs. The output registers
# reached these pins 23 to 27 ps after the mean clock arrival at FF without
# padding, and the check adds the 8 ps hold uncertainty to the 8. At 12 ps
# the repair padded them and setup at these pins fell to 0.3 ps.
set_output_delay {*}$core -min -8 [get_ports {vec_valid vec_data* vec_meta*}]

# The tenant response, the configuration writes, the credit return and the
# memory test fabric go straight into registers at the lane's pins, whose
# clocks sit up to 30 ps off the mean arrival. A quarter of the period was
# too little for that in the first routed runs, and a port buffer and a
# register take the same time at any period, so the lane keeps a fixed
# 199.6 ps after the setup uncertainty. The top and the merge drive these
# pins from their own registers and keep the rest for the clock to output
# and the wire.
set registered_budget [expr {$period - 20 - 199.6}]
set registered_in [get_ports {tenant_rsp_* cfg_* vec_credit bist_valid bist_write bist_addr* bist_data bist_clear}]
set_input_delay {*}$core -max $registered_budget $registered_in

# The top launches all but vec_credit from registers at the lane's pins,
# which take at least 20 ps from their clock to the pin at FF. The credit
# comes from the merge, whose clock group stands up to 29 ps from the lanes'
# at SS, so it gets no such credit. The top's own run checks hold at these
# pins against the lane's views.
set top_registered [get_ports {tenant_rsp_* cfg_* bist_valid bist_write bist_addr* bist_data bist_clear}]
set_input_delay {*}$core -min 20 $top_registered
set_input_delay {*}$core -min 0 [get_ports vec_credit]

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
