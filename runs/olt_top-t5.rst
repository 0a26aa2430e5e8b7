..
   ==========================================================================
   olt_top-t5.rst : trial, the clk tree balanced on the routed top's extraction
   ==========================================================================

=====================================================================
olt_top-t5: the clk tree balanced on extraction (trial)
=====================================================================

1 Cause
=======

Flat timing of run olt_top-c2g misses the skew target at the slow corner
(0.788 ns against 0.6 ns). The H-tree script balances the spine's subtrees
by the centre of each subtree's window on a global route, and the tree
repair adds its clock-slew buffers after that balance. Read on sign-off's
extraction of the routed base of the closing run (run olt_top-c3, the same
database as run olt_top-c2's, path for path), the top's 2,109 leaf buffers
and gates arrive from 3.520 to 4.307 ns at the slow corner, while the sinks
on each leaf lie within a few picoseconds of each other:

=======================  ======  ======  ========  ========  ========
Leaves below             Leaves  Pins    Mean      Earliest  Latest
=======================  ======  ======  ========  ========  ========
centre tap               129     694     3.644 ns  3.520 ns  3.676 ns
west tap                 370     2,161   3.858 ns  3.568 ns  4.223 ns
east tap                 402     2,275   3.929 ns  3.714 ns  4.177 ns
clock gates              1,166   6,781   3.898 ns  3.596 ns  4.161 ns
clock-slew buffers       36      202     4.128 ns  3.891 ns  4.307 ns
=======================  ======  ======  ========  ========  ========

The partitions' registers lie at their ``clk`` pin (1.72 to 1.74 ns) plus
1.722 to 2.144 ns (the clock-tree paths of the partition's slow view), so
from 3.446 to 3.888 ns: the domain spans 3.446 to 4.308 ns on this
extraction (0.862 ns). The spread is between subtrees and between the
branches of one subtree, not within a leaf, so delay in front of the early
branches narrows it without touching the late ones.

2 Change tried
==============

``flow/scripts/top_clock_balance.tcl`` and ``flow/scripts/top_clock_eco.tcl``,
a scripted stage on the routed database before the timing ECO. It reads the
routed top with sign-off's extraction at both corners, walks the clk tree
from the port through buffers, inverters and clock gates, and gives every
node the window of its sinks at the slow corner (register and SRAM clock
pins at their arrival, a partition's ``clk`` pin at its arrival plus the
view's clock-tree paths; the gates' own clock pins are not counted, as in
the clock report). The goal is a window of 0.45 ns ending at the latest
sink. From the port down, a node whose window, moved by the delay already
added above it, starts early gets as many ``sg13g2_buf_4`` stages (0.12 ns
each) as bring its start nearest the goal's start without its end passing
the goal's end; its children are then judged with that delay added. Only
the new stages are legalized (every other instance locked), the changed
nets lose their wires and are routed again incrementally (global, then
detailed with the timing ECO's settings), antennas are checked, and the
database is written with its fill. The result is extracted in a session of
its own and read back.

The trial ran at commit 82fdff5 with the scripts as first written, from the
routed base of the closing run and sign-off's extraction of it, on 4
threads. That version put the stages in front of the risers and the slot
nodes' chains; the version committed afterwards leaves the H-tree's own nine
nets with their pins and passes such a node's delay down to the nodes below
it (the partitions' ``clk`` pins, the taps and the SRAM leaves), so that
the tree's route stays as the H-tree stage laid it.

3 Result
========

26 stages in front of 13 nodes (stage's log)::

    clock_balance: sinks 3.446 to 4.308 ns (12121 register and SRAM pins, partitions 1.722 to 2.144 ns inside), goal 3.858 to 4.308 ns
    clock_balance: htree_chain_466/A          3.520 to 3.676 ns, 3 stages    (centre tap)
    clock_balance: htree_riser_u_corr0/A      3.448 to 3.870 ns, 3 stages    (and the other three risers alike)
    clock_balance: htree_chain_485/A          3.603 to 3.605 ns, 2 stages    (west SRAM leaf)
    clock_balance: htree_chain_505/A          3.715 to 3.852 ns, 1 stages    (east SRAM leaf)
    clock_balance: clkbuf_1_0_0_htree_tap_west_net/A  3.568 to 3.825 ns, 2 stages
    clock_balance: 26 stages in front of 13 nodes

Legalization moved no cell but the new ones (largest move 26.4 um), 33
nets were routed again, detailed routing and the antenna check ended clean,
and the stage took 27 minutes. The clock report of the result on its own
extraction, one corner a session (``top_clock_report.tcl``):

==========================  ==================  ==================  ========
Figure                      Before (base)       After               Limit
==========================  ==================  ==================  ========
skew, slow                  0.862 ns            0.522 ns            0.6 ns
skew, fast                  not read            0.301 ns            0.6 ns
top registers, slow         3.520 to 4.308 ns   3.797 to 4.301 ns
partition registers, slow   3.446 to 3.888 ns   3.852 to 4.319 ns
SRAM clock pins, slow       3.603 to 3.852 ns   3.843 to 3.980 ns
tap spread, slow / fast     --                  0.045 / 0.019 ns    0.100 ns
insertion, slow / fast      4.308 ns / --       4.319 / 1.927 ns    4.6 ns
==========================  ==================  ==================  ========

The skew before is the same walk on the base's extraction; flat timing of
run olt_top-c2g's ECO database read 0.788 ns slow and 0.447 ns fast. The
SRAMs now lead the top's register mean by 0.064 to 0.201 ns (slow).

Slack moved with the clock, on the new extraction (before: sign-off's
extraction of the routed base)::

    top_clock_eco: before   slow  setup  -1.075  tns  -13.945  hold  +0.114
    top_clock_eco: before   fast  setup  +3.488              hold  -0.028  tns  -0.050
    top_clock_eco: after    slow  setup  -1.366  tns  -23.578  hold  +0.002
    top_clock_eco: after    fast  setup  +3.463              hold  -0.034  tns  -0.176

4 Timing ECO after the balance
==============================

The timing ECO of the closing run's commit (``top_eco.tcl``, three rounds
at most, margins 0.10 and 0.08 ns) then ran on the balanced database and
its extraction, on 4 threads (6,165 s)::

    top_eco: before 1 slow  setup  -1.366  tns  -23.578  hold  +0.002
    top_eco: before 1 fast                                 hold  -0.038  tns  -0.494
    top_eco: after 1  slow  setup  +0.103  hold  +0.100
    top_eco: after 1  fast  setup  +3.408  hold  +0.059
    top_eco: round 1 slack sum +0.000 ns, 1 pins over limits (before -1.404 ns, 12)
    top_eco: after 2  slow  setup  +0.015  hold  +0.098
    top_eco: after 2  fast  setup  +3.409  hold  +0.062
    top_eco: round 2 slack sum +0.000 ns, 0 pins over limits (before +0.000 ns, 1)
    top_eco: round 2 kept, routing violations 0, antenna violations 0

Sign-off's slack, electrical and routing checks of the result (``--only``,
own output folder) read setup +0.015 ns (slow) and hold +0.062 ns (fast),
slack and routing pass, and electrical fails on one pin, the one that the
closing run's whole sign-off also failed on: slice 0's history SRAM
``A_DOUT[18]`` at 64.28 fF against 64 fF, which the ECO's own extraction
had read within the limit.

5 What it decided
=================

The balance takes the skew under its target at both corners on the routed
top's own extraction, and the timing ECO recovers the slack it moves in
one round. It joins ``make signoff`` as the stage ``top-clock-eco`` before
the timing ECO (commit ce86f04), with the H-tree's own nets left with
their pins (the trial's version added stages on them). The ECO's rounds now
hold the SRAM outputs 3% under their capacitance limit (commit fc168df).
Flat timing and the whole sign-off of a balanced top come with the next
closing run; the skew figures here are the top's clock report on its own
extraction, with the partitions' registers taken from their slow view.
