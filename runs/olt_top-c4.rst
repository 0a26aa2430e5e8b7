..
   ==========================================================================
   olt_top-c4.rst : top in make signoff from an empty build (not finished)
   ==========================================================================

======================================================================
olt_top-c4: the top's part of make signoff, empty build (not finished)
======================================================================

The top's part of the same ``make -k -j3 signoff`` as run olt_corr-c5
(commit 2d466ba, empty build, 8 threads a stage). It is the first closing
run with the H-tree's columns centred clear of the TopMetal1 stripes
(commit 2e8b465), the SRAM outputs held 3% under their capacitance limit
in the ECO (fc168df), the clock balance on the routed top's extraction
(stage ``top-clock-eco``, ce86f04) and the views written at the SDC
drivers' transitions (d808296). It does not have the insertion of the
pre-routed tree after the full route (commit 4e527fd), which came after
it. This record was written while the run went on, at the end of its
top's detailed route; it is not finished.

Stage times from the stamps in ``build/stamps``:

======================================  ===============  =======
Stage                                   Ended            Minutes
======================================  ===============  =======
``corr-views`` (partition done)         23:44            --
``top-place`` (synthesis to placement)  00:06            22
``top-repair``                          00:07            1
``top-tree`` (H-tree, tree repair)      00:26            19
``top-grt`` (global route, timing)      00:41            15
``top-route`` (detailed route)          not ended        --
======================================  ===============  =======

1 Result so far
===============

The H-tree's columns (``htree.log``)::

    htree: west slot column at x 1016.16 um (target 1030.08, rows 1016.08 to 1044.08), 7.04 um clear of TopMetal1 stripes
    htree: east slot column at x 3104.16 um (target 3110.40, rows 3096.40 to 3124.40), 8.96 um clear of TopMetal1 stripes
    htree: centre column at x 2054.40 um (target 2069.42, rows 1860.56 to 2279.92), 8.86 um clear of TopMetal1 stripes

The global route has no overflow, and its timing estimate
(``timing_grt.log``) reads setup +0.08 ns and hold +0.04 ns (trial
olt_top-t6, on run olt_top-c3's placement with the same tree: -0.14 and
+0.05 ns).

The detailed route's violations by iteration (``5_2_route.tmp.log``)::

    28887 4376 3350 301 212 171 141 122 114 101 57 50 36 36 8 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 1 1 0

It reached no violation after 33 iterations, from 00:41 to about 01:40
(trial olt_top-t6 without tree wiring: 38). Its first antenna round
(221 antenna violations from the global router's check) then went
6063 692 481 182 170 151 141 123 103 101 94. Its twelfth iteration (a
"guides tiles" iteration) reached 40% at 02:01 and had not moved at
02:48: one thread of the router was in a single worker's maze search
(``FlexGridGraph::search`` under ``FlexDR::guideTilesFlow``, read from the
process's stack), the other seven idle. The run was left going, and
ended with its session in that round; its build was taken up again from
the global route as run olt_top-c5.

2 The pre-route on this run's global route
==========================================

The H-tree's pre-route (``make -f flow/flow.mk top-htree-preroute`` at
commit 4e527fd, 6 threads, in a separate build folder on a copy of this
run's ``5_1_grt_open.odb``) took about one minute and ended with no
violation. Its wires, listed by ``htree_fix.py`` copied into that global
route (not into the run)::

    htree_fix: clk                      length  608.2 um, off Metal5/TopMetal1 0.0 um: Metal5 18.4 TopMetal1 589.8
    htree_fix: htree_trunk_net          length  458.9 um, off Metal5/TopMetal1 0.5 um: Metal3 0.5 Metal5 17.0 TopMetal1 441.4
    htree_fix: htree_centre_net         length 2106.9 um, off Metal5/TopMetal1 2.5 um: Metal4 2.5 Metal5 2089.3 TopMetal1 15.1
    htree_fix: htree_slot_east_net      length  115.7 um, off Metal5/TopMetal1 0.0 um: Metal5 22.7 TopMetal1 93.0
    htree_fix: htree_slot_west_net      length  115.8 um, off Metal5/TopMetal1 8.0 um: Metal3 3.8 Metal4 4.2 Metal5 17.1 TopMetal1 90.7
    htree_fix: htree_riser_u_corr3_net  length  408.7 um, off Metal5/TopMetal1 0.0 um: Metal5 9.3 TopMetal1 399.4
    htree_fix: htree_riser_u_corr1_net  length  403.2 um, off Metal5/TopMetal1 1.7 um: Metal4 1.7 Metal5 8.4 TopMetal1 393.1
    htree_fix: htree_riser_u_corr0_net  length  400.0 um, off Metal5/TopMetal1 0.5 um: Metal3 0.5 Metal5 0.4 TopMetal1 399.1
    htree_fix: htree_riser_u_corr2_net  length  401.9 um, off Metal5/TopMetal1 0.0 um: Metal5 0.5 TopMetal1 401.4

The west slot's net has 8.0 um off its layers over 28 vias, at the pins
of its stacked node buffers; the layer check allows 5 um a pin.

3 What is open
==============

The run goes on from its detailed route to the top's ECO stages, its
whole sign-off and the project's own checks. In this run the layer check
is expected to fail again, since the run's route leaves the tree's nets to
the router; the insertion of the pre-route's wires after the full route
(stage ``top-route`` from commit 4e527fd) was not yet tried on a routed
top when this record was written.
