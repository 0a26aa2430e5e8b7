..
   ==========================================================================
   runs.rst : placement runs of both levels
   ==========================================================================

=====================
Placement runs
=====================

Every run below is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps
of setup uncertainty. Placed runs have ideal clocks, their hold is the worst
register path with ideal clocks, and their overflow is that of a trial
global route without a clock tree. A routed run is given as sign-off timed
it, with its tree and extracted parasitics, and its hold is the worst at the
fast corner (1.32 V, -40 C). Its overflow is that of the flow's global route
and its DRC count is the router's.

The runs are listed below in the order they were made. RTL r1 is the source
of 13:26, r2 is commit 74f831e, and r3 is the frozen RTL of commit c04b488
(r2 with one sign extension written as a cast) synthesized with the four
broadcast copies kept apart. The figures of runs olt_corr-e1, olt_top-r1,
olt_top-r2 and olt_top-e2 are those of their whole sign-off runs, the top's
recorded in ``signoff.csv`` in turn, last that of olt_top-e2; those of
olt_top-e1 come from a sign-off run of its timing, electrical and routing
checks alone.

===========  ========  ===  ===================  =========  =========  =========  ========  ===  ===============
Run          Level     RTL  Stage reached        WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC  Cell area (um2)
===========  ========  ===  ===================  =========  =========  =========  ========  ===  ===============
olt_corr-p1  olt_corr  r1   global placement     -1.23      -425.53    --         --        --   697,198
olt_corr-p2  olt_corr  r1   placed, flow repair  -1.34      -140.70    +0.17      --        --   702,325
olt_corr-p3  olt_corr  r1   placed, own repair   -0.31      -11.29     --         --        --   702,396
olt_top-p1   olt_top   r1   placed               -4.18      -2,301.10  --         --        --   1,533,700
olt_corr-p4  olt_corr  r2   placed, 56%          0.00       0.00       --         --        --   656,434
olt_corr-p5  olt_corr  r2   placed, own repair   +0.27      0.00       +0.16      0         --   654,937
olt_top-p2   olt_top   r2   placed, own repair   +0.11      0.00       -0.07      1,796     --   1,198,132
olt_top-p3   olt_top   r2   placed, own repair   -0.04      -0.04      -0.16      1,727     --   1,198,304
olt_top-p4   olt_top   r2   placed, own repair   +0.06      0.00       +0.06      0         --   1,199,467
olt_corr-r1  olt_corr  r2   routed, GDS          -0.66      -32.19     -0.004     0         0    795,063
olt_corr-r2  olt_corr  r2   routed, GDS          -0.13      -0.26      +0.042     0         0    805,430
olt_corr-e1  olt_corr  r2   ECO of r2, GDS       +0.079     0.00       +0.073     --        0    807,638
olt_top-p5   olt_top   r2   tree, global route   -- (1)     --         --         77        --   1,402,399
olt_top-r1   olt_top   r3   routed, GDS          -4.66      -354.30    -0.354     140       4    1,404,890
olt_top-r2   olt_top   r3   routed, GDS          -0.764     -39.27     -0.028     0         0    1,426,700
olt_top-e1   olt_top   r3   ECO of r2 (2)        -0.161     -0.16      -0.018     --        0    1,429,200
olt_top-e2   olt_top   r3   ECO of r2, GDS       -0.161     -0.16      -0.018     --        0    1,429,200
olt_top-e3   olt_top   r3   ECO rounds of r2     +0.074     0.00       +0.078     --        0    -- (3)
olt_corr-c1  olt_corr  r4   routed, ECO, GDS     +0.056     0.00       +0.080     0         0    795,994 (4)
olt_corr-c2  olt_corr  r4   ECO again, GDS       +0.056     0.00       +0.080     0         0    795,994
olt_top-t1   olt_top   r4   tree, global route   -0.26      -5.51      +0.07      0         --   -- (5)
olt_top-c1   olt_top   r4   routed, GDS          -0.472     -4.80      -0.000     0         0    1,488,500
olt_corr-c3  olt_corr  r4   empty build, ECO     +0.056     0.00       +0.080     0         0    795,990
olt_top-c2   olt_top   r4   routed, GDS (6)      -1.076     -13.94     -0.028     0         0    1,509,786
olt_top-c2e  olt_top   r4   ECO of c2, GDS (7)   -0.783     -2.47      +0.029     --        0    1,517,600
olt_top-t2   olt_top   r4   tree, global route   -0.35 (8)  -3.04      +0.06      0         --   --
olt_top-c2f  olt_top   r4   ECO of c2 (9)        -0.112     -0.17      +0.063     --        --   --
olt_top-c2g  olt_top   r4   ECO of c2, GDS (10)  +0.124     0.00       +0.030     --        0    1,518,497
olt_corr-c4  olt_corr  r4   make signoff, ECO    +0.056     0.00       +0.080     0         0    795,990 (11)
olt_top-c3   olt_top   r4   make signoff, ECO    +0.124     0.00       +0.031     0         0    1,518,550 (12)
olt_top-t3   olt_top   r4   tree, global route   -- (13)    --         --         0         --   --
olt_top-t4   olt_top   r4   tree, GDS (14)       -0.06      -0.06      +0.04      0         0    --
olt_top-t5   olt_top   r4   ECO of c3 (15)       +0.015     0.00       +0.062     --        0    --
olt_top-t6   olt_top   r4   tree, route (16)     -0.14      -0.15      +0.05      0         278  --
olt_top-t7   olt_top   r4   views of c3 (17)     --         --         --         --        --   --
olt_corr-c5  olt_corr  r4   make signoff, ECO    +0.056     0.00       +0.080     0         0    795,990 (18)
olt_top-c4   olt_top   r4   detailed route (19)  +0.08      --         +0.04      0         0    --
olt_top-c5   olt_top   r4   tree insertion (20)  +0.05      --         -0.19      0         0    --
olt_top-c5e  olt_top   r4   ECO of c5 (21)       +0.128     0.00       +0.075     --        0    --
olt_top-t8   olt_top   r4   ECO of c5 (22)       +0.113     0.00       +0.068     --        0    --
olt_corr-c6  olt_corr  r4   make signoff, ECO    +0.056     0.00       +0.080     0         0    795,994 (23)
olt_top-c6   olt_top   r4   make signoff, ECO    +0.056     0.00       +0.080     0         0    -- (24)
olt_corr-c7  olt_corr  r5   make signoff, ECO    +0.056     0.00       +0.080     0         0    795,994 (25)
olt_top-c7   olt_top   r5   make signoff, ECO    +0.117     0.00       +0.073     0         0    -- (26)
olt_top-c8   olt_top   r5   make signoff, ECO    +0.146     0.00       +0.080     0         0    1,528,864 (27)
olt_corr-c8  olt_corr  r5   sign-off of c7       +0.056     0.00       +0.080     0         0    795,994 (28)
===========  ========  ===  ===================  =========  =========  =========  ========  ===  ===============

