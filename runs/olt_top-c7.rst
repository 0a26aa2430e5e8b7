..
   ==========================================================================
   olt_top-c7.rst : top in the closing run of RTL r5
   ==========================================================================

==============================================================
olt_top-c7: the top's part of the closing run of RTL r5
==============================================================

The closing run was started from an empty build folder at commit d7acf4d
with ``make -k -j3 signoff`` (8 threads a stage) and taken up after the
partition's views at commit 2653f63, whose partition layout digest is the
same. Its partition is run olt_corr-c7 (SIGNOFF PASS). The top's stages
all ran at commit 2653f63. This record was written while the run went on.

1 Placement, scan and tree
==========================

Synthesis, floorplan, placement and the placed repair took 8 minutes. The
scan swap replaced 12,202 flip-flops and kept the five synchronizer first
stages plain. The stitch made the top's chains 4,038, 4,038, 4,036 and 90
flops long, one more in each domain than in run olt_top-c6: each reset
synchronizer now has a third stage. With ideal clocks the placed top read
setup +0.17 ns and hold -0.62 ns.

The H-tree put the partitions' clk pins at 0.975 to 0.980 ns on its global
route (run olt_top-c6: 1.19 to 1.22 ns), with the register window's centre
at 3.104 ns (3.332 ns) and an SRAM lead of 0.100 ns. The tree stage's
repair put in 1,579 hold buffers and ended at setup +0.11 ns and hold
+0.08 ns with no endpoint left (olt_top-c6 left one scan hop at -0.250
ns). The reset's recovery paths, now timed from the synchronizer's last
stage, read +0.34 ns at the slow corner and removal +0.14 ns.

2 Global route
==============

