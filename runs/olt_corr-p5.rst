..
   ==========================================================================
   olt_corr-p5.rst : partition of the second RTL at 58%
   ==========================================================================

====================================
olt_corr-p5: second RTL at 58%
====================================

The partition of commit 74f831e was placed on its final outline of 2,040.00
by 567.00 um (148 rows) and repaired for setup by ``place_repair.tcl``. Its
views for the top were written from this placement.

Detailed placement left one failing group, the reset's recovery::

    Design area 654933 um^2 58% utilization.
    wns max -0.77
    tns max -209.36

The path runs from ``rst_n`` through the OR gate with ``test_mode``, which the
RTL puts in front of every reset pin, into a tree of ``buf_1`` cells. The
repair upsized two cells and left no chain to bypass::

    final |  0 |  2 |  0 |  0 |  0 | +0.0% |    0.295 |   0.0 |   0.0 |    0
    place_repair: 0 rebuffers in chains
    worst slack max 0.27
    worst slack min 0.16
    tns max 0.00
    Design area 654937 um^2 58% utilization.

The worst setup path now starts at ``g_engine[1].u_engine/b_select[0]`` and
ends at bit 80 of the banks of channels 4 to 7, through 32 cells and an
arrival of 6.69 ns. The floorplan check passed every item (57.7%, pins in a
window 156 um west and 108 um east of the centre line, four chains of clk).

A trial global route of the repaired placement, without a clock tree and
with the flow's layer adjustments, left no overflow on Metal2 to Metal4::

    Metal2           93443         60693           64.95%             0 /  0 /  0
    Metal3          306242        149654           48.87%             0 /  0 /  0
    Metal4          229285         20732            9.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2359267 um

The table below compares the first and the second RTL after repair.

================  ===================  ===================
Figure            p3 (first RTL)       p5 (second RTL)
================  ===================  ===================
Die (um)          2,088.00 x 585.90    2,040.00 x 567.00
Utilization       58.2%                57.7%
WNS, slow         -0.31 ns             +0.27 ns
TNS, slow         -11.29 ns            0
Hold, ideal       not reported         +0.16 ns
Cell area         702,396 um2          654,937 um2
================  ===================  ===================

Not checked: hold with a clock tree, detailed routing and the drop.
