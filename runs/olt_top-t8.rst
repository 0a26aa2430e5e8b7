..
   ==========================================================================
   olt_top-t8.rst : trial, detours routed again, derated partition windows,
   SRAM output check, on run olt_top-c5's routed base
   ==========================================================================

=======================================================================
olt_top-t8: the top's ECO stages again on run olt_top-c5's base (trial)
=======================================================================

The top's three ECO stages (``top-clock-eco`` with its detour step,
``top-eco``, ``top-eco-final``) were run again, by flow.mk's targets and
not by ``make signoff``, on the routed base of run olt_top-c5 (the same
``base/6_final.odb`` and sign-off extraction and routing markers that run
olt_top-c5e started from), with the ECO scripts of commit bbdb5eb. The
detour step was run apart first (same script, 8 threads) and its result
taken into the clock stage in place of running it there again. The
partition is run olt_corr-c5's. The trial is no closing run: its purpose
was to see the three fixes of this round on a known database before the
closing run reaches its ECO stages.

1 Causes and changes
====================

- The detour step routed nothing again: the incremental global route
  takes a net up only where its pins' grid positions changed, and a
  destroyed wire or a pin connected anew leaves them as they were. Now
  each net's first load pin comes off in one incremental route and goes
  back in a second; the step fails unless the nets' wire falls by a tenth
  (commit 98e042c).
- Flat timing read the partitions' registers 0.1 ns later than the
  balance had set them (4.612 against 4.516 ns), since the view's
  clock-tree paths carry no derate. The balance and the H-tree now take
  those paths times the SDC's late derate, 1.05 (commit e5284e9).
- ``sta::max_capacitance_violation_count`` returned 0 with A_DOUT[43] at
  64.4 fF against 64 fF, so the ECO's rounds stopped. The ECO now checks
  each SRAM output net itself against 97% of 0.064 pF (commit bbdb5eb).
- A destroyed wire kept ``net28917``, marked twice by sign-off beside
  ``htree_centre_net`` on Metal5, on its old guides. Its load pin now comes
  off and goes back on as above, and round 1 runs and is kept for it
  (commit bbdb5eb).

The second trial of the detour step (pin connected anew) ended with the
same wire as the first (127,165 um, then 125,071 um), and the step's new
check stopped it ("the nets' wire fell only from 127165 to 125071 um"):
the check was seen to fail on that real case.

2 Figures
=========

Detour step (``top_detours.tcl``, 2,663 s on 8 threads): 72 nets over
twice their pins' half-perimeter (80 um or more); their global-route
guides 159,509 um, then 63,374 um; their wire 127,165 um, then 53,483 um;
none left over twice its half-perimeter (for example
``clknet_0_htree_tap_east_net`` 1,644 um, now 322 um, for pins 316 um
apart); no routing violation and no antenna after two antenna rounds; all
nine H-tree nets unchanged (``htree_compare.py``).

Clock balance (``top_clock_eco.tcl``, 1,110 s), slow corner, the ECO's
extraction, partitions by their derated view:

==========================  =====================  =====================
Figure                      run olt_top-c5e        this trial
==========================  =====================  =====================
sinks before the balance    3.273 to 4.468 ns      3.335 to 4.005 ns
stages added                66 in front of 18      14 in front of 12
                            nodes                  nodes
partition stages taken off  (no such step)         0 (partitions end
                                                   before the top)
sinks after                 3.638 to 4.548 ns      3.475 to 3.992 ns
setup / hold before         -0.785 slow /          -0.197 slow /
                            -0.152 fast            -0.032 fast
==========================  =====================  =====================

Timing ECO (``top_eco.tcl``, 4,428 s, two rounds): before, setup -0.301
ns slow, hold -0.147 ns slow and -0.062 ns fast, 4 SRAM outputs over the
ECO's 62.08 fF (slice 0's history SRAM A_DOUT[20] 76.87 fF, [21] 69.09,
[17] 66.39, model SRAM A_DOUT[43] 64.30), each given a buffer; after round
1 setup -0.087 ns, hold +0.067 ns, no SRAM output over; after round 2
setup +0.113 ns slow, hold +0.068 ns fast, no capacitance or slew
violation, no routing violation, no antenna. The one marked net
(``net28917``) was routed again in round 1.

3 Sign-off and flat timing
==========================

``signoff run signoff/olt_top.toml -j 8 --only`` lock, design, size,
placement, antenna, structure, grid, crossings, equiv, macros, electrical,
parasitics, corners, slack, exceptions, clocks, constrained, sdc, routing
and lvs, into a folder of its own: all passed but electrical, whose 19
electrical items passed and whose one failure is the pending row
``olt_top:electrical`` under which nothing fails any more ("remove the
row"). Routing passed (6 of 6, the two Metal5 markers gone), lvs 11 of
11; sign-off's figures: setup +0.113 ns, hold +0.068 ns. Not run: bench,
coverage, mutants and rtl, which read no layout; gatesim, power and ir,
which read this database and are left to the closing run; and drc,
started apart afterwards (section 4).

Flat timing on that sign-off's extraction and run olt_corr-c5's:

=============================  =========  =========  =========
Item                           slow func  fast func  limit
=============================  =========  =========  =========
setup WNS                      +0.066     --         >= 0
hold WNS                       +0.089     +0.068     >= 0
boundary setup / hold          +1.147 /   -- /       >= 0
                               +0.447     +0.132
tap spread                     0.028      0.016      <= 0.100
insertion, top registers       4.002      1.785      <= 4.6
insertion, partition regs.     3.933      1.688      <= 4.6
skew over clk                  0.541      0.304      <= 0.6
hold-buffer share top / corr   4.00 % /   same       < 8 %
                               2.15 %
=============================  =========  =========  =========

(ns unless marked; shift mode passed at both corners.) At the slow corner
the top's registers arrive from 3.503 to 4.002 ns and the partitions'
from 3.461 to 3.933 ns; the partition taps at 1.582 to 1.610 ns (run
olt_top-c5e: 2.253 to 2.289 ns, after six balance stages in front of each
partition), and the SRAM clock pins lead the register window's centre by
-0.006 to 0.056 ns. These are the first flat-timing figures within every
clock limit on a routed top; they rest on a trial, not on the closing run.

4 What is open
==============

The drc check of this trial's GDS was started apart (``--only lock,drc``,
4 jobs) and ended with the session before its verdict: of the decks that
sign-off splits it into, the front-end, well and five extra decks had
finished with no marker, and the back-end deck (metals and vias) had not,
so drc stays unjudged on this trial. The closing run
from an empty build at commit bbdb5eb (``make -k -j3 signoff``, 8
threads) carries the same scripts and was making the partition when this
was written.