The global route's setup repair went from -0.590 to -0.226 ns (179
buffers, 398 resized cells), and its hold repair from -1.714 ns (1,580
endpoints, on the history SRAMs' address pins) to -0.353 ns, where it
stopped (RSZ-0064). The stage took 30 minutes. On the global-route
estimate after the repair the top read::

    setup, slow  u_slice2/u_history_sram/u_macro/A_ADDR[0]  -1.088 ns
    hold, fast   u_slice0/u_history_sram/u_macro/A_ADDR[0]  -0.329 ns

The slow path from ``u_reg_core/rq_space[0]`` to slice 2's history SRAM
carries seven hold delay cells (5.29 ns of its 8.98 ns). The fast corner shows why
they were put in: the SRAMs' hold time on ``A_ADDR`` is 1.509 ns at the
fast corner, and the clock reached slice 0's history SRAM 0.44 ns after
the launching register, 0.620 ns of it on the wire from
``htree_sram_west`` (the H-tree's own route of that net at the tree stage
put the four west SRAMs within 32 ps at the slow corner). The full global
route took ``htree_sram_west_net`` and ``htree_sram_east_net`` on Metal2
to Metal4 round the SRAM rows, as the full route did in runs olt_top-c5 and olt_top-c6.
The clock ECO's detour step routes such nets again before the balance,
but the hold cells that the global route's repair put in against the
longer clock stay on the SRAMs' input paths.

3 Detailed route
================

Detailed routing took 36 minutes and ended with no violation (run
olt_top-c6: 75 minutes). The H-tree's pre-routed wires went in after it
in two rounds (444 and 356 s): one antenna violation after the first,
none after the second, and all nine tree nets unchanged from their
pre-route, at most 2.1 um of each off Metal5 and TopMetal1. The top
reached its routed database 104 minutes after its flow began.

4 Clock ECO
===========

Sign-off's routing check on the routed base marked four Metal5 spacing
pairs beside ``htree_centre_net``, with ``rq_wdata[32]`` and
``rq_wdata[41]``, which the timing ECO routes again. The detour step found
91 nets over twice their pins' half-perimeter (run olt_top-c6: 48) and
routed them again: guides 215,662 um, then 91,793 um; wire 171,710 um,
then 76,417 um; none left over twice its half-perimeter and no routing or
antenna violation (1,622 s). The clock balance read sinks at 3.023 to
3.644 ns (goal 3.194 to 3.644 ns) and put one stage in front of each
partition; after it the sinks read 3.137 to 3.682 ns at the slow corner
(550 s).

On the extraction after the balance the top read setup -2.906 ns at the
slow corner (TNS -137.1 ns), hold +0.088 ns slow and +0.000 ns fast, with
8 capacitance and 23 slew violations. The worst setup paths end at the
west slices' SRAM inputs::

    u_slice0/u_model_sram/u_macro/A_ADDR[3]    -2.906 ns
    u_slice0/u_history_sram/u_macro/A_WEN      -2.90 ns
    u_slice1/u_history_sram/u_macro/A_MEN      -2.89 ns

The path to ``A_ADDR[3]`` carries seven hold cells from the global
route's repair (5.3 ns at the slow corner), while its fast hold now has
+1.631 ns of slack. At the global route ``htree_sram_west_net`` had been
routed round the SRAM rows (0.576 pF, 0.620 ns of wire to slice 0's
history SRAM at the fast corner), and the slow clock edge it gave the
SRAMs raised their fast-corner hold time on ``A_ADDR`` to 1.509 ns. Routed
again by the detour step (0.231 pF, 0.025 ns), the same pin's hold time is
0.231 ns, so the hold cells that the repair put in against the detour are
no longer needed and cost setup.

The reset's recovery paths read -0.381 ns at the slow corner (slice 3's
``u_model_sram/read_data`` clear pins). The reset net reaches them through
a chain of eight single-strength buffers that the placement repair built
(6.8 ns from the synchronizer's last stage), after a hold cell that
guards the scan hop from that stage.

The timing ECO stopped at its start: sign-off's markers name the net
``rq_wdata[32]``, which the database holds as ``rq_wdata\[32\]``. With the
lookup mended (commit 12c995d, which changes a script that the clock ECO
also follows) the make was taken up again; it makes the clock ECO again
and then the timing ECO.

5 Timing ECO
============

The clock ECO made again at commit 12c995d gave the same figures to the
last digit. The timing ECO then found the two marked nets and started its
first round from setup -2.906 ns, hold +0.000 ns at the fast corner, 8
capacitance and 23 slew violations and 4 SRAM outputs over 62.08 fF.
Round 1 put 33 buffers on nets over their limits and isolated weak
drivers on critical paths, the reset net's single-strength buffers among
them (782 new or resized cells), and its repair estimate read setup
+0.101 ns and hold +0.080 ns with nothing over its limit. 1,468 nets were
routed again (detailed route 562 s).

=========================  ==============  ==============
Figure                     before round 1  after round 1
=========================  ==============  ==============
setup, slow                -2.906 ns       -0.891 ns
hold, slow                 +0.088 ns       +0.252 ns
hold, fast                 +0.000 ns       +0.062 ns
recovery, slow             -0.381 ns       +0.309 ns
capacitance / slew         8 / 23          2 / 1
SRAM outputs over 62 fF    4               0
=========================  ==============  ==============

The round was kept (slack sum from -2.906 to -0.891 ns). Its extraction
read about 1 ns worse than its estimate on paths through the partitions'
scan outputs and slice 2's register read-back::

    scan_out[15] (output)                        -0.97 ns
    u_slice2/u_sequencer/rs_rdata[22] (D)        -0.89 ns
    u_slice2/u_segments/head[2] (D)              -0.80 ns

Round 2 (75 new or resized cells, 148 nets routed again) closed them on
the extraction: setup +0.060 ns slow, hold +0.069 ns fast, no capacitance
or slew violation and no routing or antenna violation. One SRAM output,
slice 3's history SRAM ``A_DOUT[1]``, read 63.12 fF against the ECO's own
limit of 62.08 fF (sign-off's is 64 fF), so a third round started. The
run stopped in that round with the session.

=========================  ==============  ==============
Figure                     after round 1   after round 2
=========================  ==============  ==============
setup, slow                -0.891 ns       +0.060 ns
hold, fast                 +0.062 ns       +0.069 ns
capacitance / slew         2 / 1           0 / 0
SRAM outputs over 62 fF    0               1 (63.12 fF)
=========================  ==============  ==============

The make was taken up again at the same commit (12c995d); the timing ECO,
which has no stamp for its rounds, ran again from its start and gave the
same figures for rounds 1 and 2. Round 3 put a buffer 262 um out on
slice 3's history SRAM ``A_DOUT[1]`` and a ``sg13g2_buf_8`` beside three
single-strength fanout buffers on critical paths (11 new or resized cells,
19 nets routed again) and was kept: setup +0.117 ns slow, hold +0.073 ns
fast, no pin over its limit, no routing or antenna violation. The ECO took
52 minutes (peak 10.7 GB).

6 Reset assertion, estimated on the clock ECO's database
========================================================

While the ECO ran, flat timing was run on the clock ECO's database with
the flow's own extraction of it standing in for sign-off's (the
partitions from run olt_corr-c7's sign-off): an estimate, since the top's
parasitics are not sign-off's. Every item passed but two:

=====================  ==========  =====================================================
Item                   Figure      Where
=====================  ==========  =====================================================
``setup_wns_ns``       -2.906 ns   the west SRAM inputs (section 4; the ECO mends them)
``reset_setup_ns``     -5.997 ns   slice 0's history SRAM ``A_WEN``
``reset_hold_ns``      +1.877 ns   ``reg_rdata[2]``
``clock_skew_ns``      0.528 ns    (limit 0.6)
=====================  ==========  =====================================================

The worst reset path leaves the core synchronizer's last stage at 3.264 ns,
passes its scan hop's hold cell (0.659 ns), the test bypass and a chain of
six buffers, three of them single-strength (2.6 ns), reaches slice 0's
sequencer ``state[3]`` clear pin at 7.075 ns, and from its output takes
8.4 ns through the sequencer's decode, with seven hold cells from the
global route's repair, to ``A_WEN`` at 15.963 ns against 9.966 ns. The
flow had timed none of these paths: OpenSTA leaves the clear arcs out by
default, and the recovery check that it did time met with the reset at
its pins up to about 10 ns after the edge.

The partitions' clear pins (30,120 of 42,327 in the flat netlist) reach no
SRAM pin or top output: with only them as the paths' clear pins, flat
timing found no path.

The same paths on the top's tree database (placement parasitics, the
flow's libraries) read -2.661 ns at slice 3's history SRAM ``A_DIN[2]``,
through ten buffers of the reset net. A trial of the tree stage's repair
with the clear arcs on, and every path through a clear pin left out that
does not end at an SRAM pin or output, took them to +0.045 ns with 60
resized cells and 7 buffers, leaving setup +0.05 ns and hold +0.08 ns.
That is the flow change of commit b5d3b43 (with the register window's
read latch and write buffer as ends too, commit 8f25238), which the next
closing run, olt_top-c8, makes from its placement on. This run's own
routed database is not changed for it: its flat timing is expected to
fail ``reset_setup_ns``.

7 Sign-off, views and checks
============================

After the ECO the make was taken up with 4 threads a stage (views,
pictures, the top's sign-off with ``-j 4`` and the project's checks), so
that run olt_top-c8 could run beside it with 8.

The top's sign-off (``--record``) found three kinds of failure:

- ``gatesim``, 0 of 14: every gate-level run that starts its flip-flops at
  random or all-ones values (seeds 1 and 3, and all-ones, on both
  netlists) stopped at the second ``clk`` edge on the partitions'
  ``sample_spacing`` assertion. Each domain's reset now asserts at the
  second edge of its clock, so at power-up the top's broadcast registers,
  not yet reset, drove the partitions' sample input at random while the
  partitions' reset was still high. The bench now turns the design's
  assertions off until both resets have asserted (commit ba6733e); with it,
  21 runs on this run's routed netlist (the seven tests at seed 1 and
  all-ones, and all seven at seed 3) pass.
- ``electrical``, 17 of 19: slice 1's model SRAM ``read_data[48]`` register
  output at 300.3 fF against its 300 fF limit, at the slow corner in both
  modes. The ECO's last round had counted no capacitance violation; on its
  extraction this output reads 300.34 fF, and two fanout buffers read
  304.3 of 300 and 617.5 of 600 fF, none of which OpenSTA's violation
  count listed. The ECO now checks every cell output against 97% of its
  limit itself (commit 5be6138).

Every other check passed: 28 in all, drc among them for the first time on
the top (all three decks, 6,289 s from the run's start; density is not
checked by it), lvs, routing, antenna, ir (0.20%), power (236.2 mW),
slack (setup +0.117 ns, hold +0.077 ns), equiv, rtl, mutants and the rest.
The verdict was SIGNOFF FAIL (failed: gatesim, electrical); the whole run
took 1 hour 45 minutes at ``-j 4`` beside run olt_top-c8's stages. Its
figures went to the run folder's ``runs/signoff.csv`` but are not carried
into the repository's, which keeps the last recorded top.

Flat timing on sign-off's extraction passed every item at both corners and
in both modes but ``reset_setup_ns``, -4.952 ns at slice 3's history SRAM
``A_ADDR[3]`` (the same reset net of ten buffers, then 6.6 ns of the
sequencer's decode with five hold cells): setup +0.066 ns slow, hold +0.077
ns fast, across partition pins +0.220 and +0.113 ns, clock skew 0.530 ns
slow and 0.320 ns fast, insertion 3.639 ns (top) and 3.662 ns (partition)
slow, tap spread 0.006 ns, hold cells 4.80% of the top's cell area,
``reset_hold_ns`` +1.883 ns slow and +0.658 ns fast. The views' read-back,
the floorplan check, the H-tree layer check, the four-state run and the
scan shift through all 20 chains passed.
