..
   ==========================================================================
   olt_top-c3.rst : top in make signoff from an empty build, to routing
   ==========================================================================

=====================================================================
olt_top-c3: the top's part of make signoff, empty build, to routing
=====================================================================

The top's part of the ``make -k -j3 signoff`` run of run olt_corr-c4
(commit c050d31, empty build folder, 15 cores) started at 04:50 against
that run's partition views, with the partition's whole sign-off running
beside it. It ran the top's flow on 8 threads with the scripts of run
olt_top-c2 (commit 301f18f, restored in commit 21ddf22) and was stopped at
07:50, in sign-off's extraction for the ECO, for want of time: the ECO
and the top's whole sign-off were not reached.

1 Stages
========

=============================  ============  ===========================
Stage                          Ended         Figure
=============================  ============  ===========================
Synthesis and floorplan        04:51
Global placement               05:08         943 s
Placement repair               05:12
H-tree                         05:28
Tree repair                    05:36
Global route and its repair    06:01         1,471 s; no overflow
Timing at global route         06:02         setup -0.06 ns, hold +0.04 ns
Detailed route, two antenna    07:33         5,433 s; no violation, no
rounds                                       antenna
Final and GDS                  07:40
=============================  ============  ===========================

The timing at global route (``top_timing.tcl`` on the router's estimate)
repeats run olt_top-c2's figures (setup -0.06 ns, hold +0.04 ns), and
global route's repair inserted 7 buffers for slew, 186 for setup and 464
for hold. Detailed routing took 29,806 violations after its first
iteration to none, and its two antenna rounds left none.

2 Routed base
=============

Sign-off's timing and electrical checks of the routed base (``signoff run
signoff/olt_top.toml -D variant=base --only slack,electrical,routing -j 6``
with its own output folder) read it exactly as run olt_top-c2's routed
base, path for path::

    fail setup/func/slow_1p08V_125C: -1.0755 ns, u_record_out/owner[3] to u_record_out/rec_data[28];
         69 of 25369 endpoints miss, by 13.94 ns in all
    fail hold/func/fast_1p32V_m40C: -0.027949 ns, u_slice0/u_segments/g_head[1].u_start/value[3] to
         u_slice0/u_sequencer/segment_reference[20] (SCD); 5 of 25364 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_slice0/u_model_sram/u_macro/A_DIN[60] 0.6504 ns
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_slice1/u_record/place26697/X 376.3 fF

=============================  ============  ============
Figure                         olt_top-c2    olt_top-c3
=============================  ============  ============
Setup, slow (ns)               -1.076        -1.076
Setup endpoints missing        69            69
Hold, fast (ns)                -0.028        -0.028
Pins over slew                 2             2
Pins over capacitance          10            10
=============================  ============  ============

Its routing check found the one TopMetal1 spacing marker of run
olt_top-c2's base, on the same net at the same place (``u_reg_core/_1320_``
at 2,832.08, 944.16 um), which the router's own check had not reported;
the ECO's rerouting cleared it in run olt_top-c2g. Sign-off's record of
this run's wire length is 6,595,000 um.

The top's ECO and everything after it ran in a later session (section 3).

3 ECO, sign-off and the own checks
==================================

The run was taken up again at commit c050d31 in the same clone and build
folder, from the top's ECO: ``make -f flow/flow.mk top-eco top-eco-final``
on the extraction that the stopped run had written, then ``make -k -j3
signoff`` with the stages already done marked as made (``-o signoff-corr
-o signoff-top -o signoff-run-corr``), so that no stage ran twice. Every
stage from RTL to GDS thus ran once, from an empty build, at one commit,
in two pieces.

ECO (8 threads, 7,749 s, three rounds kept)::

    top_eco: round 1, 24 buffers on nets over their limits
    top_eco: round 1, 35 weak drivers on critical paths given a buffer
    top_eco: round 1 slack sum -0.334 ns, 1 pins over limits (before -1.103 ns, 12)
    top_eco: round 2 slack sum +0.000 ns, 1 pins over limits (before -0.334 ns, 1)
    top_eco: round 3 slack sum +0.000 ns, 0 pins over limits (before +0.000 ns, 1)
    top_eco: after 3  slow  setup  +0.124  hold  +0.217
    top_eco: after 3  fast  setup  +3.481  hold  +0.064
    top_eco: round 3 kept, routing violations 0, antenna violations 0

