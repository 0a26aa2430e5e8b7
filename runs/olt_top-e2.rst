..
   ==========================================================================
   olt_top-e2.rst : timing ECO of the routed top
   ==========================================================================

===========================================
olt_top-e2: timing ECO of run olt_top-r2
===========================================

Run olt_top-e1 again, with ``top_eco.tcl`` writing the routed database,
with its fill, before its own extraction, and running one round only (run
olt_top-e1 says why). Inputs, settings and threads are those of run e1:
run olt_top-r2's base variant and sign-off's extraction of it, 8 threads.
The round took 952 s and made the same repair::

    top_eco: before 1 slow  setup  -0.764  tns  -43.518  hold  -0.089  tns   -0.089
    top_eco: repair   slow  setup  -0.053  tns   -0.053  hold  +0.083  tns    0.000
    top_eco: round 1, 160 new or resized cells
    top_eco: round 1, 332 nets to reroute
    top_eco: round 1 detailed route     524 s
    top_eco: routed database written before the extraction
    top_eco: after 1  slow  setup  -0.161  tns   -0.161  hold  -0.037  tns   -0.037
    top_eco: after 1  fast  setup  +2.886  tns    0.000  hold  -0.018  tns   -0.018
    top_eco: after 1 capacitance violations 8, slew violations 9

The variant's DEF keeps 145,033 ``RECT`` patch lines (145,082 before the
ECO), and ORFS's finishing steps merged the partition's and SRAM's GDS
into ``eco/6_final.gds`` (147 MB).

The ECO repairs the nets it changes on placement estimates scaled to the
extraction, so it leaves what the estimate cannot see: a register output
(``u_record_out/rec_data[20]``, 357 fF) that it keeps at its size so that
no clock net is rerouted, SRAM inputs whose slew reads 0.60 to 0.75 ns
against 0.60 ns, and the one setup path from ``u_reg_core/rq_space[1]`` to
``core_rdata[10]`` (-0.161 ns) whose estimate read -0.053 ns.

Flat timing of both levels (``make -f flow/flat.mk flat-timing
FLAT_TOP_SIGNOFF=build/signoff/olt_top_r2eco``) with the extracted
parasitics of this run's whole sign-off run and of the partition's run
olt_corr-e1:

==========================  ==========  ==========  ==========
Item                        Slow        Fast        Target
==========================  ==========  ==========  ==========
Setup (worst)               -0.161 ns   +5.741 ns   0
Hold (worst)                -0.037 ns   -0.018 ns   0
Across partition edges      +0.390 ns   +0.084 ns   0
                            setup       hold
Tap spread                  58 ps       38 ps       100 ps
Insertion, top registers    3.92 ns     1.69 ns     4.6 ns
Insertion, partition        4.00 ns     1.72 ns     4.6 ns
Skew, clk domain            0.713 ns    0.361 ns    0.6 ns
Skew without SRAM pins      0.652 ns    0.273 ns    --
SRAM lead                   0.36-0.41   0.21-0.25   up to 0.5
Hold buffers, top           2.43%       2.43%       8%
Hold buffers, partition     1.65%       1.65%       8%
==========================  ==========  ==========  ==========

The scan shift simulation (``make scan-shift-top`` with
``CHECKS_TOP_ODB`` and ``CHECKS_CORR_ODB`` naming this run's routed
database and that of the partition's run olt_corr-e1) shifted all 20
chains, 41,773 scan flops, their full length::

    SCAN SHIFT PASS

Whole sign-off run
==================

The whole run on the variant (``signoff run signoff/olt_top.toml
-D top=build/flow2/olt_top -D variant=eco -j 6 --record``, from a copy of
the repository with this record's pending list) ran every check, DRC the
longest at 4,611 s, and ended in ``SIGNOFF OPEN``: 24 passed; open:
gatesim, size, power, ir, slack, electrical; nothing failed. Its figures
are those in ``signoff.csv``.

=====================================  ======================================
Checks                                 State
=====================================  ======================================
lock, design, bench, coverage,         pass (mutants 26 of 30 and 17 of 20;
mutants, placement, antenna,           DRC: every deck, no marker, density
structure, crossings, equiv, grid,     not checked; routing with every
parasitics, corners, macros,           patch; LVS with the partition's own
exceptions, clocks, constrained, sdc,  run passed)
routing, lvs, rtl, drc, levels, goals
slack                                  open: setup -0.161 ns (1 endpoint),
                                       hold -0.037 ns slow and -0.018 ns
                                       fast (1), no recovery miss
electrical                             open: 9 pins over slew, 8 over
                                       capacitance
size                                   open: 55,320 cells (at most 39,000)
gatesim                                open: start-up hazard of review row
                                       S9 from random starts
power, ir                              open, ``tool:`` rows
=====================================  ======================================
