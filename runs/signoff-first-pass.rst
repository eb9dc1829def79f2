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
parser         FAIL      electrical: port buffers; slack: setup at SS;
                         ir; crossings: other/rst_n; levels
=============  ========  ==========================================

With signoff/pending in place the lane and the merge read SIGNOFF OPEN.
The top's crossing item other/rst_n failed on an entry for the shift mode
that matched no crossing once the synchronizer's first stage stood before
its second stage in the chain; the entry was removed, and
``signoff run signoff/parser.toml --only crossings`` then passed
(build/runs/top-crossings-2). The top's whole run was not repeated.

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
parser         func    -6.7/+0.7      +43.3/+12.5    +71.3/+1.7
parser         mbist   -6.7/+0.7      +43.3/+12.5    +71.3/+1.7
parser         shift   +621/+9.0      +644/+15.6     +654/+6.3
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
parser         13,050     79.5      0        0        0         8.92
=============  =========  ========  =======  =======  ========  ========

The DRC deck ran 258 rules on a sample of windows and judged no marker; the
kit has no LVS deck, so the check traced the GDS's metal and vias to the
cells' pins. IR drop is static, with the partitions fed at their M6 pins.
Coverage over all bench runs: lane 98.5% of lines and 96.5% of branches,
merge 100% of both, top 99.4% and 98.4%. Mutant scores: 93.3% at every level.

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
check, which reads these runs' reports, gave an SLVT share of 8.1% in the lane, 9.5% in the merge, 13.7% in the top
and 8.5% over the whole die (327,793 placed cells with the four lane
copies), register groups of all levels within 18.6 ps of each other at the
slow corner, and no clock-path slew limit in the constraints to check. It
failed on the top's IR drop and on the sums of the top's and each
partition's drop (up to 9.9%).

Flat timing
-----------

``make flat-timing`` reads each level's final netlist and extracted
parasitics at their instance paths, with each partition's mode pins held as
its own constraints hold them. Against the top's own run, which times the
partitions by their views:

=============  ===================  ===================
mode, corner   flat setup/hold ps   top's own setup/hold
=============  ===================  ===================
func SS        -5.9 / -6.8          -6.7 / +0.7
func FF        +70.0 / -22.0        +71.3 / +1.7
shift SS       met / -4.0           +621 / +9.0
shift FF       met / -20.5          +654 / +6.3
=============  ===================  ===================

The flat misses lie at the merge's die-facing pins: its vector outputs'
hold and ``vec_credit``'s setup. The views give the merge's outputs a
clock to output that the flat run, with the merge's own tree and the top's
trunk in one timing graph, finds up to 22 ps shorter at FF. The first flat
run, before the partitions' mode pins were held, read -1.32 ns of setup
from the top's MBIST mode register through a lane's ``bist_mode`` fanout,
a path that each partition holds constant.

What failed or was left out
---------------------------

The top's die pins for the header streams and the vector output meet the
partitions' pins by straight wires with no buffer, because no cell rows lie
between the die's edge and the partitions; 2,718 ports fail the sign-off
command's port-buffer item. Rows along the south and north edges would let
the top buffer them, at the price of a taller die.

The top's IR drop is 8.92% at the merge, against 0.62% inside the merge and
0.96% in the lane; the path from the top's mesh into the merge's M6 pins
was not analysed in this pass. The lane's slew and the merge's and the
top's setup misses are single-digit picoseconds that the ECO's own
extraction did not see. The CI build of the same commit read the top's
``vec_credit`` path as a hold miss of 14.3 ps instead of a setup miss, so
the two builds are not bit-identical; the cause was not found.