Round 1 read -0.334 ns where run olt_top-c2g's read -0.301 ns on the same
routed base, with the same buffer counts; rounds 2 and 3 ended as
c2g's did, and the last extraction reads the same setup slack (+0.124 ns).
So the two runs differ after the first round's detailed route, by
amounts that the ECO's own extraction does not show at its end.

Sign-off's electrical check of the ECO database, in the whole run, fails
on one pin by 1.3 aF::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slice0/u_history_sram/u_macro/A_DOUT[18]
         64.0013 fF (at most 64)

(``timing/func/slow_1p08V_125C/max_capacitance.rpt``), where the ECO's
last extraction had read every pin within its limit. Its slack check
passes (36 of 36 items). The fix, in the next run, holds the SRAM outputs
3% under the limit in the ECO's own rounds (commit fc168df).

The whole sign-off run of the ECO database (``signoff run
signoff/olt_top.toml -j 8 --record``, 161 minutes, DRC 9,678 s of it) ends
in SIGNOFF FAIL with 29 checks passed and electrical failed::

    FAIL  electrical   17 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 9678 s
    SIGNOFF FAIL olt_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Its recorded figures (``runs/signoff.csv``): setup +0.124 ns (slow), hold
+0.031 ns (fast), power 236.54 mW, 1,518,550 um2 of cell area, 6,622,560 um
of wire; static drop 0.178% on VDD and 0.211% on VSS; 56,455 cells of the
top's own logic. Against run olt_top-c2g's record the slack, power and
area agree to within 1 ps, 0.01 mW and 50 um2.

The own checks, on the ECO databases of both levels:

==================================  =====================================================
Check                               Result
==================================  =====================================================
floorplan                           pass (0 failed)
scan shift, all 20 chains           pass at both levels, and fails on its bad cases
four-state                          pass at both levels, and fails on its bad case
flat timing, slow                   setup +0.066 ns; skew 0.789 ns against 0.6 ns (fail);
                                    tap spread 0.020 ns, insertion 4.309 / 4.076 ns
flat timing, fast                   hold -0.002 ns on smp_data[8] (fail); skew 0.447 ns
across partition edges              setup +1.097 ns slow, hold +0.135 ns fast
H-tree layers                       fail on 7 of 9 nets (Metal4 on the slots and risers)
views' read-back                    partition's views and both layouts pass; the top's
                                    slow view differs from own timing by 0.097 ns
                                    (reg_addr[2], hold; 0.07 ns allowed) and from flat
                                    timing by 0.249 ns (smp_data[12], hold; 0.15 ns);
                                    its fast view by 0.302 ns from flat timing
                                    (scan_in[7], setup); typical 0.066 ns, passes; the
                                    bad case fails
==================================  =====================================================

Flat timing repeats run olt_top-c2g to the picosecond but for the skew
(0.789 against 0.788 ns) and the partition-edge setup (+1.097 against
+1.109 ns). Two faults of the make showed here. The H-tree layer check
stopped at once, because its stage did not name the partition's routed
views (it looked for the placed ones, which a clean build does not make);
it was run again by hand with them (``make -f flow/flow.mk
top-htree-layers CORR_VIEWS=build/views/olt_corr``). And ``make -k``
skipped the views' read-back, which depends on flat timing, when flat
timing failed; it was run by hand with the stage's own command (``make
views-check views-check-bad``). Both are fixed in the make (commits 54cf67c
and 458af60).

4 What it decided
=================

A closing ``make signoff`` takes longer than one session here: partition
132 minutes, the top to its routed database about 170 more, its ECO and GDS 136
and its whole sign-off 161. ``make signoff`` now
leaves a stamp for each stage (commit 5fb8604) and takes up again at the
first stage not done, so one run from an empty build can span two
sessions without any stage running twice.
