..
   ==========================================================================
   olt_top-p2.rst : top of the second RTL on its final outline
   ==========================================================================

=======================================
olt_top-p2: second RTL, final outline
=======================================

The top of commit 74f831e was placed on the outline of 4,140.48 by
2,070.24 um with the partitions of run olt_corr-p5 as hardened blocks. The
slices now register their wide sums, and the top's own logic fell from
79,185 to 55,297 cells (11,603 flip-flops). Its placed cells take
1,198,132 um2, or 43.2% of the spine's rows.

Detailed placement and the setup repair read as follows::

    Design area 6570274 um^2 78% utilization.
    wns max -0.57
    tns max -12.55
    final |  0 |  6 |  0 |  0 |  1 | +0.0% |    0.118 |   0.0 |   0.0 |    0
    worst slack max 0.11
    worst slack min -0.07
    tns max 0.00

The worst setup path starts at ``u_slice2/u_model_sram/read_data[41]``, the
register beside the SRAM, and ends at
``u_slice2/u_sequencer/accumulator[79]``, through 52 cells and an arrival of
6.84 ns. The worst recovery path is the core reset's release from
``u_core_reset/u_sync/sync_out`` to the slice sequencer's ring, at +0.19 ns.
Hold reads -0.07 ns with ideal clocks and is left to the repair after the
clock tree.

Every item of the floorplan check passed: outline 2.0000:1, channels
40.32 um, SRAM slots 60.00 um on the partitions' centre lines, closest cell
22.76 um from an SRAM pin edge and 10.16 um from a side, south pins within
170.4 um of the centre line, and four top chains (three on clk, one on
reg_clk) ending on no synchronizer stage.

The table below compares the two top placements.

================  ===================  ===================
Figure            p1 (first RTL)       p2 (second RTL)
================  ===================  ===================
Die (um)          4,236.48 x 2,118.24  4,140.48 x 2,070.24
WNS, slow         -4.18 ns (placed)    +0.11 ns (repaired)
TNS, slow         -2,301 ns            0
Top cell area     1,533,700 um2        1,198,132 um2
Spine rows used   55%                  43.2%
================  ===================  ===================

A trial global route of this placement, without a clock tree, did not
converge in 50 extra rounds and left 1,796 tiles of overflow::

    Metal2          265916        142087           53.43%             0 /  3 / 786
    Metal3          499104        308728           61.86%             5 /  0 / 197
    Metal4          654651        128903           19.69%             0 / 10 / 792
    Metal5          918502        296146           32.24%             2 /  0 / 18
    TopMetal1         134573          1342            1.00%             0 /  1 /  3

The overflow lies over the southern partitions near x = 1,500 um and in the
central channel, on the nets of the south pins (``reg_wdata``, ``scan_in``,
``scan_out``, the register port's own logic). Those pins sat on Metal4 in the
11 um margin under ``u_corr1`` and ``u_corr3``, where only the margin and the
channel carry horizontal or lower-layer wires, and TopMetal1 stayed almost
unused. Run p3 puts the south pins on TopMetal1.

The partition's views come from its placement, with ideal clocks, so the
top's paths into and out of the partitions rest on an estimate until the
partition has its clock tree. Not checked: hold with a clock tree, detailed
routing and the drop.
