# Chenab-OLT

Chenab-OLT is the 32-channel open-loop tracker of a spaceborne GNSS
radio-occultation receiver, built in IHP SG13G2 for a 133 MHz core clock. It
evaluates a carrier-phase model for every channel each millisecond, steers
the channel's carrier and code oscillators along it, correlates the front
end's samples (GPS L1 C/A or L2C) in three code lags, and sends one record per
channel and millisecond with the residual phase unwrapped against the model.
Four hardened correlator partitions (`olt_corr`, eight channels each) sit on
either side of a spine (`olt_top`) that holds the sample broadcast, the
register port, four control slices with eight 256x64 SRAMs, and the record
output.

![Routed top, signal layers, partitions drawn as blocks](runs/olt_top-route.png)

## Status

Figures come from the closing run at commit c050d31: `make -k -j3 signoff`
from an empty build folder, runs olt_corr-c4 (partition) and olt_top-c3
(top), with sign-off records in `runs/signoff.csv` and run records in
`runs/`. The run took longer than one working session on the machine that
ran it (partition 132 minutes, the top to its routed database 170 more,
its ECO and GDS 136 minutes and its whole sign-off 161 minutes), so it was taken up again
from the top's ECO with the same make at the same commit; every stage ran
once.

The partition `olt_corr` passes sign-off: its whole run ends in SIGNOFF
PASS with 28 checks passed (setup +0.056 ns, hold +0.080 ns), and its views
read back within tolerance at all corners. Closing runs from an empty
build at commits 2d466ba and bbdb5eb repeated it exactly (runs olt_corr-c5
and olt_corr-c6), and sign-off's release run (`--release`) on run
olt_corr-c6's databases ends in SIGNOFF PASS with 29 checks.

The top `olt_top` is not signed off. Its last whole sign-off of a closing
run (olt_top-c3) ends in SIGNOFF FAIL with electrical failed (one SRAM
output 1.3 aF over its 64 fF limit), and its flat timing missed the skew
limit (0.789 ns slow). The later top runs were taken up from stages of
earlier builds, so none of them is one make from an empty build:
- Run olt_top-c5 routed the top clean in 67 minutes with antenna diodes at
  global route and a third of TopMetal1 held in reserve over the SRAMs,
  and put the H-tree's own pre-routed wires in after the full route; the
  H-tree layer check then passes on all nine tree nets.
- Its ECO stages (run olt_top-c5e) met sign-off's slack check, but its
  sign-off failed routing (two Metal5 spacing markers beside the H-tree's
  centre net, which that ECO could not yet read) and electrical (an SRAM
  output at 64.43 fF), and flat timing read 0.969 ns of skew and 4.612 ns
  of insertion at the partitions' registers. Three causes were found: the
  full route led 72 nets, 15 of them inner clock nets, round the spine's
  two SRAM rows; the step meant to route them again changed nothing,
  since the incremental global route takes up only nets whose pins moved;
  and the partition view's clock-tree paths, which the clock balance
  reads, carry no derate, while flat timing derates the partition's tree.
  OpenROAD's capacitance count also returned 0 on the SRAM output that
  `report_check_types` showed over its limit.
