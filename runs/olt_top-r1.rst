..
   ==========================================================================
   olt_top-r1.rst : top routed to GDS with the balanced H-tree
   ==========================================================================

==============================================
olt_top-r1: H-tree, routing and GDS of the top
==============================================

The top was synthesized again with the four broadcast copies kept apart
(six cells in the merged run olt_top-p5 became 72 flip-flops), placed on
the floorplan with both central channels blocked, and taken through
``top-htree``, ``top-tree-repair``, ``top-grt``, ``top-route`` and
``top-final`` with the routed partition's views (run olt_corr-r2). Global
and detailed routing ran on 8 and 9 threads.

1 Tree and repair
=================

The H-tree script found the taps at 1.32 ns and the latest gated subtree
at 3.82 ns, so it delayed the taps to 1.91 ns and set the register target
to 3.82 ns (slow corner, placement parasitics)::

    htree: taps at 1.320 ns, partition inner latency 1.742 to 2.136 ns,
           latest gated subtree 3.815 ns, register target 3.815 ns
    htree: u_corr0/clk 1.912 ns ... u_corr3/clk 1.918 ns

The top's own clock pins then arrived between 3.28 ns (an SRAM) and
4.17 ns at the slow corner and between 1.56 and 2.22 ns at the fast one,
with the taps within 6 ps at both. The tree's repair ended at +0.04 ns
setup and +0.08 ns hold with 795 hold buffers, 2,102 buffers on the test
pins and 1,016 boundary diodes.

2 Global route
==============

The top's own global route step left 140 edges over, on the core's south
margin and at the mouth of the south channel, and read the following with
global-route parasitics::

    Total          2509008        978357           38.99%             7 /  2 / 140
    top_grt: after global route
    worst slack max -1.61
    worst slack min -0.80

The worst hold path shows the cause: two branches of the west register
subtree carry 0.35 and 0.42 pF of wire and add 0.63 and 0.55 ns at the
fast corner, which the placement estimate that balanced the tree did not
see::

     2    0.348    0.026    0.125    1.220 ^ clkbuf_1_1_2_htree_tap_west_net/X (sg13g2_buf_16)
     1    0.093    0.048    0.628    1.848 ^ clkbuf_2_2_0_htree_tap_west_net/X (sg13g2_buf_16)
     3    0.030    0.038    0.545    2.788 ^ clkbuf_leaf_176_htree_tap_west_net/X (sg13g2_buf_16)

Antenna repair at global route had not finished its first round after 20
minutes and was left to detailed routing. Detailed routing was started
regardless, so that the whole list of misses exists.

3 Detailed route and GDS
========================

Detailed routing took 45 minutes. Each antenna round reran it, and the
four rounds added 630, 58, 6 and 1 diodes before no antenna violation was
left. Four markers remained on one net, ``reg_wdata[22]``, whose guide
crosses the south-east partition's Metal5 and the top grid's TopMetal1 at
the south margin::

    violation type: Short
        srcs: inst:u_corr3 net:reg_wdata[22]
        bbox = (2090.4000, 99.4400) - (2101.6500, 99.6400) on Layer Metal5

============================  =========================================
Pass                          Violations after each iteration
============================  =========================================
First route                   25,835  3,835  2,950  111  39 ... 4
After 630 diodes              6,918  516  300  13  4 ... 4
After 58 diodes               621  63  22  4 ... 4
After 6 and 1 diodes          68  15  11  4 ... 4
============================  =========================================

ORFS's finish merged the partition's ECO'd GDS and the SRAM's into
``6_final.gds`` (149 MB).

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/olt_top.toml -j 8
--record``) ran on the routed top while the partition's second whole run
was still going. Its checks ended as listed below. The items under
"pass" failed in the run only because their pending rows, written before
the top was routed, had nothing left under them; those rows are removed.

=============================================  ==========================================
Checks                                         State
=============================================  ==========================================
lock, design, bench, coverage, mutants         pass (mutants 26 of 30, 17 of 20)
placement, antenna, structure, grid,           pass
crossings, parasitics, equiv, rtl, corners,
macros, constrained, sdc, exceptions, routing
size                                           open: 55,320 cells (at most 39,000)
slack                                          open: setup -4.66 ns slow (406 endpoints),
                                               hold -0.354 ns fast (417), recovery
                                               -0.78 ns
