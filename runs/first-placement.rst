First placement at every level
==============================

The three levels were floorplanned from their synthesized netlists at
``EXTRACTORS`` 10, scan flops swapped in after the floorplan, and placed with
timing repair at the slow and fast corners. Clocks were ideal. A trial global
route followed each placement to judge congestion.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization placed
     - setup WNS (ps)
     - hold WNS (ps)
     - trial overflow
     - wire (mm)
   * - lane
     - 139.32 x 223.56
     - 64.5%
     - +25.8
     - +1.8
     - 100
     - 697
   * - merge
     - 176.58 x 58.32
     - 67.2%
     - +21.7
     - +2.1
     - 58
     - 311
   * - top
     - 593.35 x 296.73
     - not sized by utilization
     - +65.9
     - +2.7
     - 1
     - 410

Merge band
----------

The first merge, in the planned 40.5 um band, overflowed by 23,324 tracks
with M6 at 89%. The picture showed the cause: the four 578-bit lane buses had
to cross a row of macros that filled 88% of the band's height. The band was
raised to 58.32 um, lanes 2 and 3 were mirrored so that every lane's vector
port faces the merge, and the lane's vector port moved to the east end of
its north edge. Overflow fell to 58 and wire length from 404 to 311 mm.

Top header paths
----------------

The header stream paths of the top were at -2.8 ps because port buffers and
repair buffers were placed far away in the channels, where the top has rows,
instead of on the straight line from pin to lane. The top's straight
pin-to-pin nets now carry no port buffer and are kept from repair, and the
check of the floorplan tests that they stay straight.

Bank placement
--------------

Moving the two bank stacks up under the vector row gave +10.8 ps and
overflow 101, against +16.1 ps and 81 with the banks beside the loop
registers. The worst loop path is set by logic depth and an 86 ps hold buffer
on the bank address (the macros need about 50 ps of hold), not by distance,
so the banks stayed beside the loop.

Worst paths
-----------

* lane: ``u_stream.tenant_req_valid`` to its port, +25.8 ps; the loop's hash
  into the bank address is the worst internal path
* merge: ``lane3_valid`` to ``u_buffer3.write_slot``, +21.7 ps;
  ``vec_data_n[428]`` to ``vec_data[428]``, +22.0 ps
* top: the dispatch queue's ``occupied[0]`` into ``u_tenant_table``, +65.9 ps

``signoff run --early`` on each placed DEF gave SIGNOFF PARTIAL with every
item passing. The lane's hot spot beside the ``u_header_high`` pins (111%)
and hold slack under 2 ps there were left for the routing stage. No clock
tree, no routing and no IR drop were judged in this run.
