# Room that vec_credit has at the 1.45 GHz grade's 689.6 ps beyond what
# the budget at this period leaves, in ps: the period's difference less the
# difference of the die's 65.26% share (450 ps at 689.6 ps). 22.45 ps at
# 625 ps, 0 at 689.6 ps. The layout flows alone read it.
set credit_room [expr {(689.6 - $period) - (450.0 - min(0.6526 * $period, 450.0))}]
