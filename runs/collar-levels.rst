Collar levels in synthesis and layout
=====================================

``make collar-check`` on the routed netlists of the first pass::

  fakeram_256x64 addr_in: 32 over the limit, worst 2 collar levels at
    u_loop.u_bank0.u_macro/addr_in[7]: _052498_ (AND2x2_ASAP7_75t_R) > _052885_ (OAI21x1_ASAP7_75t_SL)
  COLLAR FAIL parser_lane: 11 findings against at most 1 collar level on a macro input and none on read data
  COLLAR FAIL parser_merge: 4 findings against at most 1 collar level on a macro input and none on read data
  COLLAR PASS parser: at most 1 collar level on 78 macro inputs, none on 64 read-data pins

The four transition banks, and likewise the nine reorder macros, read the
same functional signals, and their collars' registers are equal. Synthesis
shares the test select across them: ``AND2(bank_commit, ~bist_mode)`` is
pushed into the shared ``bank_commit`` select, and each macro then sees two
gated cells in series. Keeping the wrappers' wires (a ``keep`` attribute in
a scratch copy of the RTL) did not help (400 and 126 pins over).

The trial kept each collar's mux outputs and mode selects as nets of their
own in synthesis (dont-touch on the wrappers' ``macro_*``, ``functional``
and ``testing`` nets), so that each macro got its own mux cell. On the
synthesized netlists, with the project's flags:

.. list-table::
   :header-rows: 1

   * - level
     - inputs over one level, before
     - after
     - cells before, after
     - bank or reorder address slack in synthesis (ps), before, after
   * - lane
     - 407 of 2,050
     - 0
     - 50,973, 51,192
     - -31.8, -43.1
   * - merge
     - 138 of 720
     - 0
     - 16,715, 16,973
     - +76.4, +17.6
   * - top
     - 0 of 78
     - 0
     - 5,193, 5,536
     - -50.7, -79.5

Every bank got its own copy of the hash, and the bank address cones grew
from 298 to 719 cells. Over eight synthesis seeds the bank address lost
30 ps on average, and two lane seeds still left one input at two levels
(``ren_in`` of a vector-buffer macro and ``we_in`` of the extract
instruction macro, whose enables already carry ``~bist_mode`` in the RTL
ahead of the collar). The equivalence proof passed on all three trial
netlists. No layout was run with it.

The trial was not taken: the parse loop through the banks is the lane's
critical recurrence, whose routed setup slack stands at a few picoseconds,
and the result depends on the seed. The rule stays open for the lane and
the merge in ``signoff/pending``, with their counts.

The fix taken
-------------

A second trial kept each memory wrapper's boundary instead (``set_dont_touch``
on the wrapper instance that holds a ``u_collar``), so that synthesis cannot
fold the test select into a select that several macros share, and took
``bist_mode`` out of the read enables of the lane's vector buffer and the
merge's reorder buffer, which carried it ahead of their collar. On the
synthesized netlists over four seeds each:

.. list-table::
   :header-rows: 1

   * - level
     - inputs over one level
     - bank or reorder address slack in synthesis (ps), seeds 0 to 3
   * - lane
     - 0 at every seed
     - +5.1, +10.5, -12.9, -8.2 (before: -31.8, -27.2, -1.4 on three seeds)
   * - merge
     - 0 at every seed
     - +103.2 and up

The wrapper boundary alone, without the RTL change, left the merge with 9
inputs over at seed 0. Both are taken (commits ``997ff37`` and ``75288a7``).
In the first layout with them, the lane's repair at global routing split the
collar cell of two ``u_bank0`` address bits into an AND2 and an OR2 (``make
collar-check``: 2 inputs over). From global routing on, the layout now keeps
the first cell in front of each macro input as it is (``collar_keep.tcl``,
2,074 cells in the lane, 1,296 in the merge). On the routed netlists of
that build::

  COLLAR PASS parser_lane: at most 1 collar level on 2050 macro inputs, none on 1388 read-data pins
  COLLAR PASS parser_merge: at most 1 collar level on 720 macro inputs, none on 576 read-data pins
  COLLAR PASS parser: at most 1 collar level on 78 macro inputs, none on 64 read-data pins

The lane's setup slack in sign-off's timing (``--only slack``) went from
+3.7 ps to +17.3 ps at SS, hold +7.1 ps; the merge's from +3.8 to +5.3 ps,
hold +5.7 ps. The lane has 51,856 synthesized cells (50,973 before) and its
die grew from 142.34 to 142.78 um in width.
