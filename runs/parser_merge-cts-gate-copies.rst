parser_merge: clock gate copies (failed, reverted)
==================================================

After the tree, the worst merge path runs from the port lane0_valid to the
enable of a clock gate. The gate is clocked about 150 ps before its
registers, and the port keeps a quarter of the period inside::

  242.7 source latency u_buffer1.arrived$_DFF_P_/CLK
  -80.2 target latency u_west.u_gate.u_cell/CLK
  The worst path runs from lane0_valid to u_buffer0.u_gate1.u_cell/ENA,
  with slack -151.247

One trial copied each gate once for each group of 24 registers and placed
the copy among them. The copies were still clocked about 90 ps before
their registers, ICGx2 needs 62 ps of setup, and every copy became an
endpoint of its own.

=========  ========  ===========
figure     one gate  gate copies
=========  ========  ===========
WNS, ps    -151.2    -133.6
TNS, ps    -2888     -29209
=========  ========  ===========

The copies were taken out again. The enable budget of the lane*_valid
ports is a matter for the constraints and is unresolved.
