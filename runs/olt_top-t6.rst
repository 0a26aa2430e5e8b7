..
   ==========================================================================
   olt_top-t6.rst : trial, the H-tree's nets routed alone and fixed
   ==========================================================================

=====================================================================
olt_top-t6: the H-tree's nets routed alone and fixed (trial)
=====================================================================

1 Cause
=======

In the closing run olt_top-c3 the layer check failed on 7 of the 9 H-tree
nets, and in trial olt_top-t4, with the nets' guides on Metal5 and
TopMetal1, on 5 of them. Routing the nine nets alone, with every other
net's pins taken off in a scratch database, showed two causes that have
nothing to do with crowding::

    htree_fix: htree_riser_u_corr3_net  length 407.0 um, off Metal5/TopMetal1 407.0 um: Metal3 6.2 Metal4 400.7
    htree_fix: htree_slot_east_net      length 122.0 um, off Metal5/TopMetal1 103.3 um: Metal2 29.9 Metal3 10.6 Metal4 62.8 Metal5 18.7

* The east slot lies on partition 3's ``clk`` pin at x = 3,110.40 um,
  between the grid's VSS stripe (3,113.12 to 3,116.32 um) and VDD stripe
  (3,122.72 to 3,125.92 um) on TopMetal1. A TopMetal1 wire (1.64 um wide,
  1.64 um spacing) fits in the 6.4 um between them only off the 2.28 um
  track grid, so the router found no TopMetal1 track for the riser there.
* The slot's node buffers stand one above the other in one column, and the
  router joined their pins on Metal2, within the pins' own gcells.

2 Change
========

``htree.tcl`` centres each column of the tree (the central column and the
two slots) on the x nearest its target at which the node buffers and a
TopMetal1 wire keep 8.5 um from every TopMetal1 stripe, or on the clearest
x of its rows (west slot 1,016.16 um, 7.0 um clear; east slot 3,104.16 um;
centre 2,054.40 um), and places the branch buffers and the chain stages in
the same column. After the top's global route, ``htree_preroute.tcl``
routes the nine nets alone with Metal2 to Metal4 blocked except within
1.5 um of their pins, and ``htree_fix.py`` copies their wires into the
global route as FIXED wiring (commit 2e8b465). The trial ran from run
olt_top-c3's placed top (commit c050d31) in a clone with these scripts,
on 6 threads.

3 Result
========

The pre-route, alone, has no violation, and every tree net stays on
Metal5 and TopMetal1 apart from at most 1.7 um::

    htree_fix: clk                      length  608.2 um, off Metal5/TopMetal1 0.0 um
    htree_fix: htree_slot_east_net      length  110.2 um, off Metal5/TopMetal1 0.0 um
    htree_fix: htree_centre_net         length 2107.2 um, off Metal5/TopMetal1 0.8 um
    htree_fix: htree_trunk_net          length  465.5 um, off Metal5/TopMetal1 0.0 um
    htree_fix: htree_slot_west_net      length  125.1 um, off Metal5/TopMetal1 0.5 um
    htree_fix: htree_riser_u_corr0_net  length  397.0 um, off Metal5/TopMetal1 0.0 um
    htree_fix: htree_riser_u_corr1_net  length  403.2 um, off Metal5/TopMetal1 1.7 um
    htree_fix: htree_riser_u_corr3_net  length  403.2 um, off Metal5/TopMetal1 0.0 um
    htree_fix: htree_riser_u_corr2_net  length  400.1 um, off Metal5/TopMetal1 0.0 um

The global route's timing estimate reads setup -0.14 ns (one path of
slice 3's multiplier) and hold +0.05 ns, against -0.06 and +0.04 ns for
run olt_top-c3.

The full detailed route did not converge. Its violations by iteration,
against trial olt_top-t4 (the earlier tree placement, not fixed)::

    olt_top-t4   30236  4267  3360  189  75  10   9   9    0
    olt_top-t6   29334  3474  2519  446 357 314 306 297  292 288 283 283 283 278 278

It was stopped at iteration 15. The violations left lie over the east
history SRAMs (x 2,600 to 2,900 um, y 800 to 1,200 um), shorts and spacing
on Metal4 to the SRAMs' supply pins near their pin edges and on TopMetal1,
between signal nets that cross the spine (the broadcast's copies for
partitions 2 and 3, slice 2 and 3 sequencer nets, register-core nets). The
same place held the last violations of t4 and of run olt_top-c3, which they
cleared. The iteration reports of iterations 5 and 10 are identical.

With any FIXED net in the design the router runs its full rip-up
iterations in incremental mode, and with wiring already present it does so
in its first three. Two more routes of the same global route were made to
separate this from the tree's new placement, each on 6 to 8 threads:

================================  =====================================================
Tree wiring at detailed routing   Violations by iteration
================================  =====================================================
FIXED (t6)                        29334 3474 2519 446 357 314 306 297 292 288 283 283 283 278 278
ROUTED, same wires                29358 3475 2520 441 355 314 297 294 283 281 281 280 280 275 275
none, routed with the other nets  29350 4661 3826 426 327 256 229 221 215 215 169 148 138 102 67 29 29 82 30 30 27 24 24 24 24 33 26 23 22 22 21 14 14 10 4 4 1 0
================================  =====================================================

Without tree wiring the route works its way down to no violation after 38
iterations (trial olt_top-t4, on the earlier tree placement, after 9), and
then started its antenna rounds, while both routes
that start with the tree's wires hold at about 280. Both causes therefore
count. The new placement converges more slowly at the crossing over the
east history SRAMs, and wiring
present before the full route, fixed or not, turns the router's first full
rip-up iterations into incremental ones, after which it does not clear
that crossing.

4 What it decided
=================

The tree's columns in TopMetal1 corridors and the pre-route work: every
tree net stays on its layers. The tree's wires must not be in place before
the full detailed route. They are to be put in after it, replacing the
router's own tree wires, with an incremental route that moves the signal
nets in their way. The crossing over the east history SRAMs, where the
SRAMs obstruct Metal1 to Metal4 up to their pin edges, also needs relief
in global routing. The route without tree wiring was left in its antenna
rounds at the end of the trial.
