..
   ==========================================================================
   olt_corr-c2.rst : partition closing run, SIGNOFF PASS
   ==========================================================================

=================================================
olt_corr-c2: partition with its ECO made again
=================================================

Run olt_corr-c1's routed database (RTL r4, ``make signoff-corr`` on 8
threads) went through the ECO stage again once each round's extraction ran
on a copy in a session of its own (``flow/scripts/eco_extract.tcl``), so
that the database it goes on with keeps the router's minimum-area patches.

1 Result
========

The ECO reached the same figures as in run olt_corr-c1 in two rounds: setup
+0.056 ns at the slow corner, hold +0.080 ns at the fast corner, no routing
or antenna violation. The whole sign-off run (``signoff run
signoff/olt_corr.toml --record``) ended in SIGNOFF PASS with 27 checks
passed, and the same run with ``--release`` passed as well.

=============================  ==============
Figure                         Run olt_corr-c2
=============================  ==============
Setup slack, slow (ns)         +0.056
Hold slack, fast (ns)          +0.080
Power at the workload (mW)     40.7
Static drop (% of VDD)         0.0496
Cells from synthesis           24,975
Cell area (um2)                795,994
=============================  ==============

Every figure is sign-off's, from its own extraction of the routed GDS.

2 What it decided
=================

The partition's views for the top (``make views-corr``) were written from
this run's database and its extraction, one corner a session. Run
olt_top-c1 reads them.
