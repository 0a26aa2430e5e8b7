..
   ==========================================================================
   olt_corr-c5.rst : partition in make signoff from an empty build
   ==========================================================================

===================================================================
olt_corr-c5: the partition's part of make signoff, empty build
===================================================================

``make -k -j3 signoff`` was started from a fresh clone at commit 2d466ba
with an empty build folder (a link to a new folder under /var/cache), on a
machine with 15 cores, with the stages' thread count at its default of 8.
No file that the partition's stages read changed between commit c050d31
(run olt_corr-c4) and this one.

Stage times from the stamps in ``build/stamps``:

=======================================  ===============  =======
Stage                                    Ended            Minutes
=======================================  ===============  =======
start (input digest)                     21:21            --
``corr-place``, ``corr-repair``          21:28            7
``corr-route`` (tree, global, detailed)  22:33            65
``corr-eco-spef``                        22:35            2
``corr-eco`` (two rounds, GDS)           23:38            63
``corr-views``                           23:44            6
``run-corr`` (whole sign-off, 6 jobs)    00:25            41
=======================================  ===============  =======

The partition's flow took 142 minutes and its whole sign-off, beside the
top's flow, 41 more. The ECO's session took 3,635 s (``corr_eco: wall``).

1 Result
========

The ECO's lines repeat those of runs olt_corr-c3 and olt_corr-c4 to the
picosecond::

    corr_eco: after 2  slow  setup  +0.056  tns    0.000  hold  +0.253  tns    0.000
    corr_eco: after 2  fast  setup  +1.722  tns    0.000  hold  +0.080  tns    0.000
    corr_eco: after 2 capacitance violations 0, slew violations 0

Sign-off (``signoff run signoff/olt_corr.toml -j 6 --record``)::

    figures: ... synth_cells=24975 die_area_um2=1.1567e+06 cell_area_um2=7.9599e+05
             power_mw=40.703 setup_slack_ns=0.056061 hold_slack_ns=0.079696 ...
    SIGNOFF PASS olt_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Its 15 recorded figures equal those of run olt_corr-c4 to the last digit
that ``runs/signoff.csv`` keeps, so the file did not change.

2 What it decided
=================

The partition's flow repeats exactly from an empty build on a new
machine: the routed views that the top reads in run olt_top-c4 are those
of runs olt_corr-c3 and olt_corr-c4.
