Credit return window
====================

The die's ``vec_credit`` input has the largest share of release 2.0's open
work: every layout built at 625 ps so far missed the 1.45 GHz grade there,
in the merge's own sign-off, the top's own sign-off or flat timing. This
record gives the trials of 2026-12-26 on layouts built at 625 ps, the
window that each timing context leaves, and why none of them closed it.

Runs
----

Every trial below built all three levels with ``make ci-layout`` at eight
threads in a build folder of its own (the lane at 625 ps is the same
layout in all ``int`` trials, final DEF ``c0fc458f...``), then ran
``signoff run LEVEL.toml --only slack`` at 689.6 ps and ``LEVEL_1g6.toml
--only slack`` at 625 ps, and ``make flat-timing CORE_PERIOD_PS=689.6`` on
those runs' netlists and extraction, unless a row names the flow's own
extraction. The commits are in the history (branches merged without their
changes); no trial's flow is on main.

All trials start from the flow of commit ``91513ff`` with the 625 ps build
and its three ECO steps (``9e6977d``), the collar cells kept from the tree
stage's repair (``d46175e``), the clock-tree changes of runs/clock-slew.rst
(``7fb9f74``) and the power grid of runs/power-grid-1g6.rst (``4727d2f``).

.. list-table:: Slack at ``vec_credit`` in ps (setup at SS at 689.6 ps / hold)
   :header-rows: 1

   * - trial
     - change
     - merge's own run
     - top's own run
     - flat timing
   * - 1
     - none
     - +9.6 (the level's worst setup) / -1.0 at FF
     - not run
     - +6.1 / -2.1 (flow's extraction)
   * - 2
     - credit register's clock from a chain of nine RVT buffers at the
       merge's clock pin (``664c366``)
     - +1.9 / +26.0 at FF
     - +3.5 / +23.7 at FF
     - -13.4 / +32.7; vector outputs' hold -2.9
   * - 3
     - a tenth buffer in that chain
     - +10.7 (the level's worst setup) / -11.0 at SS
     - not run
     - +0.4 / +15.5 (flow's extraction)
   * - 4
     - trial 2, the top's vector-output hold padded against 20 ps and
       ``vec_credit``'s against 10 ps below the budget
     - as trial 2
     - -9.6 (the level's worst setup)
     - -25.9 / vector outputs met
   * - 5
     - trial 2, ``vec_credit``'s hold credited 30 ps in the top's flow
     - as trial 2
     - +3.0 (the level's worst setup) / -5.7 at SS
     - -1.4 / -0.2 (``cfg_outstanding`` into the top)
   * - 6
     - no chain; both layout flows time ``vec_credit``'s setup with the
       room it has at 689.6 ps (``0293ae2``)
     - +12.6 / -7.2 at FF
     - +10.6 / -1.4 at SS
     - -4.5
   * - 7
     - trial 6 without the merge's credit path kept from the repairs
     - +3.1 / -0.7 at FF
     - -5.2 / +2.8
     - -17.5
   * - 8
     - the flow of ``91513ff`` at 689.6 ps with the clock-tree and grid
       changes only (``3839575``, ``5612a87``, ``75b09a5``)
     - +17.7 / -14.1 at FF
     - -2.2 / -6.2 at FF
     - -7.3 / -3.9 at FF; ``vec_valid`` setup -5.8
   * - 9
     - the credit's pin register moved from the merge into the top, beside
       the die pin, the loop's cycle count unchanged (``def82fe``)
     - -24.6 at the credit count (the register budget's 199.6 ps inside)
     - +5.8 (the level's worst setup) / -16.7 at FF
     - -5.3 / -14.1 at FF

The lane built at 625 ps read +6.7 ps at 689.6 ps and -3.4 ps at 625 ps
(bank 1's read into ``entry4``), with hold +4.8 ps. Trial 9's RTL passed
the sign-off command's lock, design, bench, coverage and mutant checks on
all three levels.

The window
----------

Setup at SS and hold at FF of one path add up to a window that no data
path delay can widen: delay added for hold costs setup at the ratio of
its cells' delay between the corners (2.0 to 2.4 for the RVT and SLVT
buffers that the repairs use). The die budget is locked at 450 ps
outside and 0 ps as the minimum, counted from a reference register at
the mean clock arrival, and OpenSTA takes no reconvergence credit between
that reference and the capturing register. In trial 9's flat timing the
window at 689.6 ps reads -19.5 ps:

* 174.3 ps: the period less the budget, the uncertainty (28 ps) and the
  register's setup and hold times (29.3 and 8.1 ps);
* less 138 ps of clock: the reference (a lane register behind an RVT
  clock gate, 682 ps late at SS, 374 ps early at FF) against the capturing
  register (599 ps early at SS, 429 ps late at FF), of which about 104 ps
  is the 5% derate on both insertions and the rest their different
  growth from FF to SS;
* less 56.5 ps: the data path's growth from FF to SS, five hold buffers
  and an AND2 that take 56 ps at FF.

The top's own run on the partitions' views leaves about the same: in
trial 7, at SS alone, setup and hold added up to +2.6 ps, of which the
merge's view took 78.3 ps (its internal clock and data spread and the
register's times), the top's reference 77 ps and the top's clock to the
merge's pin 49 ps. At 625 ps every context has 22.45 ps less (64.6 ps of
period less the budget's 42.15 ps).

Every trial moved slack between the contexts rather than widening the
window: the chain gave the merge's own run 28 ps of window but made the
register late at SS, where the top's run then missed hold once the top's
port buffer was faster (trial 5); the top's register (trial 9) left the
same 138 ps of clock and took five hold buffers. The flows read the
window 8 to 17 ps apart from sign-off's: the top's ECO read ``vec_credit``
hold 7.6 ps worse than the top's sign-off and 16.6 ps worse than flat
timing, and the merge's ECO 5.6 ps better than its sign-off.

What limits it
--------------

The window is set by the clock insertion (about 650 ps at SS to every
level's registers) under the 5% derate on both sides. What would widen it
is a shorter insertion at the top (each 100 ps less on both sides gives
about 10 ps at SS and 6 ps at FF), or a reconvergence credit between the
reference and the capturing register, which the timer does not give an
input delay. A budget at the die with a minimum above 0 would need the
locked limits to change. Until one of these is in, the 625 ps layout
cannot hold the 1.45 GHz grade at ``vec_credit``, so main keeps the flow of
``91513ff``, built at 689.6 ps, and the credit return at 625 ps stays
listed in signoff/pending.
