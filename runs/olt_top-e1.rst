..
   ==========================================================================
   olt_top-e1.rst : timing ECO of the routed top (not kept)
   ==========================================================================

===================================================
olt_top-e1: timing ECO of run olt_top-r2 (not kept)
===================================================

The top's ECO stage (``top-eco`` in ``flow/eco.mk``, script
``flow/scripts/top_eco.tcl``) is the partition's ECO with the top's
libraries and layers: global routing up to TopMetal2 (no capacity) and
detailed routing up to TopMetal1. It started from run olt_top-r2's routed
``6_final.odb`` and sign-off's extraction of it (the SPEFs of the
``--only`` run of olt_top-r2), ran one round on 8 threads, and took
930 s::

    top_eco: before 1 slow  setup  -0.764  tns  -43.518  hold  -0.089  tns   -0.089
    top_eco: before 1 fast  setup  +2.881  tns    0.000  hold  -0.028  tns   -0.028
    top_eco: before 1 capacitance violations 20, slew violations 18
    top_eco: repair   slow  setup  -0.053  tns   -0.053  hold  +0.083  tns    0.000
    top_eco: round 1, 160 new or resized cells
    top_eco: round 1, 332 nets to reroute
    top_eco: round 1 detailed route     505 s
    top_eco: round 1 antennas 1         856 s
    top_eco: after 1  slow  setup  -0.161  tns   -0.161  hold  -0.037  tns   -0.037
    top_eco: after 1  fast  setup  +2.886  tns    0.000  hold  -0.018  tns   -0.018
    top_eco: after 1 capacitance violations 8, slew violations 9
    top_eco: routing violations 0, antenna violations 0, timing met 0

A sign-off run of ``slack``, ``electrical``, ``clocks``, ``routing``,
``antenna`` and ``placement`` on the result (variant ``eco``) confirmed the
timing: setup -0.161 ns on one endpoint (``u_reg_core/rq_space[1]`` to
``core_rdata[10]``), no recovery miss, hold -0.037 ns slow and -0.018 ns
fast on one SRAM data input, 9 pins over slew and 8 over capacitance (the
worst 357 fF on ``u_record_out/rec_data[20]``, a register output that the
ECO may not resize). Clocks, antenna and placement passed.

Its ``routing`` check failed: 19,729 minimum-area markers on Metal2 to
Metal4 and 3 spacing markers, on nets that the ECO never touched, such as
``clk``::

    Min Area/Metal2: clk at 2079.840 591.780 um
    Min Area/Metal2: clknet_0_htree_tap_centre_net at 2124.960 1030.260 um

The cause was found after the run. In the variant's DEF the ``clk`` net
has none of the minimum-area patches (``RECT``) that the base variant's
``clk`` carries on its via stacks: 10 ``RECT`` lines were left of 145,082.
Trials on run olt_top-r2's routed database, each writing a DEF afterwards,
isolated the step:

=========================================================  ==============
Steps on the routed database                               ``RECT`` lines
=========================================================  ==============
detailed route again (one iteration), TopMetal1 on top     145,082
incremental global route, then the same detailed route     145,082
antenna check and repair with TopMetal2 in the range       145,082
``extract_parasitics`` with the kit's rules                10
=========================================================  ==============

The ECO extracts the routed result in the same session to report its
timing, and wrote its database after that extraction. The partition's ECO
did the same and kept its patches (55,342 ``RECT`` lines before, 55,377
after); why the extraction drops them at the top and not in the partition
was not found. The top's ECO now writes its database before the
extraction and runs one round only (run olt_top-e2).
