parser: port rows and buffered die pins
=======================================

In the first pass the lanes and the merge touched the die's edge, so the
2,718 header, vector and credit pins met the partitions' pins by bare wires
that the top could neither buffer nor repair. The top's first whole run
listed them under ``electrical:port_buffers``, and flat timing read hold
-22.0 ps at FF at the merge's vector outputs.

The outline now keeps 5.4 um of rows (``PORT_ROWS_HEIGHT``) between the die's
south edge and the lanes and between the merge and the north edge; 12 of
the 20 rows lie outside the partitions' 2.16 um halo. The 2:1 ratio then
makes the lanes wider and shorter. A buffer on each of the 2,140 stream pins
(about 535 under each 142 um lane) fills about 1.2 rows, and one on each of
the 578 vector and credit pins about 1.1 rows over the 176.5 um merge, so
the rows leave room for the hold buffers that the top now adds there.
``buffer_ports`` puts the buffers in after the floorplan, and a hook after
global placement (``port_buffers.tcl``) moves each one straight above or
below its pin before legalization.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - port rows
   * - die (um)
     - 593.35 x 296.73
     - 605.45 x 302.67
   * - die area (um², limit 185,000)
     - 176,065
     - 183,251
   * - lane (um, area limit 31,800 um²)
     - 139.32 x 223.56
     - 142.34 x 218.70 (31,130 um²)
   * - merge (um, area limit 10,500 um²)
     - 176.53 x 58.32
     - 176.53 x 58.32 (10,295 um²)
   * - channels between lanes, lanes to band (um)
     - 10.58, 10.53
     - 10.58, 10.67
   * - die pins without a top buffer
     - 2,718
     - 0

The routed floorplan check (``make check-routed``) passes on the new top::

  PASS port rows under the lanes, 5.400 um (5.40 planned)
  PASS port rows over u_merge, 5.262 um (5.40 planned)
  PASS header and vector pins each on one buffer (0 not: )
  PASS their buffers in the port rows within 5 um of the pin (0 not: )

and on the first pass's routed top it fails, as it should::

  FAIL port rows under the lanes, 0.000 um (5.40 planned)
  FAIL port rows over u_merge, 0.090 um (5.40 planned)
  FAIL header and vector pins each on one buffer (2718 not: {hdr0_data[0]} ...)

Hold at the die's pins is now repaired by the top. The flow's repair after
the tree and at global routing, with the partitions' hold margin of 10 ps,
put two hold buffers too many on the vector outputs, and the top's ECO then
missed setup at the die's vector pins by up to 88 ps before its repair and
6.9 ps after it. The top now repairs hold only in its ECO on extracted
wires (``HOLD_SLACK_MARGIN`` -200 before it), and its ECO ends at setup
+8.9 ps and hold +5.1 ps in the flow's own timing with the partitions'
views (commit ``37ca60d``).
