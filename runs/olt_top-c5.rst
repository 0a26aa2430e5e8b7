..
   ==========================================================================
   olt_top-c5.rst : top in make signoff, taken up from global route
   ==========================================================================

=====================================================================
olt_top-c5: the top's part of make signoff from global route (open)
=====================================================================

Run olt_top-c4 (the top's part of the closing run whose partition is run
olt_corr-c5, commit 2d466ba) was ended with its session, in the antenna
rounds of its detailed route. Its build folder kept every stage's stamp up
to ``top-grt``. This run takes that build up again with the same
``make -k -j3 signoff`` (8 threads a stage) at later commits, from the
stage ``top-grt`` on. The stages before it (the partition's, its whole
sign-off, and the top's ``top-place``, ``top-repair`` and ``top-tree``)
were not made again: between commit 2d466ba and commit 79d0654 no file
that they read changed (``git diff --stat 2d466ba 79d0654`` over the stage
inputs touches the global-route hooks in ``flow/olt_top/config.mk``,
flow.mk's ``top-route`` and tree-insertion recipes, the Makefile's comment
on them, the scripts that only those and the ECO stages read, and
``signoff/pending``, which the digest leaves out). The input digest in
``build/stamps/inputs`` was therefore written anew by hand at each start,
with the stamps from ``top-grt`` on removed. The run is thus not one make
from an empty build at one commit; a closing run that is has yet to be
made.

This record was written while the run went on; it is not finished.

1 Three starts of the global route
==================================

========  ========  ===========================================  ===================
Start     Commit    Change to the global route                   Outcome
========  ========  ===========================================  ===================
c5a       7543e46   antenna diodes on the global route           detailed route
                    (``top_grt_antennas.tcl``, 20% margin)       stopped at 238
c5b       a458640   Metal4 reserve over the SRAMs                stopped in global
                                                                 route, no change
c5c       79d0654   TopMetal1 reserve over the SRAMs             runs on
========  ========  ===========================================  ===================

Antenna diodes (c5a). With the antennas repaired after detailed routing
only, run olt_top-c4's router had 221 antenna violations, put in 458
diodes that moved 103 cells and left 6,063 routing violations, and its
rounds on them held one worker in a single maze search for over 45
minutes. Here the global route's own check found 240 nets over their
ratio; diodes only (no jumpers, which stopped run olt_top-c1), with a 20%
ratio margin, took 548 diodes in three passes and left none. Timing at
global route read setup +0.08 ns and hold -0.02 ns (olt_top-c4: +0.08 and
+0.04 ns).

The detailed route of start c5a went, by iteration::

    29391 4625 3680 504 379 337 314 297 285 257 238

Its tenth iteration took 14 minutes, most of them with one worker busy
(the process at 100% of one core), and its eleventh went the same way. The iteration-10 report
(``5_route_drc.rpt-10.rpt``) placed every one of the 238 violations within
x 2700 to 2900 um, y 880 to 1180 um: over slices 2 and 3's history SRAMs
in the east spine. By layer and kind: Metal4 shorts to the supplies 85,
TopMetal1 shorts between signal nets 44, Metal4 spacing 36, Metal5 shorts
29, TopMetal1 spacing 26, Metal4 shorts between signal nets 8, Via4 cut
spacing 5 and Metal5 spacing 5. It was
stopped at 05:20.

Metal4 reserve (c5b). The SRAM's own Metal4 is its supply stripes (2.81 um
on a 5.62 um pitch) and obstructions over 45% of its width. A reserve on
Metal4 inside each SRAM was tried first, and found to change nothing: the
router's report of resources and its final congestion were the same to
the unit, and no Metal4 guide lies inside an SRAM in run olt_top-c4's
global route, since the router already gives Metal4 there no capacity.
That start was stopped in its repair.

