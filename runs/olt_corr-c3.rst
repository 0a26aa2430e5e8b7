..
   ==========================================================================
   olt_corr-c3.rst : partition from an empty build, SIGNOFF PASS
   ==========================================================================

===================================================
olt_corr-c3: partition rebuilt from an empty build
===================================================

``make signoff-corr`` on 8 threads, from an empty build folder at commit
e405531 (RTL r4), took the partition from synthesis through the flow, its
ECO, sign-off's extraction of the ECO's database and the views
(``make views-corr``) in one piece, in 69 minutes. Sign-off's whole run
(``signoff run signoff/olt_corr.toml -j 6 --record``) took 27 minutes.

1 Result
========

The ECO's lines repeat those of runs olt_corr-c1 and olt_corr-c2 to the
picosecond, as the pinned thread count should give::

    corr_eco: before 1 slow  setup  -0.191  tns   -0.456  hold  +0.202  tns    0.000
    corr_eco: before 1 fast  setup  +1.727  tns    0.000  hold  +0.029  tns    0.000
    corr_eco: round 1, 235 new or resized cells
    corr_eco: round 2, 13 new or resized cells
    corr_eco: routing violations 0, antenna violations 0, timing met 1

Sign-off::

    SIGNOFF PASS olt_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

=============================  ==============
Figure                         Run olt_corr-c3
=============================  ==============
Setup slack, slow (ns)         +0.056
Hold slack (ns)                +0.080
Power at the workload (mW)     40.7
Cells from synthesis           24,975
Cell area (um2)                795,990
Wire length (um)               2,037,400
=============================  ==============

2 What it decided
=================

The partition's sign-off stands on this run, and the top's run olt_top-c2
reads its views (``build/views/olt_corr``).
