..
   ==========================================================================
   olt_top-p4.rst : top with TopMetal1 open over the partitions
   ==========================================================================

==========================================
olt_top-p4: TopMetal1 open over partitions
==========================================

Run p3 left 1,727 tiles of overflow in a trial global route. About 20 nets
overflowed, each in one column of tiles over the whole height of a southern
partition, at x positions that had nothing to do with their pins. A trial
route of only the 121 south-pin nets on p3's placement had no overflow, but
none of them crossed a partition on TopMetal1. They ran along the 11 um south
margin to the central channel or to the 10 um core margins at the die's west
and east edges. With the south margin closed to them, they still did not take
TopMetal1.

The cause is the global router. It closes the highest routing layer over
every macro that obstructs the layer beneath it, because it takes that layer
for a shelf that vias cannot reach. TopMetal1 was the highest layer and the
partitions obstruct Metal1 to Metal5, so TopMetal1 had no capacity over any
partition. The router's resource table shows the loss, first with the range
ending at TopMetal1 and then at TopMetal2::

    TopMetal1    Vertical       196153        134573          31.39%
    TopMetal1    Vertical       267874        196327          26.71%

The register interface was not the cause. In p3 the first loads of the south
pins were their port buffers, in the channel's rows or straight above the
pins, and the cells of ``u_reg_port``, ``u_reg_core`` and ``u_timebase`` lay
between x = 1,500 and 2,500 um.

1 Fix
=====

``top_fastroute.tcl`` takes the place of ``fastroute.tcl`` for the top, in
the flow and in the trial route. It sets the signal range to TopMetal2 and
derates TopMetal2 by 1.00, so that TopMetal1 stays open over the partitions
and no signal is routed on TopMetal2. ``MAX_ROUTING_LAYER`` stays TopMetal1.
On p3's placement this alone brought the overflow to 81 tiles, all between
x = 2,000 and 2,200 um, on nets of the 83 port buffers and 80 cells of
``u_reg_port`` that the placer had put in the channel's rows. ``top_rows.tcl``
now blocks those rows from the core's south edge to the top of the southern
partitions. The port buffers are legalized into the spine's rows above the
channel, for which ``DETAIL_PLACEMENT_ARGS`` allows 600 um of vertical
displacement.

The floorplan, the pins, the grid and the scan settings are those of p3, and
the netlist is p3's synthesis of RTL r2.

2 Results
=========

Placement and the setup repair read as follows::

    worst slack max -0.28
    tns max -4.00
    final |  0 |  3 |  0 |  0 |  0 | +0.0% |    0.082 |   0.0 |   0.0 |    0
    worst slack max 0.06
    worst slack min 0.06
    tns max 0.00

The worst setup endpoints are the reset pins of ``u_slice1/u_segments``, with
0.06 ns to spare. Every item of the floorplan check passed, with the south
pins within 291.0 um of the centre line and 43.3% of the spine's rows in use.
The trial global route has no overflow and took 4 min 50 s (10 min 21 s
before)::

    Metal2          265916        150897           56.75%             0 /  0 /  0
    Metal3          499104        293030           58.71%             0 /  0 /  0
    Metal4          654651        112312           17.16%             0 /  0 /  0
    Metal5          918502        261995           28.52%             0 /  0 /  0
    TopMetal1         196327         12619            6.43%             0 /  0 /  0
    TopMetal2              0             0            0.00%             0 /  0 /  0

The table below compares the runs and two trial routes made on p3's
placement.

=================================  ==========  ==========  ===========  ========
Figure                             p3          p3, cut     p3, range    p4
                                               grid (1)    to TM2 (2)
=================================  ==========  ==========  ===========  ========
WNS, slow (repaired)               -0.04 ns    --          --           +0.06 ns
TNS, slow (repaired)               -0.04 ns    --          --           0
Hold, ideal clocks                 -0.16 ns    --          --           +0.06 ns
Trial overflow                     1,727       1,384       81           0
Metal4 overflow                    1,432       1,271       18           0
TopMetal1 demand                   1,309       13,564      4,321        12,619
Cell area                          1,198,304   --          --           1,199,467
=================================  ==========  ==========  ===========  ========

(1) TopMetal1 derated by 0 and the top's TopMetal1 stripes removed over the
south pin window below the spine. Neither was kept.
(2) ``top_fastroute.tcl`` without the channel blockage.

3 H-tree trial
==============

``htree.tcl`` (target ``top-htree``) builds the tree of ``clk`` on this
placement. Node buffers (sg13g2_buf_16) are placed at the trunk's entry into
the spine, at the centre node (2,069.42, 1,033.83) and at the slot nodes
(x = 1,030.08 and 3,110.40). Each slot node drives its two partition pins, an
early leaf for its four SRAMs and the tap of its half of the spine, and the
centre node drives the tap of the central column (x = 1,844.56 to
2,295.92 um). ``clock_tree_synthesis -clk_nets`` then builds the three taps,
the 112 gated clocks and ``reg_clk``. The sinks moved were 4 partition pins,
8 SRAM pins, 1,998 west, 2,052 east and 589 central ones.

The figures at placement, one corner a session, are listed below.

=====================================  ==========  ==========
Figure                                 Slow        Fast
=====================================  ==========  ==========
Latest tap arrival, rising             3.76 ns     3.19 ns
Spread of the four tap arrivals        0.044 ns    0.044 ns
Shortest latency, top register         1.32 ns     0.65 ns
Insertion delay with inner latency     8.68 ns     5.48 ns
Latency spread over ``clk``            7.36 ns     4.83 ns
Setup skew, ``clk``                    3.10 ns     2.12 ns
Worst setup slack                      -2.40 ns    +0.40 ns
Worst hold slack                       -3.05 ns    -2.52 ns
=====================================  ==========  ==========

The tree is not balanced yet. The partition's placed view loads its
``clk`` pin with 2.51 pF, its whole register tree before the partition has
one, so each branch is slow, and the subtrees are not delayed to the
partitions' inner latency. The insertion delay adds the 4.93 ns (slow) and
2.29 ns (fast) of inner latency that the placed view gives. The rising arrival at ``u_corr3/clk`` agrees with
the 3.76 ns of network latency in the latency report. The result is kept out
of the flow (``4_1_htree.odb``), and placement remains the stage reached.

4 Open points
=============

The database's routing range now ends at TopMetal2. Detailed routing must be
held to TopMetal1 when the top reaches it, and the guides must show no
TopMetal2. The H-tree trunk can no longer have buffers in the channel below
the spine, so its first buffer sits where the channel enters the spine. Not
checked: hold with a clock tree, detailed routing, the drop and the drop's
share over the partitions.
