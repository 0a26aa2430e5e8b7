..
   ==========================================================================
   olt_top-p3.rst : top with the south pins on TopMetal1
   ==========================================================================

========================================
olt_top-p3: south pins on TopMetal1
========================================

Run p2 left 1,796 tiles of overflow in a trial global route, on the nets of
the south pins. Those pins sat on Metal4 in the 11 um margin under the
southern partitions, which block Metal1 to Metal5, so this run puts them on
TopMetal1, the only routing layer that crosses a partition. The placer keeps
TopMetal1 pins two tracks (4.56 um) apart, which the first attempt of this
run found only after placing::

    [INFO PPL-0070] Pin scan_in[19] placed at (1745.66um, 1.64um) instead of (1907.54um, 0.00um).

That put the west group 324 um from the centre line. ``top_pins.tcl`` now
balances the two sides (60 pins west, 64 east) and measures the reach from
the pins as placed::

    top_pins: 176 pins, south pins within 291.02 um of the centre line

Placement and the setup repair then read as follows::

    wns max -0.20
    tns max -0.36
    final |  0 |  3 |  3 |  0 |  2 | +0.0% |    0.005 |   0.0 |   0.0 |    0
    worst slack max -0.04
    worst slack min -0.16
    tns max -0.04

The worst setup path runs from ``u_slice1/u_sequencer/state[2]`` to
``u_slice1/u_sequencer/segment_reference[22]`` through 38 cells, with an
arrival of 6.96 ns. Every item of the floorplan check passed.

The trial global route improved only a little::

    Metal2          265916        141652           53.27%             0 /  4 / 271
    Metal3          499104        306472           61.40%             1 /  0 / 23
    Metal4          654651        126953           19.39%             0 /  4 / 1432
    Metal5          918502        300301           32.69%             1 /  0 / 1
    TopMetal1         134573          1309            0.97%             0 /  0 /  0

Nearly all of the overflow is now vertical, in columns over ``u_corr1`` at
x = 900 to 1,000 um and over ``u_corr3`` near x = 4,000 um, each spanning the
partition's whole height. The nets there (``rst_n``, ``reg_req``,
``reg_addr``, ``scan_in``, ``scan_out``, about 80 of them) cross the
southern partitions between the south pins and the spine. Over a partition
only TopMetal1 carries vertical wires, about two usable tracks in each 7.2 um
tile once the grid's TopMetal1 pairs are taken out, and the router's 2-D
stage puts more nets there than TopMetal1 holds, then assigns the rest to the
blocked Metal4. The diagnosis is the capacity over the partitions, not the
pin layer.

The table below compares the two pin layers.

====================  ==============  ==============
Figure                p2 (Metal4)     p3 (TopMetal1)
====================  ==============  ==============
WNS, slow (repaired)  +0.11 ns        -0.04 ns
TNS, slow (repaired)  0               -0.04 ns
Trial overflow        1,796           1,727
Metal4 overflow       792             1,432
====================  ==============  ==============

A region adjustment that closed Metal3 and Metal5 in the 11 um margin under
the partitions, tried on the same placement, gave the same figures to the
tile, with the layers' resource totals unchanged, so the adjustment was not
applied and the attempt says nothing. It was taken out again.

The overflow remains open. The next attempts, each to be judged by the same
trial route, are to route the south pins' nets up the central channel by a
routing guide or a region adjustment, to keep the top's TopMetal1 grid pairs
out of the columns above the south pin window, or to widen the margin under
the southern partitions into a horizontal channel. Not checked: hold with a
clock tree, detailed routing and the drop.