TopMetal1 reserve (c5c). The global router counts TopMetal1 on its
2.28 um track pitch with no reserve; over the SRAMs its nets are short
crossings that go down again within a few gcells, and a via there needs
the router's line-to-via pitch of 3.41 um, so about two tracks in three
can be used. Counting the TopMetal1 guides that cross the line y = 960 um
(slice 3's history SRAM) per 7.2 um column, from a plain global route on
run olt_top-c4's database without and with a reserve of 1 - 2.28/3.41
over each SRAM and one gcell round it:

==================================  ==============  ===========  =========
Global route                        East SRAMs sum  West SRAMs   Hot spot
                                                    sum          max
==================================  ==============  ===========  =========
olt_top-c4 (with its repair)        91              65           2
c5a (with repair and diodes)        101             67           3
plain route, no reserve             71              66           1
plain route, reserve                22              18           1
c5c (with repair and diodes)        33              18           2
==================================  ==============  ===========  =========

TopMetal1 guides over the SRAMs' interiors went from 521 to 240 in the
plain routes, with no overflow on any layer. (The message of commit
79d0654 gives the crossings as 91 to 22, setting run olt_top-c4's routed
figure beside the plain route's; the like-for-like figures are 71 to 22.)

2 Stages of start c5c
=====================

=======================================  =======  ==========================
Stage                                    Ended    Figure
=======================================  =======  ==========================
``top-grt`` (global route, repair,       06:16    no overflow; setup +0.05,
diodes, tree nets, timing)                        hold -0.19 ns (estimate)
detailed route                           07:00    no violation after 10
                                                  iterations (35 minutes)
its antenna rounds                       07:20    24 nets, then 1, then 0
tree pre-route and insertion             --       see section 3
=======================================  =======  ==========================

Global route. Its repair found 1,831 hold endpoints (start c5a: 867),
worst -0.362 ns, and inserted 63 hold buffers, ending "unable to repair
all hold checks within margin"; after the diodes (241 nets, 555 diodes in
three passes) and the tree's nets routed again, the estimate reads hold
-0.19 ns at the slow corner and -0.10 ns at the fast corner, both on
SRAM data inputs (``u_slice2/u_history_sram/u_macro/A_DIN[41]``). The
H-tree's subtrees were balanced in ``top-tree`` on a global route without
the TopMetal1 reserve, which this route no longer matches; the clock
balance and hold repair of the ECO stages are to take it up.

Detailed route, by iteration::

    30970 4521 3503 182 61 11 9 6 6 0

then the antenna rounds: 24 antenna nets, 61 diodes, routed 785 48 25 0;
one net, one diode, routed 74 0; no antenna net left. The whole
``5_2_route`` step took 4,016 s (67 minutes), against about 2.5 hours
without an end in run olt_top-c4.

3 The tree's insertion
======================

The pre-route on this run's global route and the router's own wires of
the nine tree nets (``htree_fix.log``), in um off Metal5 and TopMetal1:

=========================  ========  =========
Net                        Router    Pre-route
=========================  ========  =========
clk                        17.6      4.0
htree_trunk_net            0.5       0.5
htree_centre_net           24.1      2.5
htree_slot_east_net        90.2      0.0
htree_slot_west_net        30.2      8.0
htree_riser_u_corr3_net    5.5       0.0
htree_riser_u_corr1_net    0.0       1.7
htree_riser_u_corr0_net    11.3      0.5
htree_riser_u_corr2_net    0.0       0.0
=========================  ========  =========

``htree_insert.tcl`` (commit 79d0654) then routed the top again in detail
with the pre-route's wires fixed in it: 60 violations at its first
iteration, none after six (719 s). Its antenna check found one net
(``net28681``, ``u_record_out``), and the repair put in two diodes; the
route after it ended clean, with no antenna left, 1,381 s in all. But
``htree_compare.py`` found ``htree_centre_net`` and ``htree_slot_east_net``
with no wire at all in the result, and stopped the stage (and with it
``top-final``, which found no database)::

    htree_compare: FAIL htree_centre_net has no wire in one database
    htree_compare: FAIL htree_slot_east_net has no wire in one database
    htree_compare: 7 of 9 tree nets unchanged

The step was run again by hand with a probe after each of its steps (the
same input, 6 threads, not kept): all nine wires were in place after the
incremental global route and after the detailed route, and two were gone
right after ``repair_antennas``, whose one violating net was not a tree
net. Putting the pre-route's two wires back into the stopped result
(``htree_fix.py --missing``) gives a database whose nine tree nets match
the pre-route; a detailed route of it, not kept, counted 60 violations at
its first iteration and none at its second, so the nets routed after the
repair had taken the two nets' room.

From commit 02fba53 the stage repairs antennas in a step of its own and
puts the pre-route's wire back on any tree net left without one before
the next route (section 4).

4 The insertion again, by steps
===============================

The stage ``top-htree-insert`` at commit 02fba53 was run by hand on this
run's router database (``make -f flow/flow.mk top-htree-insert``, 8
threads, same build folder). Its result is given below as far as it had
come when this record was written.

