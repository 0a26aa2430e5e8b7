..
   ==========================================================================
   olt_corr-e1.rst : timing ECO on the routed partition
   ==========================================================================

==========================================
olt_corr-e1: ECO of the routed partition
==========================================

Run olt_corr-r2 left setup at -0.135 ns on five endpoints and one register
output over its capacitance limit at the slow corner. The ECO stage
(``corr-eco-spef``, ``corr-eco`` and ``corr-eco-final`` of
``flow/eco.mk``, 4 threads) repaired them on the routed database with
sign-off's own parasitics and wrote the variant ``eco``, from which ORFS
made ``6_final.odb`` and ``6_final.gds``.

1 Method
========

The stage reads sign-off's SPEF of each corner, so that its starting slack
equals sign-off's (-0.135 ns here, as sign-off read it). Nets that the
repair changes are estimated from placement, scaled per corner by the
block's extracted-to-estimated wire capacitance (1.21 slow, 0.95 fast),
because plain estimates read a fifth less capacitance than extraction and
a first trial of the stage ended at -0.27 ns. Register sizes are fixed, so
that no clock net is rerouted. Only new and resized cells are legalised,
the touched nets are rerouted incrementally, and a second round, with
sizing and pin swaps only, repairs on a fresh extraction if anything still
fails. The stage was developed on a copy of run r1, where it took setup
from -0.66 to +0.11 ns.

2 Result
========

The stage's own lines were the following::

    corr_eco: before  slow  setup  -0.135  tns   -0.260  hold  +0.182  tns    0.000
    corr_eco: before  fast  setup  +1.751  tns    0.000  hold  +0.042  tns    0.000
    corr_eco: 156 new or resized cells
    corr_eco: 309 nets to reroute
    corr_eco: after   slow  setup  +0.079  tns    0.000  hold  +0.247  tns    0.000
    corr_eco: after   fast  setup  +1.753  tns    0.000  hold  +0.073  tns    0.000
    corr_eco: routing violations 0, antenna violations 0
    corr_eco: wall 1768.72 s, peak 3272736 kB

Detailed routing took 13 minutes and two antenna rounds 16 more. The whole
sign-off run of the variant then passed every check, its slack at
+0.079 ns (setup, slow) and +0.073 ns (hold, fast), electrical clean, DRC
and LVS clean.

==================  ===================  ===================
Figure              r2                   e1
==================  ===================  ===================
WNS setup, slow     -0.135 ns            +0.079 ns
Hold, fast          +0.042 ns            +0.073 ns
Capacitance         1 pin over           none
Cell area           805,430 um2          807,638 um2
Router DRC          0                    0
==================  ===================  ===================