- With the fixes of commits 98e042c, e5284e9 and bbdb5eb (the nets' load
  pin off and on again in two incremental routes, derated partition
  paths, the ECO's own SRAM output check, marked nets routed again) the
  same ECO stages on run olt_top-c5's base (trial olt_top-t8) gave setup
  +0.113 ns and hold +0.068 ns; every sign-off check that it ran passed
  (routing, lvs, slack and electrical among them; drc, gatesim, power and
  ir were not run on it), and flat timing passed at both corners with a
  skew of 0.541 ns slow and 0.304 ns fast and an insertion delay of 4.002
  ns. These are trial figures, not the closing run's.

Open, each in `signoff/pending` with its cause:
- `clock_tree`: the skew limit and the H-tree's layers, met in trial
  olt_top-t8 and on run olt_top-c5e's final top, not yet in a closing run.
- `flat_timing`: met in trial olt_top-t8, not yet in a closing run.
- `views_check`: the views' read-back passed on run olt_top-c5e's
  databases with the fixes of commit d808296, not yet in a closing run.

A closing run from an empty build at commit bbdb5eb (`make -k -j3
signoff`, 8 threads a stage) is under way and outlasts one session, so it
takes up at the first stage without a stamp. Its partition passed
sign-off (run olt_corr-c6). Its top (run olt_top-c6) has been routed clean
and taken through the clock and timing ECOs: after one ECO round the
ECO's own timing reads setup +0.056 ns and hold +0.080 ns with no
capacitance, slew or SRAM output over its limit and no routing or antenna
violation. In its whole sign-off run every check that had ended by the
time of writing passed (slack, electrical, routing, gatesim and power
among them), and the floorplan, H-tree layer, four-state and scan shift
checks passed; lvs, drc, ir, mutants, the views, flat timing and the
views' read-back were still to run. The `v1.0` tag waits for a closing run that
passes.

The table gives the closing run of commit c050d31 (olt_corr-c4, olt_top-c3);
where a later trial is named beside it, that figure is the trial's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload` |
| Samples lost | 0 | 0 | bench `workload` |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more | partition +0.056 ns; top +0.124 ns after the ECO (-1.076 ns on 69 endpoints as routed) | sign-off of olt_corr-c4 and olt_top-c3 |
| Hold, 50 ps | slack of 0 or more | partition +0.080 ns; top +0.031 ns after the ECO (-0.028 ns as routed) | sign-off of olt_corr-c4 and olt_top-c3 |
| Flat setup and hold across both levels | slack of 0 or more | setup +0.066 ns slow; hold -0.002 ns fast on smp_data[8] against the both-level mean (open); across partition edges setup +1.097 ns slow and hold +0.135 ns fast; trial olt_top-t8 setup +0.066 ns slow, hold +0.068 ns fast | flat timing of olt_corr-c4 and olt_top-c3; trial olt_top-t8 |
| Outline | 2:1, partitions at about 58% | 4,140.48 x 2,070.24 um, partitions 57.7% placed | floorplan check |
| Routing, antennas, DRC, LVS | clean | clean at both levels | sign-off of olt_corr-c4 and olt_top-c3 |
| Tap spread | at most 100 ps | 20 ps slow, 12 ps fast | flat timing of olt_top-c3 |
| Insertion delay | at most 4.6 ns | slow 4.31 ns (top registers) and 4.08 ns (partition registers); fast 1.92 and 1.76 ns; trial olt_top-t8 slow 4.00 and 3.93 ns | flat timing of olt_top-c3; trial olt_top-t8 |
| Skew over the `clk` domain, both levels | at most 0.6 ns | 0.789 ns slow (open) and 0.447 ns fast; trial olt_top-t8 (detours routed again, derated partition paths) 0.541 ns slow and 0.304 ns fast | flat timing of olt_top-c3; flat timing of trial olt_top-t8 |
| Hold buffers | under 8% of cell area | top 4.11%, partition 2.15% | flat timing of olt_top-c3 |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.05%; top 0.18% (VDD) and 0.21% (VSS) | sign-off of olt_corr-c4 and olt_top-c3 |
| Partition size | about 24,800 cells | 24,975 cells | sign-off `size` of olt_corr-c4 |
| Top's own logic | about 60,000, at most 90,000 cells | 56,455 cells | sign-off `size` of olt_top-c3 |
| Scan chains | 4 per partition, 4 at the top | 1,883, 1,883, 1,883 and 1,881 in each partition; 4,037, 4,037, 4,037 and 89 at the top; all 20 shift their length on the ECO databases | `make own-checks` on olt_corr-c4 and olt_top-c3 |
| Line and branch coverage | 90% | top 99.2% and 98.0%, partition 99.3% and 99.2% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; partition 26 of 30 and 18 of 20 | `make bench` |

## RTL freeze

The RTL is frozen at commit c04b488. The outline is fixed with it: a die of
4,140.48 by 2,070.24 um (2:1) holding four partitions of 2,040.00 by
567.00 um, which their placed cells fill to 57.7%. From freeze on, an RTL
change needs a reason from a report, a review or a failing test, and line
and branch coverage is part of `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases |
| `model/` | bit-exact Python reference model and its self-tests |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and the project's floorplan, grid, scan and repair hooks |
| `scripts/` | the floorplan, scan, four-state and flat-timing checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification (`plan.rst`), interface, verification and review documents |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`),
the IHP SG13G2 kit (`PDK_ROOT`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the sign-off command `signoff`, which judges every level;
only its SIGNOFF PASS counts as signed off. The flow reads run-time copies
of the SRAM's Liberty files with the output pins' maximum capacitance
written as 0.064 pF, because the kit's files give 6.4e-14 pF, below any
load that the pins' delay tables cover.

Where the sign-off command cannot serve a level, the pending row's reason
starts with `tool:` and the project's smallest own check stands in. No such
row stands now: the power and drop checks of the top, which once stopped in
the bench's race at the register port, pass since the bench drives and
samples away from the active edges.

The project's own checks stand beside it: the floorplan check
(`scripts/check_floorplan.py`), the scan shift through every chain
(`make scan-shift`), the four-state run after reset (`make four-state`) and
flat timing across both levels with the clock-tree figures
(`make -f flow/flat.mk flat-timing`), each with a target that shows it
failing on a bad input.

## Test command

    make test

It runs the model's self-tests, checks that the committed bench cases are the
ones the model writes now, runs the generator of the budget tables on a
made-up case (and shows it refusing one with a port missing), runs the bench of both levels and the mutants of
the top through `signoff run --only lock,design,bench,mutants`, runs the
coverage check of both levels, takes both levels through synthesis and the
partition through global placement with the constraint, macro, supply,
floorplan and scan checks (each also shown failing on a bad input), and runs
`signoff run --early` at both levels. It takes about 20 minutes on 8 cores.

`make` places both levels. `make -k -j3 signoff` rebuilds both levels from
the RTL to GDS, with the partition's ECO and hand-off views and the top's
clock balance and ECO, runs the whole sign-off of each level with
`--record`, the floorplan check, flat timing, the H-tree layer check, the
views' read-back and the own checks, and fails at the end if any of them
failed. Its prerequisites run the partition's sign-off beside the top's
flow, and the top's sign-off beside the top's views and the own checks.
Each stage leaves a stamp in `build/stamps`; run again, the make takes up
at the first stage without one, and it redoes a level's stages when the
content of the files that they read changes (a digest of them, not their
dates): the top's ECO stages, sign-off and checks after any change, the
top's flow up to its routed database only after a change to a file other
than the ECO's scripts, and the partition's only after a change to a file
that it reads as well (files named for the top, its tree, its ECO or flat
timing are left out of the partition's digest). `make views` writes the hand-off views of both levels into
`build/views` (GDS, abstract LEF, Liberty per corner, netlists, SPEF and
SDC) from the ECO databases, and `make views-check` reads them back; the
integration notes (`doc/integration.rst`) describe them. The closing run at commit c050d31 took about ten hours on 15 cores
(partition 132 minutes, the top to its routed database 170 more, its ECO
136 minutes with its GDS, and its whole sign-off 161 minutes).
