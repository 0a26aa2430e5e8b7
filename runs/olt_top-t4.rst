..
   ==========================================================================
   olt_top-t4.rst : trial, the H-tree's nets on Metal5/TopMetal1, layer ranges put back
   ==========================================================================

=====================================================================
olt_top-t4: the H-tree's nets on Metal5 and TopMetal1, routed (trial)
=====================================================================

1 Cause
=======

Trial olt_top-t3 routed the H-tree's nine nets again after ORFS's global
route (``htree_route.tcl``, option ``OLT_HTREE_ROUTE=1``), but a later
session's global-route estimate (``top_timing.tcl``) reported "Missing route
to pin" on 1,001 pins and could not be judged. The cause is the layer range
that the script set for its own route, ``set_routing_layers -signal
Metal5-TopMetal2``: the range is kept in the database (the block's minimum
and maximum routing layer), and reading t3's ``5_1_grt.odb`` in a fresh
session gives a minimum routing layer of Metal5 and a clock range of
Metal5 to TopMetal2. The estimate then reads every net's guides within that
range, and finds no route to pins on Metal2 to Metal4 (SRAM and partition
pins among them).

2 Change tried
==============

``htree_route.tcl`` reads the block's signal and clock layer ranges before
its route and puts them back after it (commit 82fdff5). The trial started
from run olt_top-c3's tree (``4_cts.odb`` of the closing run at commit
c050d31) in a clone at commit 82fdff5, with the option on, on 6 threads:
global route and its timing, detailed route, ORFS's final report and GDS,
and the H-tree layer check.

3 Result
========

The stage's log::

    htree_route: layer ranges put back, signal Metal2-TopMetal2, clock Metal5-TopMetal1

The nine nets' guides are those of trial olt_top-t3, to the micron (on
Metal5 and TopMetal1 apart from the pins' gcells). The global-route
estimate in a session of its own now reads no pin without a route (no
EST-0026 line), and its figures equal run olt_top-c3's: setup -0.06 ns,
hold +0.04 ns, TNS -0.06 ns, the same worst path and the same setup skew
(2.38 ns on ``clk``).

Detailed routing (6 threads, beside the closing run's ECO and the trial
olt_top-t5) converged to no violation, and its antenna rounds to none, in
9,114 s. ORFS's final report then ran, and its GDS merge stopped because
the trial's clone had no partition GDS in its own build folder (a set-up
fault of the trial, not of the flow); the layer check reads the routed
database and ran.

The layer check of the routed trial (``make -f flow/flow.mk
top-htree-layers``), against run olt_top-c3's routed base::

    net                      olt_top-c3 off-layer   olt_top-t4 off-layer   allowed
    clk                      pass                   139.30 um (Metal4 137.71)   15.0   FAIL
    htree_trunk_net          pass                   6.89 um                     10.0   pass
    htree_centre_net         20.12 um               17.93 um                    20.0   pass
    htree_slot_west_net      109.41 um              44.33 um                    30.0   FAIL
    htree_slot_east_net      106.04 um              105.13 um                   30.0   FAIL
    htree_riser_u_corr0_net  12.30 um               20.28 um                    10.0   FAIL
    htree_riser_u_corr1_net  45.48 um               2.22 um                     10.0   pass
    htree_riser_u_corr2_net  80.37 um               2.22 um                     10.0   pass
    htree_riser_u_corr3_net  97.71 um               408.68 um (Metal4 401.70)   10.0   FAIL

(closing run: 7 of 9 fail; trial: 5 of 9). The guides were on Metal5 and
TopMetal1, but the detailed router takes guides as a preference: it left
them where its own rip-up and reroute found room, and laid the whole riser
of ``u_corr3`` on Metal4. A global route's guides alone therefore cannot
hold the tree to its layers.

4 What it decided
=================

The layer ranges are put back (kept, commit 82fdff5), and the option stays
off in ``make signoff``. The tree's nets need wires that the detailed
router does not move: routed by the H-tree script itself on Metal5 and
TopMetal1 and marked fixed before detailed routing, which is the next
change to try.
