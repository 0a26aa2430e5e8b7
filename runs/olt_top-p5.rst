..
   ==========================================================================
   olt_top-p5.rst : top with the balanced H-tree, stopped at global route
   ==========================================================================

====================================================
olt_top-p5: balanced H-tree, stopped at global route
====================================================

The top was placed again from its floorplan with the routed partition's
views (run olt_corr-r2), and taken through ``top-htree``,
``top-tree-repair`` and ORFS's global route. The run decided three changes
to the flow and one to synthesis, and was stopped at global route.

1 H-tree balance
================

The first H-tree runs of the session showed two faults in the subtrees
under the spine taps. Built with Metal5's wire estimate, the leaves read
1.7 ns apart once estimated with the kit's clock wire, and the tree builder
left the gated subtrees 1.0 to 1.6 ns later than the plain registers,
because each clock gate was a leaf of the tap's tree. The script now builds
the subtrees with the kit's estimate, hangs the clock gates from a node of
their own, brings every gated subtree to the latest of them, and then
delays the partition taps and the subtree roots to a common target. At the
slow corner, with placement parasitics, the figures were as follows::

    htree: taps at 1.320 ns, partition inner latency 1.742 to 2.136 ns,
           latest gated subtree 3.861 ns, register target 3.861 ns
    htree: u_corr0/clk 2.042 ns ... u_corr3/clk 2.050 ns

The spine's registers arrived between 2.28 and 3.90 ns before the change
and between 3.51 (SRAM pins, 0.3 ns early) and 4.54 ns after it.

2 Global route
==============

The tree's repair ended at +0.09 ns setup and +0.08 ns hold with 1,118
hold buffers, 2,110 buffers on ``scan_en`` and ``test_mode`` and 1,016
boundary diodes. The first global route overflowed in the channel between
the northern partitions, where 163 cells had been placed and no horizontal
track leaves the channel::

    violation type: Horizontal congestion
        srcs: net:clknet_1_0_0_u_slice2\/u_segments\/g_ring\[5\].u_group\/gated_clk
        comment: capacity:0 usage:1 overflow:1

That channel is now blocked for cells at the floorplan, like the southern
one. With it empty, 77 gcell edges remained over, most on Metal5 and Metal3
along the core's south margin, where the south pins that lie beyond the
channel's width run under the southern partitions::

    Metal3          494576        323714           65.45%             3 /  0 / 14
    Metal5          907182        330776           36.46%             4 /  0 / 53
    Total          2509008        959975           38.26%             7 /  4 / 77

With congestion allowed the route finished in 9 minutes, but ORFS's
incremental route after ``repair_design`` had not ended after 30 minutes
and the run was stopped. The top's global route is now a script of its own
(``top_grt.tcl``) without the incremental repair.

3 Broadcast copies
==================

The flat timing script, run on this placement, found a single broadcast
register driving all four partitions. Synthesis had merged the four copies,
whose flip-flops have equal inputs, because the keep attribute on the
signals did not reach the cells. The top's canonicalize hook now keeps
them, and the next run (olt_top-r1) was synthesized again.
