..
   ==========================================================================
   olt_top-r2.rst : top routed with the south pins regrouped
   ==========================================================================

========================================================
olt_top-r2: south pins regrouped, repair at global route
========================================================

Run olt_top-r1 left 140 gcell edges over after global routing, which kept
ORFS's incremental route, and with it every repair after global routing,
from running. This run finds the cause, removes it, and takes the top to
GDS again with ORFS's own global-route step and its repair. The RTL, the
synthesized netlist (copied from run r1), the partition's views (run
olt_corr-e1) and every other setting are those of run r1. The stages ran
in ``build/flow2`` with ``NUM_CORES`` 8 up to global route and 10 for
detailed routing.

1 Cause
=======

Run r1's route guides show the detour. ``reg_addr[8]``, whose pin sits
80 um west of the channel and whose register is in the central column,
ran west along the core's 11 um south margin to the die's corner, up the
west margin and back east along the spine, about 4.6 mm::

    1951200 0 1994400 7200 Metal5
    7200 0 1886400 7200 Metal3
    0 7200 7200 583200 Metal2
    7200 583200 2001600 590400 Metal3

The router's own capacity map of run r1 (``dbGCellGrid`` of its
``5_1_grt.odb``) gives TopMetal1, the only layer over a partition, one free
track in an ordinary 7.2 um gcell over a partition and none beside the
grid's stripes, against two or three in the spine. The 124 south pins two
tracks apart asked for 1.6 tracks a gcell there. Trial routes on run r1's
database with three rip-up iterations (13 s each) showed the choice:

======================================================  ==========  ==================
Trial on run r1's tree (``4_cts.odb``)                  Overflow    TopMetal1 usage
======================================================  ==========  ==================
as run r1, 3 iterations                                 39          9.2%
as run r1, 50 iterations                                62          1.2%
TopMetal1 as highest layer (no TopMetal2)               3,868       8.5%
TopMetal1 without reserve, 3 iterations                 43          8.9%
pins regrouped, TopMetal1 without reserve, 30 its.      0           8.6%
======================================================  ==========  ==================

More iterations moved nets off TopMetal1 into the margins; without
TopMetal2 in the range TopMetal1 is closed over the partitions, as the plan
says. Only the regrouped pins cleared the overflow.

2 Changes
=========

* ``top_pins.tcl``: the register port's 79 pins in the channel's mouth,
  alternately on Metal2 and Metal4, 0.48 um apart; the resets, test pins,
  ``reg_clk`` and the 40 scan pins on TopMetal1 three tracks apart, clear
  of the grid's pairs, chains 0, 1 and 4 to 11 west of the channel and 2,
  3 and 12 to 19 east. South pins reach 258.5 um from the centre line
  (floorplan check: 65 items, none failed).
* ``top_fastroute.tcl``: TopMetal1 without reserve. It also sets a region
  adjustment of 15% on Metal2 in the channel's south part, meant to lower
  Metal2's 65% reserve there; the router's derated Metal2 total fell by
  445 (262,635 against 263,080), so the region adjustment adds to the
  layer's reserve instead of replacing it. It stays as this run used it and
  goes at the next top run.
* Global route is ORFS's own step with repair, antenna repair and its stop
  on overflow (``top_grt.tcl`` removed); ``top-grt-timing`` reads its
  slack at both corners.

3 Tree and global route
=======================

The H-tree script placed the taps within 11 ps (1.786 to 1.796 ns, slow,
placement parasitics) and set the register target to 3.732 ns. The tree's
repair ended at +0.03 ns setup and +0.08 ns hold with 1,354 hold buffers
and 1,016 boundary diodes.

ORFS's global route took 8 minutes and ended with no overflow::

    Metal2          262635        153724           58.53%             0 /  0 /  0
    Metal3          494576        307786           62.23%             0 /  0 /  0
    Metal4          647843        125529           19.38%             0 /  0 /  0
    Metal5          907182        280212           30.89%             0 /  0 /  0
    TopMetal1         267874         20854            7.79%             0 /  0 /  0

Its repair inserted 76 buffers and 559 hold buffers, and its antenna repair
249 and 13 jumpers and 331 diodes. ``top-grt-timing`` then read -0.02 ns
setup and +0.08 ns hold, with two SRAM pins 20 ps over their slew limit
and 14 drivers over the SDC's fanout of 8.

4 Detailed route and GDS
========================

