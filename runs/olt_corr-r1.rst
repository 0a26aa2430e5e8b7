..
   ==========================================================================
   olt_corr-r1.rst : partition through clock tree, routing and GDS
   ==========================================================================

==================================================
olt_corr-r1: clock tree, routing and GDS
==================================================

The repaired placement of run p5 was taken through ORFS's clock tree, global
route, detailed route, fill and GDS by the targets ``corr-cts``,
``corr-grt``, ``corr-route`` and ``corr-final`` of ``flow/flow.mk``. The
tree is built with clusters of 8 sinks and buffers 100 um apart. The stock
repair after the tree is skipped, and ``corr_cts.tcl`` reads the SDC again
with the built tree before it repairs setup and hold (margins 0.05 and
0.03 ns). Repair at global route is skipped, so the tree's repair must
leave the margin.

1 Clock tree
============

The first tree was built in 7 s, but the hook crashed while it read the SDC
again::

    source /work/main/flow/scripts/corr_cts.tcl
    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)

A scratch session traced it to ``set_load 0.020 [get_ports *]``, which takes
in the supply ports. On ``VSS`` OpenSTA crashes once the timing graph
exists, which is never the case at the first read. The hook now reads the
SDC with ``set_load`` limited to signal ports. The constraint itself should
name signal ports only, and is left to its owner.

The tree has 2,787 buffers (``sg13g2_buf_16`` throughout, dummy loads and
latency buffers included) and 542 inverters, 128,200 um2 in all, which is
most of the 21% that the tree and repairs add. Its latency reaches 2.32 ns, and the clock gates' setup
check sees 1.68 ns of skew, because the gates sit at the root of their
channel's subtree.

2 Test pins
===========

The first global route stood for 9 minutes in its antenna check without a
line of output. A stack sample showed ``ant::wiresToPolygonSetMap`` on one
net, and a count of pins found it::

    23194 VSS GROUND
    7530 scan_en SIGNAL
    89 test_mode SIGNAL

Both modes hold ``scan_en`` and ``test_mode`` under case analysis, so no
repair since the scan stitch had buffered them. The hook now frees them for
one round of ``repair_design`` before the SDC is read again::

    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO RSZ-0038] Inserted 1313 buffers in 2 nets.

The timing repair on the tree then ended as follows (placement parasitics,
both corners)::

    worst slack max -0.11     ->  0.06
    worst slack min -0.01     ->  0.03
    [INFO RSZ-0032] Inserted 95 hold buffers.

3 Global route
==============

Global route left no overflow, and antenna repair needed two rounds::

    Metal2           93443         64053           68.55%             0 /  0 /  0
    Metal3          306242        176844           57.75%             0 /  0 /  0
    Metal4          229285         33790           14.74%             0 /  0 /  0
    [INFO GRT-0012] Found 83 antenna violations.
    [INFO GRT-0015] Inserted 117 diodes.
    [INFO GRT-0015] Inserted 7 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

With global-route parasitics setup read -0.68 ns (TNS -60.8 ns) at the slow
corner, on the paths from ``g_engine[0].u_engine/b_active`` to bit 396 of the
banks of channels 0 to 3. That is the 0.6 ns that global route is known to
read pessimistically against the tree's estimate (+0.06 ns), so detailed
routing was started without repair. Hold was +0.02 ns at the fast corner.

4 Detailed route
================

Detailed routing converged in 26 minutes on 6 threads, and two rounds of
antenna repair (26 diodes, then 1) each reran it to a clean result. The
violations per iteration are listed below.

============================  ======================================
Pass                          Violations after each iteration
============================  ======================================
First route                   14,852  2,655  2,173  120  30  14  12  12  0
After 26 diodes               734  61  32  1  1  0
After 1 diode                 24  3  1  0
============================  ======================================

The router's last lines were::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Fill placed 38,785 cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap),
and ORFS's finish wrote ``6_final.odb`` and ``6_final.gds``. The flow's own
drop estimate was 1.8 mV on ``VSS`` (0.15%).

5 Routed timing
===============