electrical                                     open: 273 pins over slew, 104 over
                                               capacitance (slow)
clocks                                         open: one clock pin at 190 ps (typical)
gatesim                                        open: synthesized netlist fails six runs
                                               from random starts 2 and 3 (see below)
power, ir                                      open: the activity run fails on the final
                                               netlist from all zeros
lvs                                            open: the partition's own run had not
                                               passed when the top was compared; a
                                               later run of lvs and levels alone
                                               passed both
drc                                            not finished: back-end, wells and four
                                               extra decks found no marker; the main
                                               deck and two extra decks were still
                                               running after 90 minutes
=============================================  ==========================================

The main misses come from a top that had no repair after global routing:
setup paths through nets of up to 8 ns slew, and output port buffers
driving 1.2 pF to the south pins. The flat timing of both levels with
their extracted parasitics (``make -f flow/flat.mk flat-timing``) agrees
with sign-off on the worst setup (-4.66 ns) and gives the clock figures
below.

==========================  ==========  ==========  ==========
Item                        Slow        Fast        Target
==========================  ==========  ==========  ==========
Tap spread                  59 ps       41 ps       100 ps
Insertion, top registers    4.62 ns     2.19 ns     4.6 ns
Insertion, partition        4.08 ns     1.76 ns     4.6 ns
Skew, clk domain            1.25 ns     0.79 ns     0.6 ns
Skew without SRAM pins      1.13 ns     0.66 ns     --
SRAM lead                   0.41-0.49   0.25-0.29   up to 0.5
Hold buffers, top           0.92%       0.92%       8%
Hold buffers, partition     1.65%       1.65%       8%
==========================  ==========  ==========  ==========

The gatesim misses were traced after the run. A channel's bank sits behind
its clock gate, which is closed during reset, and its asynchronous reset
acts in simulation only on an edge of ``rst_n``. When the top's reset
synchronizer starts at 0 the partitions see no edge, and a bank that starts
active keeps itself active, so the idle channel is recorded as active::

    error: cycle 25343: record channel 8 millisecond 29, flags and count: got 011a101d, expected 00000000

Which seeds fail depends only on that flop's random start: 7 of 16 seeds
fail on the final netlist and 8 of 20 on the RTL bench when they start from
random values. The reset pin is level-sensitive in silicon. Opening every
clock gate while reset is asserted (``load | !rst_n`` and the like at the
three gates) passed every run on patched copies of the RTL, and is the RTL
change that this failing test calls for.

5 Second whole run
==================

The top's whole sign-off run was made again on this run's GDS, with
``patience = 4`` in ``signoff/olt_top.toml``, and ran to its end this time
(``signoff run signoff/olt_top.toml -j 6 --record``). Every check ran.
DRC took 4,368 s and found no marker in any deck (main, back end, wells and
the six extra decks; density was not checked). LVS passed with the
partition's own run passed. Both checks were nonetheless marked FAIL,
because the pending rows ``olt_top:lvs`` and ``olt_top:drc``, written
while they had not passed or not finished, had nothing left under them; the
rows were then removed. The other checks ended as in the first run:

=====================================  ====================================
Checks                                 State
=====================================  ====================================
lock, design, bench, coverage,         pass (mutants 26 of 30, 17 of 20)
mutants, placement, antenna,
structure, crossings, equiv, grid,
parasitics, corners, macros,
constrained, exceptions, sdc,
routing, rtl, levels, goals
drc, lvs                               no marker, compared clean; FAIL only
                                       for the stale pending rows
size, slack, electrical, clocks,       open, as listed above
gatesim, power, ir
=====================================  ====================================

Its verdict was ``SIGNOFF FAIL`` (21 passed; failed: drc, lvs; open:
gatesim, size, power, ir, slack, clocks, electrical). Its figures were
written to ``signoff.csv`` and are replaced there by those of run
olt_top-r2.

6 Next steps
============

The global-route congestion along the south margin blocks both the stock
repair at global route and an ECO with incremental routing. The south pins
must be placed within the channel's width or moved to the spine's ends, and
the spine's subtrees balanced again with global-route parasitics before
repair. Run olt_top-r2 does the first.
