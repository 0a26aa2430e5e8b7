..
   ==========================================================================
   olt_corr-p1.rst : first partition placement, outline from synthesis
   ==========================================================================

========================================
olt_corr-p1: first partition placement
========================================

The partition (RTL of 13:26, ``LAGS`` = 4) was placed in a trial outline of
1,900.80 by 672.84 um to measure its placed area before the outline was
fixed. Scan flops were swapped in at the floorplan and the four chains
stitched after a quick placement, as in every later run.

The floorplan step reported the scan swap and the utilization it left::

    scan_swap: 7804 flip-flops replaced by scan flip-flops
    Design area 650337 um^2 52% utilization.

Timing-driven placement then buffered the high-fanout nets (the kit's
fanout limit is 8) and ended at 697,198 um2::

    [INFO RSZ-0038] Inserted 3838 buffers in 191 nets.
    Design area 697198 um^2 55% utilization.
    wns max -1.23
    tns max -425.53

The placed area, not the synthesized one, sets the outline. At 58% it needs
a core of 1,202,000 um2, which the 2:1 outline of the block turns into a
partition of 2,088.00 by 585.90 um (plan, section 6.1). Placement itself
took 4 minutes at 4 threads, most of it in 30 rounds of routability-driven
inflation that stopped at a congestion of 0.97 on the worst 2% of tiles.

The table below compares the trial with the outline that followed.

==================  ===================  ===================
Figure              p1 (trial)           p2 (fixed outline)
==================  ===================  ===================
Die (um)            1,900.80 x 672.84    2,088.00 x 585.90
Placed cell area    697,198 um2          700,077 um2
Utilization         55.4%                58.2%
==================  ===================  ===================

Not checked in this run: timing repair, which came with the fixed outline.