(1) Run olt_top-p5 stopped in ORFS's incremental route after repair at
global route; the tree's own repair had left +0.09 ns setup and +0.08 ns
hold with placement parasitics.

(2) Not kept: sign-off's routing check found 19,729 minimum-area markers
on nets that the ECO had not touched, whose patches an extraction in the
ECO's session had dropped; run olt_top-e2 writes the database before it.
The worst hold of runs olt_top-r2 and olt_top-e2 is at the slow corner:
-0.089 ns on one scan path and -0.037 ns on one SRAM input.

(3) The stage's own estimates on its extraction, not sign-off's.

(4) Failed sign-off's routing and DRC checks: the ECO's second round wrote
a database whose minimum-area patches an extraction had dropped.

(5) A trial of the changed top RTL and floorplan against the partition
views of run olt_corr-e1, taken to global route and timed there.

(6) Sign-off's routing check found one TopMetal1 spacing marker that the
router's own check had not reported.

(7) Its whole sign-off run, recorded in ``signoff.csv`` before run
olt_top-c2g's. Hold is the worst of both corners.

(8) On global-route estimates scaled to sign-off's extraction (1.13 slow,
0.89 fast). Detailed routing did not converge (424 markers after 13
iterations) and the run was stopped. Its changes were withdrawn in commit
21ddf22.

(9) The ECO stage changed to split long nets and to repair setup without
the resizer's buffering, on its own extraction; not taken to sign-off.

(10) The ECO stage of commit 67caf6e. Its whole sign-off run ends in
SIGNOFF PASS.

(11) The partition's part of ``make -k -j3 signoff`` at commit c050d31 from
an empty build folder. Its whole sign-off run ends in SIGNOFF PASS and
records the figures of run olt_corr-c3 unchanged.

(12) The top's part of the same run, taken up again from its ECO in a
later session with the same make at the same commit. Its routed base
repeats run olt_top-c2's path for path (setup -1.076 ns, TNS -13.94 ns,
hold -0.028 ns); the figures are the whole sign-off of its ECO database,
which ends in SIGNOFF FAIL on one SRAM output 1.3 aF over its capacitance
limit, and are recorded last in ``signoff.csv``.

(13) Run olt_top-c3's tree with the H-tree's nets routed again on Metal5
and TopMetal1 (option ``OLT_HTREE_ROUTE=1``, commit 12f514e). Its timing
estimate at global route missed the routes to over 1,000 pins and was not
judged; detailed routing converged and was stopped in its antenna round.

