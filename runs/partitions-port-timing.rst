Partitions: timing at the ports after routing
=============================================

The first routed lane met setup everywhere but missed hold at 56 input
paths at the slow corner. Every miss ran from a port straight into a pin
register whose clock arrived later than the mean arrival that the port
budgets count from::

  cfg_addr[5] (in)                   0.2670
  input114/Y (BUFx2_ASAP7_75t_SL)    0.2950
  u_config.address[5]$_DFF_P_/D      0.2982   data arrival
  u_config.address[5]$_DFF_P_/CLK    0.3080
  slack (VIOLATED)                  -0.0239

The flow repairs hold against estimated wires, so it was given a margin at
the input pins alone (a minimum input delay below the budget's 0 in the
flow's constraints). At 30 ps the hold buffers took the setup time of the
same paths: the lane then missed setup by 32 ps and the merge by 37 ps,
where the merge's pin slots are clocked about 30 ps before the mean. The
margin was set to 15 ps, and an ECO stage on the routed database now
repairs hold and setup against extracted wires at the budget's own 0.

That left setup misses of 25 to 27 ps at registers that capture a port
directly: the lane's tenant response, configuration and test-fabric
registers and the merge's slots. Those ports are driven from registers at
the other end, so their receiving side now takes 199.6 ps instead of 152.4
ps (input delay 470 ps; see the partition budgets document). Setup on scan
inputs is no longer timed in the functional and memory-test modes, where
scan_en holds them unselected.

=====================================  ==========  ==========  ==========
run                                    lane setup  lane hold   merge setup
=====================================  ==========  ==========  ==========
no margin (sign-off)                   met         -23.9 ps    n/a
30 ps margin (sign-off)                -32.1 ps    -4.1 ps     -36.6 ps
15 ps margin, ECO, 470 ps for          -25.0 ps    -5.8 ps     -0.1 ps
tenant and configuration (sign-off;
merge from the ECO's own report)
=====================================  ==========  ==========  ==========

Sign-off runs: build/runs/lane-full-1, lane-3-quick, merge-3-quick and
lane-6-quick (slack groups only). The result with the test-fabric ports
and the scan exceptions is in the whole runs of each partition.
