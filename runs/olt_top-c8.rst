..
   ==========================================================================
   olt_top-c8.rst : top in the second closing run of RTL r5
   ==========================================================================

==============================================================
olt_top-c8: the top again, with the reset's assertion timed
==============================================================

Run olt_top-c7's flat timing on its clock ECO's database found the reset's
assertion paths 6 ns short (olt_top-c7.rst, section 6): the flow had never
timed the paths through the registers' clear pins. Commits b5d3b43 and
8f25238 time them in the top's tree repair, the global route's repair and
the timing ECO's rounds (``flow/scripts/top_reset_arcs.tcl``), with every
path through a clear pin left out unless it ends at an SRAM input, a block
output or the D pin of the register window's read latch or write buffer,
and add those D pins to flat timing's reset items.

The run is ``make -k -j3 signoff`` (8 threads a stage) at commit 8f25238.
Its build folder took the partition's stages and sign-off from run
olt_corr-c7's build (copied, with their stamps and the partition's
digests), since the partition's layout and sign-off digests are the same:
the make made no partition stage again. The top's stages all run from
synthesis.

1 Placement and tree
====================

The placed and repaired database is bit for bit that of run olt_top-c7
(the change starts at the tree stage). The tree stage's repair, now with the reset's
assertion paths (12,207 clear pins; paths to 49,606 register, clock-gate
and partition inputs left out; 2,224 SRAM data pins and 64 read latch and
write buffer D pins timed), started from setup -3.19 ns (those paths; run
olt_top-c7 started from -0.34 ns without them) and ended at setup +0.08 ns
and hold +0.08 ns with 1,579 hold buffers, as in c7. The reset's paths
ended at +0.077 ns at the slow corner (slice 2's history SRAM
``A_ADDR[4]``), their hold at +1.485 ns slow and +0.605 ns fast.

2 Global route
==============

The global route's setup repair put in 180 buffers and resized 305 cells,
and its hold repair stopped at -0.844 ns on slice 2's history SRAM address
pins (RSZ-0064, 43 hold buffers; run olt_top-c7 put in 24 from -1.714 ns).
The repair took 14 minutes (c7: 23). Its own report of the reset's paths,
after the H-tree's nets were routed again, read -0.141 ns; the stage's
timing report on the written database read:

=====================  ==============  ==============
Figure                 olt_top-c7      olt_top-c8
=====================  ==============  ==============
setup, slow            -1.09 ns        -0.15 ns
hold                   -0.33 ns        -0.07 ns
setup TNS              -7.16 ns        -0.35 ns
reset setup, slow      (not timed)     -1.778 ns
=====================  ==============  ==============

The reset path at -1.778 ns reaches slice 2's sequencer through seven
single-strength buffers (2.7 ns) and then carries five hold cells to the
history SRAM's ``A_ADDR[7]``. On that database a trial of the timing ECO's
repair (sizes and pin swaps only, 211 cells resized) took it to +0.094 ns,
with setup -0.001 ns and hold -0.03 ns.

3 Route
=======

The detailed route took 46 minutes and ended with no violation; the
H-tree's nine nets were put in unchanged. Sign-off's routing check of the
routed top, which the timing ECO reads, marked 3 violations (run
olt_top-c7: 4).

The make was stopped after the route and taken up at commit 6dc544f, which
adds the bench's power-up change and the ECO's capacitance check; the
top's stages up to the route follow a digest that neither changes, so it
took up at the clock ECO, and the partition's sign-off ran again with the
new bench.

4 Clock ECO
===========

The detour step routed again 62 nets that ran over twice their pins'
half-perimeter (guides 136,728 um, now 57,967 um). The clock balance
found the sinks at 3.031 to 3.662 ns at the slow corner and put one stage
in front of each partition's clk pin and of one top subtree; after it the
sinks spread from 3.161 to 3.698 ns. Its extraction read setup -0.719 ns
slow and hold -0.058 ns fast, without the reset's paths, with 10
capacitance and 11 slew violations (run olt_top-c7: -2.906 and +0.000 ns).
The stage took 9 minutes after the detour step's 11.

5 Timing ECO
============

With the reset's paths timed, the ECO started from setup -2.209 ns slow,
hold -0.058 ns fast, 10 capacitance and 11 slew violations, 5 SRAM outputs
over 62.08 fF and 10 cell outputs over 97% of their limit (3 of them register
or buffer outputs that OpenSTA's count did not list). Round 1 put 33
buffers on nets over their limits and 164 beside weak drivers on critical
paths, resized or added 1,178 cells in all and routed 2,204 nets again,
with two rounds of antenna repair (34 nets, then 3); round 2 put in 3 and
6 such buffers, changed 46 cells and routed 83 nets. Round 2 was kept:

=========================  ==============  ==============  ==============
Figure                     before round 1  after round 1   after round 2
=========================  ==============  ==============  ==============
setup, slow                -2.209 ns       -0.059 ns       +0.146 ns
hold, slow                 +0.092 ns       +0.178 ns       +0.175 ns
hold, fast                 -0.058 ns       +0.078 ns       +0.080 ns
capacitance / slew         10 / 11         0 / 1           0 / 0
SRAM outputs over 62 fF    5               1               0
outputs over 97% of limit  10              0               0
=========================  ==============  ==============  ==============

On round 2's extraction the reset's assertion paths read setup +0.152 ns
at the slow corner (slice 2's history SRAM ``A_ADDR[7]``) and +2.371 ns
fast, hold +2.114 ns slow and +0.800 ns fast. No routing or antenna
violation was left. The ECO took 62 minutes (peak 11.5 GB).

6 Sign-off, flat timing, views and checks
=========================================

The top's whole sign-off (``--record``, ``-j 8``) ended in SIGNOFF PASS
with 30 checks, among them gatesim (14 of 14, every start value on both
netlists), electrical (19 of 19), drc (all three decks, 6774 s from the
run's start), lvs, routing, antenna, ir (0.20%), power (236.1 mW) and
slack (setup +0.146 ns, hold +0.080 ns). Its figures are in
``runs/signoff.csv``. The partition's sign-off, made again with the new
bench (run olt_corr-c8), ended in SIGNOFF PASS with 28 checks.

Flat timing on sign-off's extraction passed every item at both corners and
in both modes:

=============================  ==============  ==============
Item                           slow            fast
=============================  ==============  ==============
``setup_wns_ns``               +0.066 ns       (not judged)
``hold_wns_ns``                +0.175 ns       +0.080 ns
``boundary_setup_ns``          +1.570 ns       (not judged)
``boundary_hold_ns``           +0.377 ns       +0.124 ns
``reset_setup_ns``             +0.152 ns       (not judged)
``reset_hold_ns``              +1.852 ns       +0.650 ns
``tap_spread_ns``              0.026 ns        0.017 ns
``insertion_olt_top_ns``       3.641 ns        1.630 ns
``insertion_olt_corr_ns``      3.668 ns        1.578 ns
``clock_skew_ns``              0.523 ns        0.311 ns
``hold_share_olt_top_pct``     4.35            4.35
``hold_share_olt_corr_pct``    2.15            2.15
=============================  ==============  ==============

The views' read-back passed at every corner (the top's views within
0.027 ns of its own timing and 0.088 ns of flat timing), as did the
floorplan check, the H-tree layer check (all nine nets on Metal5 and
TopMetal1 within their allowance), the four-state run and the scan shift
through all 20 chains (4,038, 4,038, 4,036 and 90 flip-flops at the top).
