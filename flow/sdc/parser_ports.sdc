source /opt/signoff/sdc.tcl

set_load 5 [all_outputs]
set_load 10 [get_ports {vec_valid vec_data* vec_meta*}]
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# header streams, south edge
# The arbiters keep 43.51% of the period, but at most the 300 ps given for
# 1.45 GHz, since 43.51% of 689.6 ps is 300.05 ps.
set stream_budget [expr {min(0.4351 * $period, 300.0)}]
set stream_in [get_ports {hdr*_valid hdr*_last hdr*_data* hdr*_tenant* hdr*_length*}]
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget [get_ports hdr*_ready]
set_output_delay {*}$core -min 0 [get_ports hdr*_ready]

# vector out and credit, north edge
# Stage 0 keeps 65.26% of the period, but at most the 450 ps given for
# 1.45 GHz, since 65.26% of 689.6 ps is 450.03 ps.
set vector_budget [expr {min(0.6526 * $period, 450.0)}]
set vector_out [get_ports {vec_valid vec_data* vec_meta*}]
set_output_delay {*}$core -max $vector_budget $vector_out
set_output_delay {*}$core -min 0 $vector_out
set_input_delay {*}$core -max $vector_budget [get_ports vec_credit]
set_input_delay {*}$core -min 0 [get_ports vec_credit]

# AXI4-Lite, half of axi_clk (one period of clk) outside
set axi_budget $period
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max $axi_budget $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max $axi_budget $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# clock phase, memory test and scan pins, half of clk outside
set pin_budget [expr {0.5 * $period}]
set west_in [get_ports {axi_phase bist_mode test_mode scan_en scan_in*}]
set west_out [get_ports {bist_done bist_fail scan_out*}]
set_input_delay {*}$core -max $pin_budget $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max $pin_budget $west_out
set_output_delay {*}$core -min 0 $west_out

source [file join [file dirname [info script]] parser_reset.sdc]
