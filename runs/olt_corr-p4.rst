..
   ==========================================================================
   olt_corr-p4.rst : partition of the second RTL, outline trimmed to 58%
   ==========================================================================

============================================
olt_corr-p4: second RTL, outline trimmed
============================================

The RTL of commit 74f831e replaced the engine's slot decoding by one-hot
selects and split the oscillator adds. The partition was synthesized again
(23,243 cells without buffers, 7,550 flip-flops) and placed on an outline of
2,040.00 by 582.12 um, sized from the placement growth of run p2 (7.65%).

Timing-driven placement met the clock without any repair, and added fewer
buffers than before (4.8% over the scan netlist), so the partition came out
below its target::

    scan_swap: 7530 flip-flops replaced by scan flip-flops
    Design area 656434 um^2 56% utilization.
    wns max 0.00
    tns max 0.00

The core was cut to 148 rows (2,040.00 by 567.00 um), which puts the same
cells at 57.8%. The top keeps its width, and its spine gains the 30.24 um
that the two partition rows give up. Run p5 is the partition on that
outline.

================  ====================  ====================
Figure            p4                    p5
================  ====================  ====================
Partition die     2,040.00 x 582.12     2,040.00 x 567.00
Core rows         152                   148
Utilization       56.3%                 see p5
================  ====================  ====================
