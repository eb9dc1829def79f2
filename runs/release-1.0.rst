Release 1.0
===========

Release 1.0 is the layout of commit ``619ea37``. It was signed off in three
steps on clean clones of the repository, each with an empty ``build``
folder, one sign-off run at a time.

#. ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean clone of
   ``619ea37``. The layout of every level was built from nothing (8.2
   minutes for the whole make), but the sign-off command refused each run
   at once (``SIGNOFF ERROR: CI and releases compare figures with the
   record; write it in a run of your own``), so the project's own checks
   that read the whole runs failed for lack of reports.
#. Whole runs with ``--record`` in that clone, one level at a time. The
   first run of the top was stopped by the kernel's out-of-memory killer
   after 7 minutes, while a CI trial ran beside it. It was run again
   beside the rest of that trial, with the trial's processes marked to be
   killed first, and passed. The record and the logs are commit ``9af3152`` (runs/signoff/,
   runs/signoff.csv).
#. ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
   ``9af3152``, which differs from ``619ea37`` only in documents, records
   and the CI's flat-timing inputs. It builds every level again, runs
   ``signoff run --release`` at each level, then the target, collar and
   flat-timing checks. The whole make took 50.3 minutes (3,017 s), with
   nothing else running, and its output from the first sign-off run on is
   runs/signoff/release-1.0.log. The DEF of every level was byte for byte
   the one of the record's clone and of the CI trial's clone.

Verdicts
--------

::

  SIGNOFF PASS parser_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       23 of 23 items passed, 0 s      (each partition; 24 of 24 at the top)

The sign-off command gives its reason for each check it finds not
applicable: ``frozen`` (the configuration freezes nothing), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no committed view is listed for
comparison) and ``faults`` (no project-specific fault is listed), and
``levels`` at the partitions, which hold no hardened block.

Figures
-------

Worst slack in ps from the release runs, which equal the recorded runs.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - lane, func and mbist
     - +17.3 / +71.0 / +88.7
     - +20.6 / +12.5 / +7.1
   * - lane, shift
     - +2,063.9 / +2,176.1 / +2,234.2
     - +20.6 / +12.5 / +7.1
   * - merge, func and mbist
     - +5.3 / +40.1 / +56.5
     - +14.2 / +10.8 / +5.7
   * - merge, shift
     - +2,164.7 / +2,258.0 / +2,310.7
     - +14.2 / +10.8 / +5.7
   * - top, func and mbist
     - +26.5 / +72.3 / +98.5
     - +0.5 / +0.8 / +1.2
   * - top, shift
     - +591.4 / +624.8 / +641.5
     - +10.1 / +7.5 / +5.9

.. list-table::
   :header-rows: 1

   * - level
     - router
     - DRC, LVS
     - IR VDD, VSS
     - die (um²)
     - routed utilization
     - power (mW)
   * - lane
     - 0
     - passed, passed
     - 0.83%, 0.79%
     - 31,379
     - 68.0%
     - 168.4
   * - merge
     - 0
     - passed, passed
     - 0.61%, 0.74%
     - 10,304
     - 74.8%
     - 100.3
   * - top
     - 0
     - passed, passed
     - 1.36%, 1.50%
     - 184,266
     - 76.5%
     - 790.5 (whole die)

Coverage is 98.5% of lines and 96.5% of branches in the lane, 100% and 100%
in the merge and 99.4% and 98.4% at the top; 93.3% of the drawn mutants are
caught at every level.

Own checks
----------

``make signoff`` then ran the project's checks on those runs' reports::

  overall                  327378   27003     8.25  top and 5 partition copies
  top + parser_lane        VSS          2.285 %  limit 3.0 %
  u_lane0 633.1, u_lane1 633.0, u_lane2 627.7, u_lane3 627.5, u_merge 635.1, top 631.3; spread 7.6 ps
  targets-check: PASS
  COLLAR PASS parser_lane: at most 1 collar level on 2050 macro inputs, none on 1388 read-data pins
  COLLAR PASS parser_merge: at most 1 collar level on 720 macro inputs, none on 576 read-data pins
  COLLAR PASS parser: at most 1 collar level on 78 macro inputs, none on 64 read-data pins
  flat-timing: PASS

Flat timing on the release runs' netlists and parasitics, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, mbist
     - +11.3
     - +6.3
     - +90.4
     - +2.2
   * - shift
     - +591.4
     - +7.7
     - +641.4
     - +3.4

SLVT is 8.25% of the 327,378 placed standard cells (taps, fillers and decaps
left out), against at most 32%.

What was not run
----------------

The release runs the sign-off command's checks and the project's own checks
that ``make signoff`` names. The CI steps that ``make signoff`` does not
include (early sign-off on the placed layouts, the reset X check, the
equivalence proofs of the flow's netlists, the hand-off with its check, the
scan shift and the MBIST march on the final netlists) ran in the CI trial on
a clean clone of ``d8ad0c8``, whose layouts equal those of ``619ea37``: 24
of 24 steps passed in 77 minutes.