(14) Trial olt_top-t3 with the layer ranges put back after the H-tree's
route (commit 82fdff5); timing is the global-route estimate, which now
reads every pin. Routed clean, but the layer check still fails on 5 of
the 9 tree nets.

(15) The clk tree balanced on the extraction of run olt_top-c3's routed
base (commit 82fdff5 with the balance scripts as first written), then the
timing ECO; figures from sign-off's slack check, which passed, while its
electrical check failed on one SRAM output (64.28 fF against 64 fF). Skew
0.522 ns slow and 0.301 ns fast on its own extraction, before the timing
ECO.

(16) Run olt_top-c3's placed top with the H-tree's columns in TopMetal1
corridors and its nine nets routed alone and fixed (commit 2e8b465);
timing is the global-route estimate. Every tree net stays on Metal5 and
TopMetal1 to within 1.7 um, but the full detailed route stalls at about
280 violations over the east history SRAMs with the tree's wires in place
(fixed or routed), and without them converges slowly (no violation after
38 iterations); stopped at iteration 15.

(17) Both levels' timing views written again from runs olt_corr-c4 and
olt_top-c3 with the port table in a session of its own and the views at
the SDC drivers' transitions (commit d808296): every corner reads back
within tolerance.

(18) The partition's part of ``make -k -j3 signoff`` at commit 2d466ba
from an empty build folder on a new machine; its whole sign-off ends in
SIGNOFF PASS and repeats run olt_corr-c4's figures.

(19) The top's part of the same run, ended with its session in its
detailed route's antenna rounds: timing is the global-route estimate, and the DRC count that of
the detailed route's last iteration before its antenna rounds (no
violation after 33 iterations).

(20) The same build taken up from ``top-grt`` at commit 79d0654, with
antenna diodes and a TopMetal1 reserve over the SRAMs on the global
route; timing is the global-route estimate (hold at the slow corner, on
an SRAM data input), and the DRC count is that of the detailed route
(none after 10 iterations) and of the tree's insertion route. The
insertion's antenna repair took out two tree nets' wires, and the stage
stopped; with the repair in a session of its own (commit 1e53b7d) the
insertion, run by hand, ended clean with every tree net passing the layer
check; see its record.

(21) The ECO stages of run olt_top-c5 on its inserted top (commit
6ebb883, make taken up by hand after the insertion's fill and GDS). Timing
is the first path of sign-off's reports (setup func slow, hold shift
fast); the DRC count is the ECO router's. Sign-off of the top never
ended (its drc check was still running when the session's runs ended), so
it has no verdict: routing failed on two Metal5 spacing markers beside
the H-tree's centre net that this ECO, older than its reader of such
markers, left, and electrical is open (one SRAM output at 64.43 fF); the
rest that reported passed. Flat timing missed the skew limit at the slow
corner (0.969 ns) and the partition registers' insertion delay (4.612 ns
against 4.6); see its record.

(22) Trial: the top's ECO stages again on run olt_top-c5's routed base
with the scripts of commit bbdb5eb (detours routed again for real, the
partitions' clock-tree paths derated, the ECO's own SRAM output check,
marked nets routed again), by flow.mk's targets. Sign-off without drc,
bench, coverage, mutants, rtl, gatesim, power and ir: every check run
passed but electrical, which failed only on its pending row, under which
nothing fails any more. Flat timing passed at both corners: skew 0.541 ns
slow and 0.304 ns fast, insertion 4.002 ns. Its drc check ran apart and
ended with the session before its back-end deck finished (the decks that
had finished found no marker), so drc is not judged on it.

(23) The partition's part of the closing run from an empty build at
commit bbdb5eb (``make -k -j3 signoff``, 8 threads a stage, started 17:50
UTC): its whole sign-off ended in SIGNOFF PASS with 28 checks at 21:27,
with the same recorded figures as runs olt_corr-c4 and olt_corr-c5 (setup
+0.056 ns, hold +0.080 ns, 24,975 cells, 40.70 mW), so ``runs/signoff.csv``
did not change. Sign-off's release run (``signoff run
signoff/olt_corr.toml --release``, the release bars, nothing open) on the
same databases ended in SIGNOFF PASS with 29 checks passed, its record
check comparing 17 figures with ``runs/signoff.csv``; it notes that the
kit's extra rules and the density check are not run on a release of over
10,000 cells. The top's part of that run took up again at its tree stage
in the next session.