Detailed routing took 25 minutes (765 s for the first route, 26,084
violations down to none, and two antenna rounds with 39 and 3 diodes), and
ended with no violation and no antenna. The south pins' nets rise straight
up the channel and over the partitions; those of chains 8 to 11 and 16 to
19 run along the south margin on Metal3 to the column of their partition's
pin window and rise there on TopMetal1. The picture ``olt_top-route.png``
shows the signal layers.

5 Sign-off of the routed top
============================

A run of ``placement``, ``antenna``, ``routing``, ``slack``,
``electrical`` and ``clocks`` on the routed top (``--out`` of its own)
gave:

=============  ===========================  ==============================
Check          Run olt_top-r1               Run olt_top-r2, before ECO
=============  ===========================  ==============================
setup, slow    -4.66 ns, 406 endpoints      -0.764 ns, 145 endpoints
recovery       -0.78 ns                     -0.262 ns, 30 endpoints
hold           -0.354 ns fast, 417          -0.089 ns slow, -0.028 fast, 1
slew, slow     273 pins                     18 pins (2.82 ns, limit 2.51)
capacitance    104 pins, 1.2 pF             20 pins, 438 fF
clocks         one pin at 190 ps (typ)      pass
routing        4 router markers             pass
wire length    --                           6.45 m
=============  ===========================  ==============================

The worst setup path runs from ``u_reg_core/rq_space[1]`` to the history
SRAM's ``A_REN`` in slice 0; the recovery misses are on the core reset's
tree into slice 2; the one hold miss is a scan path from slice 0's segment
table into the first stage of the core reset synchronizer, whose clock
branch is late.

6 Whole sign-off run
====================

The whole run on this run's base variant (``signoff run
signoff/olt_top.toml -D top=build/flow2/olt_top -D variant=base -j 6
--record``, from a copy of the repository with the pending list of that
moment) ran every check, DRC the longest at 4,393 s, and ended in
``SIGNOFF OPEN``: 24 passed; open: gatesim, size, power, ir, slack,
electrical; nothing failed.

=====================================  ======================================
Checks                                 State
=====================================  ======================================
lock, design, bench, coverage,         pass (mutants 26 of 30 and 17 of 20;
mutants, placement, antenna,           DRC: every deck, no marker, density
structure, crossings, equiv, grid,     not checked; LVS with the
parasitics, corners, macros,           partition's own run passed)
exceptions, clocks, constrained, sdc,
routing, lvs, rtl, drc, levels, goals
slack                                  open: setup -0.764 ns (145 endpoints),
                                       recovery -0.262 ns (30), hold
                                       -0.089 ns (1)
electrical                             open: 18 pins over slew, 20 over
                                       capacitance
size                                   open: 55,320 cells (at most 39,000)
gatesim                                open: the synthesized netlist fails
                                       from random starts 2 and 3, the final
                                       one from starts 1 and 3 (start-up
                                       hazard of review row S9)
power, ir                              open, ``tool:`` rows; ORFS's static
                                       analysis reads 6.2 mV (0.52%) on VDD
                                       and 5.9 mV (0.49%) on VSS, estimates
=====================================  ======================================

Flat timing of both levels (``make -f flow/flat.mk flat-timing
FLAT_TOP_SIGNOFF=build/signoff/olt_top_r2base``) with the extracted
parasitics of this run and of the partition's run olt_corr-e1:

==========================  ==========  ==========  ==========
Item                        Slow        Fast        Target
==========================  ==========  ==========  ==========
Setup (worst)               -0.764 ns   +5.741 ns   0
Hold (worst)                -0.089 ns   -0.028 ns   0
Across partition edges      +0.390 ns   +0.083 ns   0
                            setup       hold
Tap spread                  57 ps       38 ps       100 ps
Insertion, top registers    3.92 ns     1.69 ns     4.6 ns
Insertion, partition        4.00 ns     1.72 ns     4.6 ns
Skew, clk domain            0.716 ns    0.362 ns    0.6 ns
Skew without SRAM pins      0.652 ns    0.273 ns    --
SRAM lead                   0.36-0.42   0.21-0.25   up to 0.5
Hold buffers, top           2.36%       2.36%       8%
Hold buffers, partition     1.65%       1.65%       8%
==========================  ==========  ==========  ==========

The skew misses by 0.116 ns at the slow corner; it was 1.25 ns in run r1,
whose spine subtrees ran long detours. The spine's subtrees are still
balanced on placement estimates.