Sign-off's extracted timing did not recover the global route's margin. At
the slow corner 237 of 15,148 endpoints miss setup, by 32.19 ns in all, and
the worst path runs from the engine's stage-B strobe into bit 80 of the banks
of channels 4 to 7::

    Startpoint: g_engine[1].u_engine/b_strobe$_DFF_PN0_
    Endpoint: g_channel[4].u_channel/bank[80]$_DFF_PN0_
         6  102.9272    0.6607    0.7035    3.5966 ^ g_engine[1].u_engine/_06364_/Y (sg13g2_inv_1)
                                            -0.6625   slack (VIOLATED)

Two causes add up. The launching register is clocked at 2.30 ns, behind
seven latency buffers (``delaybuf_32_clk`` to ``delaybuf_38_clk``) that the
tree put ahead of the register subtree, while the capturing bank register
is clocked at 2.01 ns through its channel's clock gate, so the path loses
0.29 ns of skew. The strobe then fans out through an ``inv_1`` into 103 fF
and a chain of ``buf_1`` repeaters (2.8 ns before the first gate of logic),
which no repair sized up because the placement estimate saw the path met.

Hold misses by 4 ps at the fast corner, on a scan link from
``g_channel[4].u_channel/bank[209]`` to
``g_channel[6].u_channel/u_count_load/value[0]``. The electrical check sees
``command_data[8]`` and ``command_data[16]`` over their 300 fF limit (336 and
319 fF), which the skipped repair at global route would have fixed.

The slack at each stage is listed below (ns, worst register path). After
the tree both corners were loaded in one session, so its hold figure is the
worse of the two.

=======================  ========  ========  ========  ========
Stage                    Setup     TNS       Hold      Hold
                         slow      slow      slow      fast
=======================  ========  ========  ========  ========
Placed, ideal (p5)       +0.27     0         +0.16     --
Tree, before repair      -0.11     -0.59     -0.01     -0.01
Tree, after repair       +0.06     0         +0.03     +0.03
Global route             -0.68     -60.84    +0.11     +0.02
Routed, sign-off         -0.66     -32.19    +0.08     -0.004
=======================  ========  ========  ========  ========

The step from the tree to global route was misread. It matched the 0.6 ns
that global route usually costs, so repair at global route was left out,
but extraction kept the loss. The next run must repair setup on the routed
database with sign-off's parasitics (``repair_timing`` after
``read_spef``, then an incremental route), or rebuild the tree with the
delay buffers placed below the register subtree's root.

6 Figures
=========

The routed partition is compared with its placement below.

================  ===================  ===================
Figure            p5 (placed)          r1 (routed)
================  ===================  ===================
Stage             placed, own repair   routed, GDS
Cells (no fill)   --                   31,878
Cell area         654,937 um2          795,063 um2
Utilization       57.7%                70.0%
Clock tree        --                   3,329 cells, 128,200 um2
Hold buffers      --                   95
Overflow          0 (trial)            0
Router DRC        --                   0
Antenna           --                   0, 151 diodes
WNS, slow         +0.27 ns             -0.66 ns
================  ===================  ===================

7 Views
=======

``corr-views-routed`` wrote ``olt_corr.lef`` and the three Liberty views
from ``6_final.odb`` into ``build/flow/olt_corr/views_routed``, one corner a
session, from the SDC without a driving cell and with extracted parasitics.
The placed views in ``build/flow/olt_corr/views`` stay what the top reads.
The routed views carry the setup miss above, so they must not be taken into
the top before the miss is repaired.

8 Sign-off and open items
=========================

The whole sign-off run (``signoff run signoff/olt_corr.toml -j 6``) passed
every check it had finished except slack and electrical, which fail as
described above. Each pass was still printed as a failure of its stale
pending row, which has since been removed. The checks and their state are
listed below.

=======================================================  ==================
Checks                                                   State
=======================================================  ==================
design, size, lock, coverage, bench                      pass
macros, structure, equiv, crossings, rtl, gatesim        pass
placement, antenna, grid, routing, power, ir             pass
parasitics, corners, clocks, sdc, constrained,           pass
exceptions
slack                                                    fail (setup, hold)
electrical                                               fail (capacitance)
drc, lvs                                                 not yet reported
=======================================================  ==================

The DRC and LVS of the GDS had not been reported when this record was
written. The slack of the routed views was read only in their own sessions
(slow setup -0.27 ns, fast hold -0.01 ns, without a port driver).
