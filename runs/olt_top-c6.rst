..
   ==========================================================================
   olt_top-c6.rst : top in the closing run of commit bbdb5eb
   ==========================================================================

==================================================================
olt_top-c6: the top's part of the closing run at commit bbdb5eb
==================================================================

The closing run was started from an empty build folder at commit bbdb5eb
with ``make -k -j3 signoff`` (8 threads a stage). Its partition is run
olt_corr-c6 (SIGNOFF PASS). The run outlasts a session, so it is taken up
at the first stage without a stamp with the same make in the same
checkout (commit 5c02889, which changes only the README and run records
after bbdb5eb, so every input digest stays that of bbdb5eb). No stage has
been made twice.

The run ended without a verdict at the top: its sign-off was stopped in
drc, and its build folder was not kept (section 6).

1 Tree and global route
=======================

The H-tree's tap chain ended one stage shorter than in run olt_top-c5,
since the partitions' view paths now carry the late derate (1.905 to
2.348 ns inside the partitions): the partition clk pins read 1.19 to
1.22 ns at global route (c5: 1.32 to 1.35 ns), with the register window's
centre at 3.332 ns and an SRAM lead of 0.100 ns. The spine's subtrees
read as in c5 to within 5 ps.

The tree stage's hold repair left one endpoint, the scan hop from the core
reset synchronizer's output stage to ``u_slice2/u_segments/g_ring[6]``
(``value[70]`` SCD), at -0.250 ns after 82 buffers (RSZ-0064). The
launching register sits on the central tap's subtree (1.417 ns at the
fast corner on the placement estimate) and the capturing one behind a
ring clock gate of the east gates' subtree (2.129 ns), so the hop sees
0.7 ns of skew at the fast corner, where the slow-corner balance does not
hold. The same endpoint stood at -0.491 ns in run olt_top-c4's tree stage
and was repaired there.

The global route's hold repair started at -0.902 ns (TNS -147.5 ns) on the
history SRAMs' address and data pins and ended at +0.080 ns with 511
buffers, against -0.362 ns and 63 buffers in run olt_top-c4. Its setup
repair went from -0.379 to +0.190 ns on the global-route estimate. The
cause of the larger hold start was not looked into; the detours that
section 3 describes lengthen SRAM clock nets in the same way. 485 antenna
diodes, none left over the ratio (20% margin). Stage time 39 minutes.

2 Detailed route
================

Detailed routing took 75 minutes and ended with no violation after five
iterations. The H-tree's pre-routed wires went in after it in two rounds
(828 and 836 s): one antenna violation after the first, none after the
second, and all nine H-tree nets on Metal5 and TopMetal1 (the risers with
at most 11 um of pin access on lower layers). Sign-off's routing check on
the routed base (stage ``top-eco-spef``) marked three Metal5 spacing
pairs beside the H-tree::

    Metal Spacing/Metal5: htree_centre_net and net23968 at 1857.338 1033.880 um
    Metal Spacing/Metal5: htree_centre_net and net23968 at 1857.383 1033.880 um
    Metal Spacing/Metal5: htree_slot_east_net and net28947 at 3100.800 1068.320 um

3 Clock ECO
===========

The detour step found 48 nets over twice their pins' half-perimeter (72
in run olt_top-c5) and routed them again: guides 86,904 um, then 35,006
um; wire 66,371 um, then 28,962 um; none left over twice its
half-perimeter; no routing or antenna violation (2,026 s).

The clock balance read the partitions ending at 3.692 ns and the top's
registers and SRAMs at 4.057 ns, so no H-tree stage came off the
partitions, and it put 24 stages in front of 12 nodes (965 s).

=======================  =================  =================
Figure                   before             after
=======================  =================  =================
sinks, slow corner       3.233 to 4.057 ns  3.560 to 4.085 ns
setup, slow              -0.794 ns          -0.657 ns
hold, slow / fast        -0.082 / -0.075    +0.015 / -0.066
capacitance, slew        10, 17             10, 17
=======================  =================  =================

4 Timing ECO
============

