Collar levels in synthesis (trial, not taken)
=============================================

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
