First whole sign-off pass
=========================

Each level was routed to GDS from the full RTL with its scan chains, clock
tree and ECO stage, and the sign-off command ran whole on it with
``--record``, one level at a time, in the modes func, mbist and shift at
the SS, TT and FF corners. The console output of each run is kept in
runs/signoff/, and the recorded figures in runs/signoff.csv. Every item that
failed stands in signoff/pending with its figure.

Verdicts
--------

=============  ========  ==========================================
level          verdict   failed items
=============  ========  ==========================================
parser_lane    FAIL      electrical: slew at SS, 14 pins
parser_merge   FAIL      slack: setup at SS in func and mbist
parser         FAIL      @TOPFAIL@
=============  ========  ==========================================

With signoff/pending in place the lane and the merge read SIGNOFF OPEN.

Slack
-----

Worst setup and hold slack in ps, setup/hold, from the recorded figures.

=============  ======  =============  =============  =============
level          mode    SS             TT             FF
=============  ======  =============  =============  =============
parser_lane    func    +3.8/+17.8     +64.3/+11.0    +85.2/+4.7
parser_lane    mbist   +3.8/+17.8     +64.3/+11.0    +85.2/+4.7
parser_lane    shift   +2063/+17.8    +2177/+11.0    +2234/+5.5
parser_merge   func    -9.3/+13.3     +37.8/+11.8    +60.9/+6.4
parser_merge   mbist   -9.3/+13.3     +37.8/+11.8    +60.9/+6.4
parser_merge   shift   +2164/+13.3    +2256/+11.8    +2312/+6.4
@TOPSLACK@
=============  ======  =============  =============  =============

The merge's misses are 28 configuration and vector-word input paths, the
worst::

  fail setup/func/SS: -0.009275 ns (at least 0), cfg_addr[6] to
  cfg_addr_pin[6]$_DFF_P_/D; 28 of 8249 endpoints miss, by 0.1399 ns in all

The lane's slew misses are on one repair chain::

  fail slew/func/SS: 14 pins over; worst rebuffer8543/A 0.3358 ns
  (at most 0.32), rebuffer8542/A 0.3357 ns (at most 0.32)

The ECO stage's own extraction read both inside their limits, so it
repaired neither. Its extraction and the sign-off command's differ by a few
picoseconds at these endpoints.

Layout and power
----------------

=============  =========  ========  =======  =======  ========  ========
level          cells      util. %   router   DRC      LVS       IR drop
                                    faults   markers  opens     %
=============  =========  ========  =======  =======  ========  ========
parser_lane    71,078     68.4      0        0        0         0.96
parser_merge   30,431     74.9      0        0        0         0.62
@TOPLAYOUT@
=============  =========  ========  =======  =======  ========  ========

The DRC deck ran 258 rules on a sample of windows and judged no marker; the
kit has no LVS deck, so the check traced the GDS's metal and vias to the
cells' pins. IR drop is static, with the partitions fed at their M6 pins.
Coverage over all bench runs: lane 98.5% of lines and 96.5% of branches,
merge 100% of both@TOPCOV@. Mutant scores: 93.3% at every level.

Own checks
----------

``make check-routed`` passes at every level: pins, macros, layers, the
channels (10.58 um between lanes, 10.5 um to the north band) and the scan
chains (lane 16 of 1,067 to 1,068 flops, merge 8 of 940 to 941, top 8 of
214 to 215, each inside its level, the partitions' chains on the top's scan
ports alone). ``make scan-shift`` shifts every chain of the three final
netlists at 100 MHz from a random start state. ``make equiv-final`` proves
the three final netlists equal to the RTL (exit 0, 14 s, 4 s and 4 s), and
``make mbist-netlist-final`` runs the march of all 70 macros on the final
netlists in 2,599 cycles and reports one faulty macro alone. The targets
check, which reads these runs' reports, gave @TARGETS@.

What failed or was left out
---------------------------

The top's die pins for the header streams and the vector output meet the
partitions' pins by straight wires with no buffer, because no cell rows lie
between the die's edge and the partitions; 2,718 ports fail the sign-off
command's port-buffer item. Rows along the south and north edges would let
the top buffer them, at the price of a taller die.
