parser_merge: scan chain ends
=============================

The first stitch ran each chain down and back up a column strip, so the
first and last flops of a chain could lie far from their scan pins. The
scan ports keep only a quarter of the period inside the merge, and the
last flop of chain 7 drove its scan_out buffer over a long wire::

  u_buffer3.slot0_word[4]$_DFF_P_/QN   slew 395.9   228.7
  scan_out_buffer_7/Y                               369.2
  output external delay                -517.2
  slack (VIOLATED)                     -217.5

Each chain now starts and ends on the flop nearest to its own scan_in and
scan_out pins. The hop from those flops to the strip is flop to flop and
has the whole period.

=========  ======  ======
figure     before  after
=========  ======  ======
WNS, ps    -217.5  +14.4
hold, ps   -10.5   -11.1
=========  ======  ======

Hold at the scan inputs is left to the repair after the clock tree.
