parser_lane: memory clock pins on the register tree
===================================================

At first, the memories' clock pins were put on the nearest leaf net of the
register tree. A memory clock pin takes 25 fF, and two vector macros on one
leaf slowed that leaf and its registers::

  clkbuf_leaf_160_clk/Y  fanout 42  cap 128.3  slew 217.2  388.5
  vec_data[99] (output)  slack -63.5

Each memory now has a BUFx12 of its own on the net that feeds the nearest
leaf buffer, so it is clocked at about the time of the registers. Hold
repair may also place more buffers (-max_buffer_percent 40), because most
of the lane's inputs need one.

=========  ===================  ====================
figure     memories on a leaf   own buffer
=========  ===================  ====================
WNS, ps    -63.5                +0.2
TNS, ps    -6692.3              0.0
hold, ps   +0.9                 -20.8 (TNS -513)
=========  ===================  ====================

The tree builder reported 305.7 to 324.9 ps of insertion and 19.2 ps of
skew, with a largest register slew of 46.2 ps. The hold that was left was
repaired during global routing.
