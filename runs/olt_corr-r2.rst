..
   ==========================================================================
   olt_corr-r2.rst : partition routed again with repair at global route
   ==========================================================================

=======================================================
olt_corr-r2: clock tree to GDS, repair at global route
=======================================================

Run r1 had skipped repair at global route, and extraction then kept the
global route's setup loss. This run starts again from the repaired placement
of run p5 with that repair on and with larger margins: 0.10 ns for setup
and 0.08 ns for hold in the tree's repair and the global route's. The
targets are ``corr-cts``, ``corr-grt``, ``corr-route`` and ``corr-final``,
on 6 threads.

1 Clock tree and global route
=============================

The tree is the one of run r1. With the larger hold margin its repair
inserted 609 hold buffers (95 in r1). Global routing left no overflow, and
its repair took setup from -0.61 to +0.09 ns with placement and global-route
parasitics by resizing 84 cells and adding 21 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.605 | ...
    final |       0 |      84 |       21 |      0 |    14 |    +0.1% |    0.088 | ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold stood at +0.075 ns against the margin of 0.08, and antenna repair added
144 diodes in two rounds.

2 Detailed route
================

Detailed routing took 30 minutes and ended clean. One round of antenna
repair after it added 16 diodes and routed clean again.

============================  ======================================
Pass                          Violations after each iteration
============================  ======================================
First route                   15,077  2,607  2,309  121  11  0
After 16 diodes               683  45  26  0
============================  ======================================

3 Sign-off timing
=================

Sign-off's slack, electrical and clocks checks on the routed database
(``signoff run signoff/olt_corr.toml --only slack,electrical,clocks``) read
the following::

    fail setup/func/slow_1p08V_125C: -0.13488 ns (at least 0),
      g_engine[0].u_engine/a_commit_select[6]$_DFF_PN0_/Q to
      g_engine[0].u_engine/b_freq_low[24]$_DFF_PN0_/D; 5 of 15148 endpoints miss, by 0.26 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst command_data[16]$_DFF_PN0_/Q 323.8 fF (at most 300)

Hold passes at both corners and the clocks check passes. The register
driving ``command_data[16]`` is over its limit only because the antenna
diodes on its net count as load, which the flow's repair did not count.

The run is compared with r1 below (slow corner for setup, fast for hold, as
sign-off reads them).

==================  ===================  ===================
Figure              r1                   r2
==================  ===================  ===================
Hold buffers        95                   609
Repair at GRT       none                 84 resized, 21 buffers
Diodes              151                  160
Router DRC          0                    0
WNS setup           -0.66 ns             -0.13 ns
Endpoints missing   237                  5
TNS setup           -32.19 ns            -0.26 ns
Hold                -0.004 ns            met
Capacitance         2 pins over          1 pin over
==================  ===================  ===================

The remaining misses are left to the ECO stage on the routed database.
