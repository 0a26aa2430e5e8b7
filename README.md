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

The RTL is r5 (commits ada079c and d7acf4d), in which the window's write buffer and read latch keep their contents
through a core reset, COMMAND's start and load-code bits act each in its
own state, a stop keeps the first-record flag for the run's first active
record, `sample_latency` allows for a core reset inside its window, and each
domain's reset is caught by the first stage of its synchronizer and both
asserted and released at clock edges, so that no SRAM pin or output changes
between edges. Each mend has a bench test that fails on the previous RTL
(`doc/verification.rst`, section 3), and flat timing times the reset's
assertion through the registers' clear pins. The specification, the
interface document and the integration notes describe the RTL as it is now.

The closing run of RTL r5 is runs olt_corr-c7, olt_corr-c8 and
olt_top-c8 (`make -k -j3 signoff`, 8 threads a stage). The partition's
layout is run olt_corr-c7's, from an empty build folder at commit d7acf4d;
its whole sign-off ran again at commit 6dc544f with the bench of that
commit (run olt_corr-c8) and ended in SIGNOFF PASS (28 checks). The top was
laid out again from placement with the flow of commit 6dc544f (run
olt_top-c8, `runs/olt_top-c8.rst`): its repairs now time the reset's
assertion through the registers' clear pins (`flow/scripts/top_reset_arcs.tcl`),
and its ECO holds every cell output to 97% of its capacitance limit. It
was routed clean, and after its clock ECO and two rounds of timing ECO its
whole sign-off ended in SIGNOFF PASS (30 checks). Flat timing across both
levels, the reset's assertion included (setup +0.152 ns), the views'
read-back, and the floorplan, H-tree layer, four-state and scan shift
checks passed. The figures below come from these runs.

The first closing run of the top on RTL r5, olt_top-c7 (commit 12c995d),
passed 28 sign-off checks, drc among them, but failed gatesim (the
design's assertions at power-up, before the resets had asserted),
electrical (one register output at 300.3 fF against 300) and flat
timing's `reset_setup_ns` (-4.952 ns); each cause is mended as above
(`runs/olt_top-c7.rst`).

Nothing is open in `signoff/pending`. The `--release` runs of both levels
and the `v1.0` tag have not been made.

The targets and the runs that measured them are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload`, RTL r5 |
| Samples lost | 0 | 0 | bench `workload`, RTL r5 |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more | partition +0.056 ns; top +0.146 ns | sign-off of olt_corr-c8 and olt_top-c8 |
| Hold, 50 ps | slack of 0 or more | partition +0.080 ns; top +0.080 ns | sign-off of olt_corr-c8 and olt_top-c8 |
| Flat setup and hold across both levels | slack of 0 or more | setup +0.066 ns slow, hold +0.080 ns fast; across partition pins +1.570 ns and +0.124 ns; reset assertion +0.152 ns (setup, slow) and +0.650 ns (hold, fast) | flat timing of olt_top-c8 |
| Outline | 2:1, partitions at about 58% | 4,140.48 x 2,070.24 um, partitions 57.7% placed | floorplan check |
| Routing, antennas, DRC, LVS | clean | clean at both levels | sign-off of olt_corr-c8 and olt_top-c8 |
| Tap spread | at most 100 ps | 26 ps slow, 17 ps fast | flat timing of olt_top-c8 |
| Insertion delay | at most 4.6 ns | slow 3.641 ns (top registers) and 3.668 ns (partition registers); fast 1.630 and 1.578 ns | flat timing of olt_top-c8 |
| Skew over the `clk` domain, both levels | at most 0.6 ns | 0.523 ns slow, 0.311 ns fast | flat timing of olt_top-c8 |
| Hold buffers | under 8% of cell area | top 4.35%, partition 2.15% | flat timing of olt_top-c8 |
| Static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.05%; top 0.20% | sign-off of olt_corr-c8 and olt_top-c8 |
| Partition size | about 24,800 cells | 24,975 cells | sign-off `size` of olt_corr-c8 |
| Top's own logic | about 60,000, at most 90,000 cells | 56,522 cells | sign-off `size` of olt_top-c8 |
| Scan chains | 4 per partition, 4 at the top | 1,883, 1,883, 1,883 and 1,881 in each partition; 4,038, 4,038, 4,036 and 90 at the top; all 20 shift their length | `make own-checks` on olt_corr-c7 and olt_top-c8 |
| Line and branch coverage | 90% | top 99.2% and 98.3%, partition 99.3% and 99.2% | sign-off `coverage` of olt_corr-c8 and olt_top-c8 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; partition 26 of 30 and 18 of 20 | mutants check, RTL r5 |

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
flat timing across both levels with the clock-tree figures and the
reset's assertion through the registers' clear pins, which sign-off does
not time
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
Each stage leaves a stamp in `build/stamps`;
run again, the make takes up at the first stage without one, and it redoes
a stage when the content of the files that it reads changes (a digest of
them, not their dates). The layout stages of both levels leave the bench,
its cases and the model out of their digests, so a change to a test redoes
only the sign-off runs and the checks. The top's flow up to its routed
database also leaves out the ECO's scripts, and the partition's layout
leaves out every file named for the top, its tree, its ECO or flat timing
and the RTL files that the partition does not read. `make views` writes the hand-off views of both levels into
`build/views` (GDS, abstract LEF, Liberty per corner, netlists, SPEF and
SDC) from the ECO databases, and `make views-check` reads them back; the
integration notes (`doc/integration.rst`) describe them. The closing run at commit c050d31 took about ten hours on 15 cores
(partition 132 minutes, the top to its routed database 170 more, its ECO
136 minutes with its GDS, and its whole sign-off 161 minutes).