Its first route step (870 s) ended with no routing violation and one
antenna net, all nine tree wires as the pre-route's. The repair step then
stopped make with an error although it had written its database: a
top-level ``return`` in the script made openroad exit non-zero (fixed in
commit 1e53b7d, the step chosen by a switch). The rest of the loop was
then run by hand with the fixed script, each command as the recipe has it:

- repair step: 30 s, and no tree net lost its wire (in a session of its
  own; the loss of section 3 came with the repair in the route's own
  session);
- ``htree_fix.py --missing``: no tree net without a wire, none restored;
- route step: 669 s, no routing violation, no antenna, no tree net's
  entries rewritten;
- ``htree_compare.py``: 9 of 9 tree nets unchanged against the
  pre-route's (and, on the router's own tree wires against the
  pre-route's, 2 of 9 unchanged and the check fails, as it must);
- the layer check (``make -f flow/flow.mk top-htree-layers`` on this
  ``5_2_route.odb`` with the global route's SDC)::

      net                      stage pins    length   on tree elsewhere  allowed
      clk                        drt    3    631.37    626.30      5.07     15.0  PASS
      htree_trunk_net            drt    2    460.77    458.44      2.33     10.0  PASS
      htree_centre_net           drt    4   2111.39   2104.42      6.96     20.0  PASS
      htree_slot_east_net        drt    6    130.52    123.86      6.66     30.0  PASS
      htree_slot_west_net        drt    6    120.52    107.30     13.22     30.0  PASS
      htree_riser_u_corr3_net    drt    2    410.96    408.74      2.22     10.0  PASS
      htree_riser_u_corr1_net    drt    2    405.05    401.52      3.53     10.0  PASS
      htree_riser_u_corr0_net    drt    2    401.81    399.48      2.33     10.0  PASS
      htree_riser_u_corr2_net    drt    2    404.10    401.88      2.22     10.0  PASS
      HTREE LAYERS PASS

This is the first routed top whose every H-tree net passes the layer
check. It is a routed database before fill, the ECO stages and the
clock balance, which also route in detail and repair antennas in one
session; whether they keep the tree's wires is not yet known, and the
layer check of ``make signoff`` reads the ECO's final database.

5 The ECO stages
================

The build was taken up again at commit 6ebb883, whose stage inputs differ
from 1e53b7d's only in text, with the digest written anew by hand as
before. The insertion of section 4 had been run by hand with that
commit's scripts on this run's router database, by the same steps as the
stage's recipe, so its result was kept: ORFS's fill and copies
(``do-5_3_fillcell do-5_route do-5_route.sdc``) and ``top-final`` were run
by hand with flow.mk's own commands, the stamp of ``top-route`` was set by
hand, and ``make -k -j3 signoff`` (8 threads) took up from
``top-eco-spef``. This is therefore not one make from an empty build.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
sign-off's routing check of the base   2 Metal5 spacing markers, htree_centre_net and
                                       net28917 at (1956.7, 1033.9) um; not seen by the
                                       router (sign-off holds a net with a non-default
                                       rule to that rule's spacing)
top-clock-eco (1,062 s)                before: setup -0.785 ns slow, hold -0.152 ns fast;
                                       sinks 3.273 to 4.468 ns; 66 stages at 18 nodes,
                                       84 nets routed again, clean; after: sinks 3.638
                                       to 4.548 ns (own extraction)
H-tree wires after top-clock-eco       9 of 9 unchanged (htree_compare.py against the base)
top-eco (4,815 s, two rounds)          before: setup -1.336 ns slow, hold -0.463 ns slow;
                                       after round 2: setup +0.094 ns slow, hold +0.075
                                       ns fast, no pin over a limit, routing and antenna
                                       violations 0 (own extraction)
layer check on the ECO's final top     pass (make signoff's check-htree-layers, status 0)
floorplan and own checks               pass (status 0 each)
=====================================  ==================================================

The ECO's marker reading passed the two-net markers over (its pattern took
one net name only), so net28917 was not routed again on purpose; fixed in
commit 30be5eb, which also stops on any line it cannot read.

