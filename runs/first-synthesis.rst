First synthesis and the choice of EXTRACTORS
============================================

Run DR-8 of the review table. Every level was synthesized at full size with
the slow-corner libraries (LVT, RVT and SLVT mixed freely) and the macros'
typical views, with registers kept. The lane was synthesized at
``EXTRACTORS`` 2, 8 and 10.

.. list-table::
   :header-rows: 1

   * - level
     - ``EXTRACTORS``
     - cells
     - registers
     - planned cells
   * - lane
     - 2
     - 41,769
     - 16,299
     - 65,000
   * - lane
     - 8
     - 48,861
     - 16,887
     - 65,000
   * - lane
     - 10
     - 51,295
     - 17,083
     - 65,000
   * - merge
     -
     - 16,737
     - 7,525
     - 35,000
   * - top, its own logic
     -
     - 5,216
     - 1,716
     - 25,000

At ``EXTRACTORS`` 8 the whole design comes to 4 x 48,861 + 16,737 + 5,216 =
217,400 synthesized cells, against the planned 320,000. Three causes were
found by reading the netlists. The extractors are funnel shifters that share
one byte shift with the key and the length field, so an extractor costs
about 1,200 cells, not the full rotator of the first estimate (2 extractors
save 14.5% of the lane, not a third). The merge's lane buffers are its pin
registers, loaded through clock gates. The top's registers are mostly
narrow control, since the tables live in macros.

``EXTRACTORS`` was set to 10, the accepted value nearest the plan. The
design is then 4 x 51,295 + 16,737 + 5,216 = 227,133 synthesized cells. The
logic was neither padded nor cut, and the planned sizes in the specification
were corrected to these counts. The locked limits keep twice the old
estimates as planned cells (130,000 for the lane, 70,000 for the merge and
50,000 for the top), which the synthesized counts stay well under.

Worst paths of the synthesized netlists at the slow corner, ideal clocks and
no placement: the lane's select of the context's window (fanout 258) at
-3.2 ps before repair, met by 1 ps in synthesis's own layout estimate; the
merge at +38.8 ps; the top at +79 ps. ``signoff run --early`` passed on all
three netlists (SIGNOFF PARTIAL with no failed item).

Not checked in this run: hold, anything after placement, and power.
