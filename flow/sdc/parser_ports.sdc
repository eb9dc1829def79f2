source /opt/signoff/sdc.tcl

set_load 5 [all_outputs]
set_load 10 [get_ports {vec_valid vec_data* vec_meta*}]
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# header streams, south edge
set stream_in [get_ports {hdr*_valid hdr*_last hdr*_data* hdr*_tenant* hdr*_length*}]
set_input_delay {*}$core -max 300 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 300 [get_ports hdr*_ready]
set_output_delay {*}$core -min 0 [get_ports hdr*_ready]

# vector out and credit, north edge
set vector_out [get_ports {vec_valid vec_data* vec_meta*}]
set_output_delay {*}$core -max 450 $vector_out
set_output_delay {*}$core -min 0 $vector_out
set_input_delay {*}$core -max 450 [get_ports vec_credit]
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