The clock balance made the tree worse. The east tap's registers arrived
0.42 ns earlier after it than before, in one step across the whole
subtree, while the balance had given them delay. Walking one east leaf up
to its tap on both databases gave the cause: on the routed base three
nets in a row of that subtree had wires of four to five times their pins'
half-perimeter (clknet_0_htree_tap_east_net 316 um of pins and 1,647 um of
wire, clknet_1_0_2 330 and 1,564 um, mostly Metal5 to the centre channel
and back), and the balance's own reroute of the second, whose pins it
changed, gave it 337 um. The global route already has these detours
(clknet_1_0_2's guides run 1,548 um on Metal5). All such nets cross the
spine's two SRAM rows, over which only TopMetal1 runs upright (Metal2 and
Metal4 have no capacity inside the macros, and TopMetal1 keeps a third of
its tracks in reserve there since commit 79d0654); the tree's inner clock
nets are held to Metal5 and TopMetal1. On the routed base 72 nets of 80 um
or more have more than twice their half-perimeter, 15 of them clock nets.
Sign-off's extraction and the ECO stages' own gave the same resistance
and capacitance on the tree's nets, so the shift is not an extraction
difference. From commit 650df25 ``top-clock-eco`` first routes those nets
again alone (``top_detours.tcl``) and balances on the result; on this run's
base that step was run as a trial (``top_detours.tcl`` by hand, 4
threads, 3,681 s): it ended with no routing violation and no antenna, but
the 72 nets kept their routes (127,165 um of wire before, 125,071 um
after; clknet_1_0_2_htree_gates_east_net 1,295.7 um both times).
Destroying a net's wire does not make the incremental global route route
it again, so the detailed router followed the old guides; the balance's
reroute shortened its nets because it changed their pins. The step must
mark the nets for the global router (reconnect a pin, or drop their
guides) before it can help; until then it costs a detailed route and
changes nothing.

