Dont-use cells in the final netlists
====================================

The flow's dont-use list bars the kit's smallest cells (``*xp*`` and
``*x1p*``), the flops without a scan twin and the clock gates, which come
from the RTL alone. Release 1.0's final netlists held thousands of barred
cells. ``make dont-use-check`` (``flow/checks/dont_use_check.py``) reads each
level's final netlist and fails on any master of the list, except the
clock-gate cells that the RTL's wrapper places. On release 1.0's netlists
(commit ``619ea37``)::

  dont-use-check parser_lane: FAIL, 7239 of 70628 cells are dont-use masters
      1664 INVxp33_ASAP7_75t_R (e.g. _047964_)
      1395 OAI22xp33_ASAP7_75t_R (e.g. _048268_)
       568 NOR2xp33_ASAP7_75t_R (e.g. _048190_)
       543 HB1xp67_ASAP7_75t_R (e.g. hold14680)
  dont-use-check parser_merge: FAIL, 3913 of 30192 cells are dont-use masters
  dont-use-check parser: FAIL, 1508 of 14749 cells are dont-use masters
       551 HB1xp67_ASAP7_75t_R (e.g. input114)
       389 HB1xp67_ASAP7_75t_L (e.g. input1006)

Cause
-----

Synthesis and every stage of the flow that sets the list itself leave no
barred cell. The placement repair stage (3_6) runs timing repair in a
session that sets no dont-use list, and the count of barred cells jumps
there: 8,185 in the lane, 4,346 in the merge and 2,953 at the top. The
repair sized cells down to the barred ``xp`` variants and turned 568 of the
lane's 659 input port buffers, and 920 of the top's die-pin buffers, into
``HB1xp67``. The floorplan stage's setup repair has no list either, though
it left no barred cell in this design. Later stages set the list and only
size such cells away.

Fix
---

The placement repair takes the list from a hook ahead of its repair
(``flow/scripts/place_repair_pre.tcl``), and the floorplan from
``flow/scripts/outline.tcl``. With the layout otherwise unchanged (a build
of commit ``70097f2``), every level passed::

  dont-use-check parser_lane: pass, 72457 cells, none of a dont-use master
  dont-use-check parser_merge: pass, 32150 cells, none of a dont-use master
  dont-use-check parser: pass, 14637 cells, none of a dont-use master

The lane and the merge gained 1,829 and 1,958 cells, since the barred small
cells were replaced by larger ones, and the lane's worst setup slack in
the flow's own final timing fell from 9.4 to 6.8 ps. CI runs the check
after the layout.
