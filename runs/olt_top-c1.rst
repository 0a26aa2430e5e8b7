..
   ==========================================================================
   olt_top-c1.rst : top closing run, SIGNOFF FAIL
   ==========================================================================

=====================================================
olt_top-c1: top from the changed RTL and floorplan
=====================================================

The top was taken through the whole flow (``make signoff-top`` on 8
threads) against the views of run olt_corr-c2, with RTL r4, the port
registers fixed beside their pins, the Metal2 region adjustment removed,
the H-tree balanced on global-route parasitics with an SRAM lead of
0.10 ns, and antenna repair left to detailed routing.

1 Result
========

Global routing had no overflow and read setup +0.01 ns and hold +0.05 ns on
its own parasitics. Detailed routing ended with no violation. Sign-off
judged the routed base, since the ECO's first round read -0.504 ns on its
own extraction against -0.472 ns before it and was dropped. The whole
sign-off run ended in SIGNOFF FAIL with 25 checks passed::

    FAIL  antenna   reg_wdata[25] on Metal2 at input2625/A, ratio 645 against 200
    FAIL  clocks    clock-pin slew 160 ps against 150 ps at the typical corner,
                    8 gated registers of a ring group in slice 3

Slack and electrical stood open in signoff/pending: setup -0.472 ns on 37
endpoints at the slow corner (u_slice2/u_sequencer/state[3] to
u_slice2/u_multiplier/digits[2]), hold -0.0001 ns on one SRAM input
(model_write_data[36] to A_DIN[36]); 10 pins over slew (SRAM A_CLK and
A_DIN up to 0.687 ns against 0.595 ns) and 20 over capacitance
(u_reg_core/rq_wdata[21] at 376 fF against 300 fF). DRC (4,432 s), LVS,
routing, gatesim, power (236.25 mW) and the static drop (0.20%) passed.

Flat timing with both levels' extractions: setup -0.472 ns slow (the path
above), across partition edges setup +0.978 ns slow and hold +0.123 ns fast;
skew over the clk domain 0.735 ns slow and 0.456 ns fast, tap spread
0.111 ns slow and 0.074 ns fast, insertion 4.10 and 4.03 ns at the slow
corner. The H-tree layer check failed on 6 of 9 nets (Metal4 on the risers
to u_corr2 and u_corr3 and on the slot nets).

2 Causes read from the reports
==============================

- The SRAM clock pins were driven by the last of the H-tree's delay
  stages, a sg13g2_buf_4, along the row, not by the node's buffer: the
  stages were inserted behind the node.
- The clock-pin slew limit holds at the typical corner, which the flow
  does not time; the gated ring groups' leaf nets were built to the slow
  corner's library limit only.
- The antenna net runs on Metal2 from the south pin to its input buffer;
  detailed routing's repair rounds did not mend it.
- The setup path read +0.01 ns at global route and -0.472 ns once routed
  and extracted. Repair at global route ran without slew or capacitance
  margin, so a net that the estimate puts just inside a limit can end
  outside it once routed. The run's global-route reports did not list slew
  and capacitance, so how far the estimate fell short is not known.

3 Changes for the next top run
==============================

H-tree delay stages in front of each node buffer; a clock-slew repair at
the slow corner after the tree; a diode beside each gate that a top input
reaches; setup, slew and capacitance margins for repair at global route.