Clock arrivals of the top's register and SRAM pins on the ECO's final
database (``clock-arrivals``, the ECO's last extraction, slow corner)::

    htree_tap_west    2155 pins  mean 4.218  earliest 4.010  latest 4.418 ns
    htree_tap_east    2279 pins  mean 3.903  earliest 3.644  latest 4.081 ns
    htree_tap_centre   698 pins  mean 4.247  earliest 4.113  latest 4.265 ns
    gated             6753 pins  mean 4.111  earliest 3.794  latest 4.472 ns
    clock_slew         228 pins  mean 4.354  earliest 4.126  latest 4.491 ns
    registers        12121 pins  mean 4.104  earliest 3.644  latest 4.491 ns

The spread of 0.85 ns at the top's own registers already exceeds the
0.6 ns skew limit of requirement 6, so clock_tree stays open on this run.

6 The top's sign-off of this run
================================

``signoff run signoff/olt_top.toml -j 8 --record`` on the ECO's final
database was started by make at 12:37 and, through a stop of the make by
hand (a misread log), again at 12:39. It did not end: its drc check was
still running (the KLayout deck's back-end pass, last written at 15:40)
when the session and every run in it ended, so there is no verdict and no
row of it in ``runs/signoff.csv``. Its lines:

- PASS: lock, design, size, placement, bench, antenna, structure, grid,
  crossings, coverage, equiv, macros, parasitics, corners, slack (36 of
  36; the first path of each report: func setup +0.128 ns slow, func hold
  +0.221 ns fast, shift hold +0.075 ns fast), exceptions, clocks,
  constrained, sdc, gatesim, power, lvs (11 of 11), ir (2 of 2), rtl
  (6 of 6) and mutants (2 of 2, with six survivors noted, each with its
  argument in the verification plan);
- FAIL routing (5 of 6): the two Metal5 spacing markers between
  ``htree_centre_net`` and ``net28917`` at (1956.7, 1033.9) um, the same
  two that the routing check found on the routed base. The ECO of this run
  ran at commit 6ebb883, before its reader of two-net markers (commit
  30be5eb), so it did not route ``net28917`` again;
- OPEN (pending row olt_top:electrical): capacitance 64.43 fF on slice 0's
  model SRAM A_DOUT[43] against 64 fF, in func and shift at the slow
  corner, although the ECO's rounds hold the SRAM outputs to 97% of the
  limit. Read by hand in OpenROAD on the ECO's final database with
  sign-off's extraction, the net (``macro_data[43]``, pins 230 um apart)
  has 64.43 fF (61.5 fF of wire), and the ECO's own last extraction gives
  64.2 to 64.4 fF, so the extractions agree. In the same session
  ``report_check_types -max_capacitance`` names that pin as the worst,
  limit 0.0640 pF, slack -0.0004 pF, VIOLATED, while
  ``sta::max_capacitance_violation_count``, the count by which the ECO
  decides that its rounds are done, returns 0. The ECO's 97% margin
  therefore never acted on it. The ECO now checks the SRAM outputs'
  capacitance itself (``sram_outputs_over`` in ``top_eco.tcl``);
- drc: not reported (the run ended with the session).

Flat timing of this run (``check-flat``, the top's views' extraction and
the partition's sign-off extraction) failed at the slow corner in func,
on the clock alone:

=============================  =========  =========  =========
Item                           slow func  fast func  limit
=============================  =========  =========  =========
setup WNS                      +0.066     --         >= 0
hold WNS                       +0.087     +0.040     >= 0
boundary setup / hold          +0.978 /   -- /       >= 0
                               +0.388     +0.099
tap spread                     0.036      0.015      <= 0.100
insertion, top registers       4.491      2.038      <= 4.6
insertion, partition regs.     4.612      1.972      <= 4.6
skew over clk                  0.969      0.463      <= 0.6
hold-buffer share top / corr   4.45 % /   same       < 8 %
                               2.15 %
=============================  =========  =========  =========

(ns unless marked; shift mode passed at both corners.) The slow skew
comes from the early east registers (section 5) against the late
partition registers behind the west taps.

The views of both levels were written from this run's databases and read
back (``check-views``): every layout and timing item passed, the top's
view within 0.034 ns of its own timing and within 0.036 ns (slow) and
0.086 ns (fast) of flat timing on the listed port checks; the check's
bad cases failed as they must.

7 What is open
==============

The drc check of this run's top and the skew (0.969 ns at the slow
corner against 0.6 ns) are open. The detour step (``top_detours.tcl``) is
to route its nets again for real (section 5), and the timing ECO is to act
on the SRAM outputs' capacitance by its own check (section 6). This run is
not a closing run; no verdict of it is recorded.
