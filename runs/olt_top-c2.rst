..
   ==========================================================================
   olt_top-c2.rst : top from an empty build with run c1's fixes
   ==========================================================================

==========================================================
olt_top-c2: top with the fixes read from run olt_top-c1
==========================================================

The top was taken from synthesis to GDS against the views of run
olt_corr-c3, from an empty build folder, by the flow's top stages
(``top-place`` to ``top-final``) on 8 threads at commit 301f18f. Against
run olt_top-c1 it carries four changes: the H-tree's delay stages stand in
front of each node buffer, a clock-slew repair at the slow corner follows
the tree, a diode stands beside each gate that a top input reaches, and
repair at global route works to margins of 0.20 ns setup, 20% slew and 20%
capacitance. Placement to GDS took 75 minutes.

1 Result
========

Global routing had no overflow and read setup -0.06 ns and hold +0.04 ns on
its own estimate. Detailed routing ended with no violation and no antenna.
Sign-off's whole run (``signoff run signoff/olt_top.toml -j 8 --record``)
ended in SIGNOFF FAIL with 24 checks passed (DRC took 86 minutes)::

    PASS  antenna, clocks, power (236.5 mW), ir (0.18% VDD, 0.21% VSS), lvs, gatesim
    OPEN  slack        setup -1.0755 ns, u_record_out/owner[3] to rec_data[28], 69 endpoints
                       hold -0.028 ns at the fast corner, 5 scan-data inputs
    OPEN  electrical   2 SRAM A_DIN pins over slew, 10 pins over capacitance
    FAIL  routing      rules/Metal_Spacing/TopMetal1: 1 (net u_reg_core/_1320_)
    FAIL  drc          TM1.b: 2 at (2832.08, 944.16), the same notch

Antenna and clocks also failed, only because their pending rows of run
olt_top-c1 were still listed with nothing failing under them.

==========================  ============  ============
Figure                      olt_top-c1    olt_top-c2
==========================  ============  ============
Setup, slow (ns)            -0.472        -1.076
Hold (ns)                   -0.0001       -0.028
Antenna nets                1             0
Clock pins over 150 ps      8             0
Pins over slew              10            2
Pins over capacitance       20            10
Skew, flat, slow (ns)       0.735         0.788
Tap spread, slow (ns)       0.111         0.019
Insertion, slow (ns)        4.10          4.31
==========================  ============  ============

2 Cause
=======

The worst path is a chain of minimum-size cells from a register in the
central column to the record register beside its east pin::

    u_record_out/owner[3]/Q   sdfrbpq_1   189 fF   slew 1.191 ns
    u_record_out/_167_/Y      nand2_1     185 fF   slew 1.792 ns
    u_record_out/_183_/Y      a22oi_1     153 fF   slew 1.482 ns
    data arrival 11.379 ns, required 10.304 ns, slack -1.0755 ns

On the global-route estimate the same path read +0.665 ns, with 155 fF on
the register's output. Sign-off's extraction holds 13% more wire
capacitance than the estimate at the slow corner overall (22% on this net),
and at these slews every cell on the path is slowed further. Repair at
global route never saw the path, and the ECO keeps registers at their size.

The clock-slew buffers were added after the H-tree's balance, so the
subtrees they sit in came later: skew on global route rose from 0.530 ns
after the H-tree script to 0.661 ns after repair. A trial that moved the
repair into the H-tree script stopped in its balance, on a gated subtree
without timed sinks, and was dropped.

3 ECO
=====

The ECO stage ran three rounds on sign-off's extraction (6 threads, 53
minutes). A first attempt crashed in its second round in ``repair_timing``
(signal 11 in the resizer's buffer removal), so the stage now leaves buffer
removal out after the first round, and the rounds were run again::

    top_eco: round 1 slack sum -0.978 ns, 12 pins over limits (before -1.103 ns, 12)
    top_eco: round 2 slack sum -0.811 ns, 13 pins over limits (before -0.978 ns, 12)
    top_eco: round 3 slack sum -0.783 ns, 12 pins over limits (before -0.811 ns, 13)
    top_eco: round 3 kept, routing violations 0, antenna violations 0

After the ECO's finishing steps, sign-off's slack, electrical, routing,
antenna and clocks checks (``-D variant=eco --only ...``) gave setup
-0.783 ns on 6 endpoints (u_slice0/u_sequencer/state[2] to
segment_reference[1]), hold met at both corners, no routing marker (the
TopMetal1 notch went with the rerouted nets), antenna and clocks passing,
and 11 electrical misses: 3 SRAM inputs over slew at the slow corner, the
history SRAMs' A_CLK of slices 2 and 3 just over their typical and fast
limits (0.484 ns against 0.476 ns), and 8 pins over capacitance.

On the ECO's database, flat timing reads setup -0.783 ns at the slow corner
and hold -0.003 ns at the fast corner on ``smp_data[8]`` (a port budget
counted from the mean over both levels), skew 0.788 ns slow and 0.447 ns
fast, and across partition edges setup +1.107 ns and hold +0.136 ns. The
scan shift passes on all 20 chains of the routed ECO databases, and the
views' read-back gives the same two misses as on the routed base (0.097 ns
and 0.239 ns, top's slow view). The whole sign-off run of the ECO's
database (``signoff run signoff/olt_top.toml -j 8 --record``, variant eco)
ended in SIGNOFF FAIL with 27 checks passed, DRC and LVS among them, slack
and electrical open as above. DRC failed only because the pending row of
the routed database's notch was still listed with nothing failing under
it, and the row is removed. The ECO stage's process ended with an error after it had written
its database, because its script was edited while it ran. Sign-off now
judges the ECO's database (variant eco).

=============================  ============  ============
Figure                         Routed base   After ECO
=============================  ============  ============
Setup, slow (ns)               -1.076        -0.783
Setup endpoints missing        69            6
Hold (ns)                      -0.028        +0.029
Pins over slew                 2             5
Pins over capacitance          10            8
Routing markers                1             0
=============================  ============  ============

4 Changes for the next run
==========================

The top's estimates are scaled per corner to sign-off's extraction (1.13
slow, 0.89 fast) wherever the flow repairs, and the flow repairs to a slew
target of 0.75 ns after the tree. On run olt_top-c2's global route the
scaled estimate reads the worst path at +0.01 ns instead of +0.665 ns.

A trial of these changes from run olt_top-c2's placement (olt_top-t2, 6
threads, commit 30a86f6) reached global route with no overflow and setup
-0.35 ns on the scaled estimate (slice 3's multiplier), hold +0.06 ns.
Detailed routing did not converge: after 13 iterations 424 markers were
left, shorts and spacing on Metal4, Metal5 and TopMetal1 between x = 2,700
and 2,800 um and y = 1,000 and 1,100 um in the spine. The run was stopped
there and not judged; the cause of the crowding was not read.
