Two builds of one commit
========================

In the first pass the CI build of a commit and the whole sign-off run of
the same commit disagreed at ``vec_credit`` into the merge: the whole run
read setup -6.7 ps, the CI build hold -14.3 ps.

Cause
-----

The whole runs of the first pass read a local tree in which, after a
floorplan script had changed, the later stages of the partitions were not
redone: their results were given new dates in stage order instead, to save
the rebuild. The layouts that sign-off read were therefore built from older
scripts than the commit held, while the CI build on a clean clone redid
every stage from the committed inputs. Thread counts are pinned in each
level's settings, every input is in the checkout or the installed tools, and
the same tool versions ran both builds, so the difference came from that
tree alone.

Fix and check
-------------

Since then every layout has been built by ``make`` from the content of its
inputs, with no stage advanced by hand. A trial of ``make ci`` on a clean
clone of commit ``c98cdc1`` (its own ``build`` folder, empty ``HOME``) built
every level again while the local tree built the same commit. The routed
layouts and final netlists of the two builds are identical:

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.def``, SHA-256 (first 16 digits)
     - ``6_final.v``
   * - parser_lane
     - 942d062f0fdddab6 in both
     - bf5f602ba5c37bcd in both
   * - parser_merge
     - 67a52f25dc483875 in both
     - 2ab18794a6a91b5a in both
   * - parser
     - 72f15e23fbea3bdc in both
     - 5921667aba22c288 in both

The GDS files differ in their header's date alone, which the partitions'
sign-off runs record. A partition's whole run therefore counts for the top's
``levels`` check only while its GDS is not written again.

That trial passed all 24 steps of ``make ci`` in 74 minutes (user time 272
minutes), while the whole sign-off runs of the same build ran beside it on
the same machine; the first pass's trial took 61 minutes alone.