(24) The top's part of the same closing run, taken up at its tree stage in
the next session with the same make and no stage made twice. Its figures
are the timing ECO's own on its extraction after one round (setup +0.056
ns slow, hold +0.080 ns fast, no capacitance, slew or SRAM output over its
limit, no routing or antenna violation). Every sign-off check but drc
passed, as did the floorplan, H-tree layer, four-state and scan shift
checks, flat timing and the views' read-back. drc was stopped before its
last extra deck ended and the build folder was lost, so the run has no
verdict at the top.

(25) The partition's part of the closing run of RTL r5, started from an
empty build folder at commit d7acf4d with ``make -k -j3 signoff`` (8
threads a stage) and taken up after the partition's views at commit
2653f63, whose partition layout digest is the same, so that its sign-off
ran the bench of RTL r5. Its stages ran once (place and repair 4 minutes,
route 43, ECO 35, views 3) and reproduced run olt_corr-c6 to the last
figure: the partition's netlist does not change with RTL r5. Its whole
sign-off (``--record``) ended in SIGNOFF PASS with 28 checks in 25 minutes;
only the power figure moved (40.7035 to 40.7038 mW), with the bench's
activity.

(26) The top's part of the same closing run, from commit 2653f63, taken up
at commits 12c995d (the timing ECO) and in the next session with the same
make. Its figures are the timing ECO's own on its extraction after three
rounds. Flat timing of its clock ECO's database on the flow's own
extraction read the reset's assertion paths 6 ns short, which the flow had
not timed; its record is olt_top-c7.rst.

(27) The top again from placement at commit 8f25238, whose flow times the
reset's assertion paths in its repairs (commits b5d3b43 and 8f25238), in
a build folder that took the partition's stages and sign-off from run
olt_corr-c7, since its partition digests are the same. It was taken up
after its detailed route at commit 6dc544f (the bench's power-up change
and the ECO's capacitance check, which change no digest of the stages up
to the route). Its figures are the timing ECO's own on its extraction
after two rounds. Its whole sign-off ended in SIGNOFF PASS (30 checks), and
flat timing, the views' read-back and the project's checks passed; its
record is olt_top-c8.rst.

(28) Run olt_corr-c7's layout, its whole sign-off made again at commit
6dc544f with that commit's bench, beside run olt_top-c8: SIGNOFF PASS, 28
checks, with the same figures.

RTL r5 is r4 with the changes of commits ada079c and d7acf4d: the
register window's write buffer and read latch without reset, COMMAND's
start and load-code bits each in its own state, the first-record flag kept
through a stop, the sample latency check that allows for a reset in its
window, and each domain's reset caught by its synchronizer's first stage
and asserted and released at clock edges.

RTL r4 is r3 with the changes after freeze of commits 6713522 and
c9fcd4c (clock gates open during reset, the slices' SRAM and read
registers). Runs olt_corr-c2 and olt_top-c1 were the closing runs of the
first closure pass: the partition from ``make signoff-corr`` with its ECO
made again, the top from ``make signoff-top`` at commit d473ad0 with the
change of commit 005a79f, judged as routed (base), because its one-round
ECO left setup worse. Runs olt_corr-c3 and olt_top-c2 start from an empty
build folder: the partition by ``make signoff-corr`` at commit e405531,
the top by its flow stages at commit 301f18f. Runs olt_top-c2e, olt_top-c2f
and olt_top-c2g are the top's ECO stage, changed twice, each run from run
olt_top-c2's routed database and sign-off's extraction of it; their record
is part of olt_top-c2.rst.

The records are olt_corr-p1.rst to olt_corr-p5.rst, olt_corr-r1.rst,
olt_corr-r2.rst, olt_corr-e1.rst, olt_top-p1.rst to olt_top-p5.rst,
olt_top-r1.rst, olt_top-r2.rst, olt_top-e1.rst to olt_top-e3.rst,
olt_corr-c1.rst, olt_corr-c2.rst, olt_top-c1.rst, olt_corr-c3.rst,
olt_top-c2.rst, olt_corr-c4.rst, olt_top-c3.rst, olt_top-t3.rst, olt_top-t4.rst,
olt_top-t5.rst, olt_top-t6.rst, olt_top-t7.rst, olt_corr-c5.rst,
olt_top-c4.rst, olt_top-c5.rst, olt_top-t8.rst, olt_top-c6.rst,
olt_top-c7.rst and olt_top-c8.rst. The
pictures olt_corr-place.png and olt_top-place.png show runs olt_corr-p5 and
olt_top-p4, the top as a heat map of cell density. olt_corr-route.png shows
the signal routing of run olt_corr-c2 (the same layout as run olt_corr-c3),
olt_top-route.png that of run olt_top-c8 and olt_top-r1-route.png that of run
olt_top-r1, with the partitions as blocks.
