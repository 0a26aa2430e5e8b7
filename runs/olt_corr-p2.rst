..
   ==========================================================================
   olt_corr-p2.rst : partition at 58%, the flow's own timing repair
   ==========================================================================

===========================================
olt_corr-p2: partition at 58%, flow repair
===========================================

The partition was placed in its fixed outline of 2,088.00 by 585.90 um and
reached 58.2% utilization. Detailed placement, before any timing repair,
read as follows at the slow corner with ideal clocks::

    Design area 700077 um^2 58% utilization.
    wns max -1.75
    tns max -781.05

The flow's ``place_repair_timing`` step then ran. Its own table ended near
the target, but the report after its legalization did not::

    final |  5 | 284 | 149 | 0 | 37 | +0.3% |   -0.376 |  -2.8 |  -112.9 |  832
    wns max -1.34
    tns max -140.70

The worst path after the step leaves ``g_engine[1].u_engine/b_slot[0]``, and
past an ``xnor2`` runs through about 30 ``rebuffer`` cells in series, each of
fanout 1, before it reaches ``g_channel[7].u_channel/bank[150]``. The chain
alone costs about 4 ns. Note that the flow's step also repairs hold, which
means nothing before the clock tree is built.

The fix is a placement repair of the project's own (``flow/scripts/
place_repair.tcl``): setup only, then every link of a rebuffer chain after
the first is bypassed, and a second setup repair uses sizing, swapping and
cloning alone. Run p3 records its result.