Before its first round the ECO read setup -0.657 ns, hold -0.066 ns at the
fast corner, 10 capacitance and 17 slew violations, and 7 SRAM outputs
over 62.08 fF (slice 0's history SRAM A_DOUT[27] at 79.13 fF the
largest), with the two marked nets (``net23968``, ``net28947``) taken up
again. Round 1 put 25 buffers on nets over their limits and 48 beside weak
drivers on critical paths, 485 new or resized cells in all, and its
repair estimate read setup +0.101 ns and hold +0.080 ns with no
capacitance, slew or SRAM output left over. 944 nets were routed again
(global route 250 s, detailed route 1,226 s).
Antenna repair and the round's own extraction followed (2,526 s in
all).

=========================  ==============  ==============
Figure                     before round 1  after round 1
=========================  ==============  ==============
setup, slow                -0.657 ns       +0.056 ns
hold, slow                 +0.015 ns       +0.168 ns
hold, fast                 -0.066 ns       +0.080 ns
capacitance / slew         10 / 17         0 / 0
SRAM outputs over 62 fF    7               0
routing / antenna          2 marked nets   0 / 0
=========================  ==============  ==============

The round was kept (slack sum from -0.723 ns over 34 pins to 0), and no
second round was needed. The minimum-area patches went from 155,847 to
155,892. The ECO took 2,538 s. These figures are the ECO's own timing on
its extraction; sign-off's follow in its run.

5 Sign-off and checks
=====================

The final stage and the pictures were made, and the top's whole sign-off
run (``--record``) started. Up to the time of writing these of its checks
had passed: lock, design, size, bench, coverage, placement, antenna,
structure, grid, parasitics, electrical (19 of 19, the SRAM outputs
among them), crossings, macros, slack (36 of 36), corners, equiv,
exceptions, constrained, clocks, sdc, gatesim, power and routing (6 of 6,
the three Metal5 markers gone). Still running or to run: lvs, drc, ir,
mutants and rtl, the views, flat timing and the views' read-back.

The project's own checks on the same databases passed: the floorplan
check (0 failed, every chain off the synchronizers' first stages), the
H-tree layer check (all nine tree nets within their allowance off Metal5
and TopMetal1, at most 9.99 um on ``htree_slot_west_net`` against 30 um),
the four-state run, and the scan shift through all 20 chains (4,037,
4,037, 4,037 and 89 flops at the top, 1,883 or 1,881 in each partition
chain), each with its failing case failing as it must.

The remaining checks of the sign-off run passed as well: lvs (11 of 11),
ir (top VDD 0.18% or 2.17 mV, VSS 0.20% or 2.44 mV; partition 0.05%),
mutants and rtl. Flat timing passed at both corners and the views read
back within tolerance at every corner.

The flat timing figures of the run are listed below.

====================================  ==============  ==============
Flat timing                           slow            fast
====================================  ==============  ==============
setup                                 +0.056 ns       not judged
hold                                  +0.168 ns       +0.080 ns
setup across partition pins           +1.294 ns       not judged
hold across partition pins            +0.389 ns       +0.100 ns
partition tap spread                  0.025 ns        0.016 ns
insertion delay, top registers        4.072 ns        1.817 ns
insertion delay, partition registers  4.062 ns        1.742 ns
skew over clk                         0.524 ns        0.325 ns
====================================  ==============  ==============

Hold buffers took 4.68% of the top's cell area and 2.15% of the
partition's.

6 End of the run
================

drc had ended clean on its front-end, back-end and well decks and on four
of its extra decks when the run was stopped; the fifth extra deck, which
runs alone for most of the check (run olt_top-c3's drc took 9,678 s), had
not ended. The build folder was then lost, so the run could not be taken
up, and the top has no verdict from it. It is superseded by the closing
run of the RTL with the register window, channel command, first flag and
reset mended (runs olt_corr-c7 and olt_top-c7).

``make htree`` was run once on this run's placed top from a fresh clone at
commit 550e25f (8 threads, a build folder with only the placed top, the
partition views and the kit copies). It rebuilt the H-tree database
bit for bit (the same sha256 of 4_1_htree.odb and the same log lines),
so the scripted tree is repeatable.
