..
   ==========================================================================
   olt_top-e1.rst : timing ECO of the routed top (not kept)
   ==========================================================================

==================================================
olt_top-e1: timing ECO of run olt_top-r2 (not kept)
==================================================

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

The ECO's detailed route wrote every net back, not only the 332 it
routed: in the variant's DEF the ``clk`` net is one path of vias and wires
with none of the minimum-area patches (``RECT``, two of them) that the base
variant's ``clk`` carries on its via stacks. The partition's ECO, made by
the same commands, passed this check (run olt_corr-e1), and the cause of
the difference was not found. The variant is therefore not kept: the
top's whole sign-off run judges the base variant of run olt_top-r2, and
``make signoff`` does not run the top's ECO.
