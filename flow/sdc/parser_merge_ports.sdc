source /opt/signoff/sdc.tcl

set_load 10 [all_outputs]
set core [at_mean_arrival clk]

# Vector out and credit reach the die's north pins through the top's port
# buffers, and get the top's budget outside the die and 60 ps for the
# buffer and its wire. The top repairs hold there in its port rows. With
# the merge's hold padding of 15 ps on these pins, the top missed setup at
# the die's vector pins by 6.9 ps after its ECO.
set vector_budget [expr {min(0.6526 * $period, 450.0)}]
set vector_out [get_ports {vec_valid vec_data* vec_meta*}]
set_output_delay {*}$core -max [expr {$vector_budget + 60}] $vector_out
set_output_delay {*}$core -min 0 $vector_out
# vec_credit gets 30 ps less inside than the vector outputs. The die's
# input delay counts from a top register's clock, so flat timing takes the
# 5% derate on the whole insertion (about 650 ps) on both sides with no
# reconvergence credit, where the merge alone counts from its own 230 ps:
# at 1.45 GHz with 510 ps the merge met it by 6.1 ps and flat timing missed
# it by 17.9 ps.
set_input_delay {*}$core -max [expr {$vector_budget + 90}] [get_ports vec_credit]
set_input_delay {*}$core -min 0 [get_ports vec_credit]

# ports to registers of the lanes and the top, three quarters of the period
# outside the merge
set level_budget [expr {0.75 * $period}]
set level_in [get_ports bist_mode]
set level_out [get_ports {lane*_credit free_valid free_port* cfg_outstanding* bist_fail*}]
set_input_delay {*}$core -max $level_budget $level_in
set_input_delay {*}$core -min 0 $level_in
set_output_delay {*}$core -max $level_budget $level_out
set_output_delay {*}$core -min 0 $level_out

# lane<i>_valid enables the clock gates of the lane's two pin slots. The
# gates sit at the root of their 576 registers' subtree and are clocked
# about 150 ps before them, so the enable keeps 349.6 ps inside the merge
# after the setup uncertainty, at every period. The lane drives the pin
# from its output register and keeps a quarter of the period, as for every
# port between levels, and the top's wire takes the rest.
set valid_budget [expr {$period - 20 - 349.6}]
set_input_delay {*}$core -max $valid_budget [get_ports lane*_valid]
set_input_delay {*}$core -min 0 [get_ports lane*_valid]

# The lanes' vector words go into the pin slots, whose clock-gated
# registers are clocked up to 30 ps before the mean arrival. The lanes
# drive them from output registers, so the merge keeps 199.6 ps after the
# setup uncertainty at every period, as the lane does at its registered
# inputs, and the top's wire from a lane's pin takes the rest.
set registered_budget [expr {$period - 20 - 199.6}]
set_input_delay {*}$core -max $registered_budget [get_ports {lane*_data* lane*_meta*}]
# The lanes' output registers launch these. Each lane's budget keeps at
# least 16 ps from its clock to these pins at FF, and its output registers
# reach them 23 to 27 ps after its mean arrival; the top's wire from a
# lane's pin to the merge's adds its own delay, and the top balances the
# partitions' clock groups to within 7 ps at FF. 20 ps are credited. Flat
# timing, which joins the levels' netlists, checks the credit on every
# build: with 8 ps credited it read at least 35.4 ps of hold at FF at these
# pin slots, behind 4,700 hold buffers.
set_input_delay {*}$core -min 20 [get_ports {lane*_data* lane*_meta*}]

# the configuration writes and the memory test fabric, registered at the
# pins as in the lane
set registered_in [get_ports {cfg_valid cfg_addr* cfg_wdata* bist_valid bist_write bist_addr* bist_data bist_clear}]
set_input_delay {*}$core -max $registered_budget $registered_in
# The top launches these from registers placed at the partition's pins,
# which take at least 20 ps from their clock to the pin at FF (23.1 ps seen
# in flat timing). At a minimum of 0 the hold repair put three BUFx4 (123 ps
# at SS) after the merge's cfg_addr buffer, and its setup then missed by
# 9.3 ps. The top's own run checks hold at these pins against the
# partitions' views.
set_input_delay {*}$core -min 20 $registered_in

# scan pins, wired straight to the die's west pins
set scan_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $level_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $level_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# the top places each partition's reset register next to its rst_n pin, so
# a quarter of the period covers that register and its wire, and the merge's
# reset fanout gets the rest
set reset_budget [expr {0.25 * $period}]
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
