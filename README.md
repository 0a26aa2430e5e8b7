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

The partition `olt_corr` is signed off: its whole sign-off run ends in
SIGNOFF PASS (run olt_corr-e1). The top `olt_top` is not. It is routed to
GDS with the four partitions and eight SRAMs, repaired at global route and
by a timing ECO on the routed database (runs olt_top-r2 and olt_top-e2).
Its whole sign-off run has judged every check, DRC and LVS included, and
ends in SIGNOFF OPEN with nothing failed (run olt_top-e2; run olt_top-r2
before the ECO ended the same way): every miss stands in
`signoff/pending`. They are setup of one path (-0.161 ns) and hold of one
path (-0.037 ns), 9 pins over slew and 8 over capacitance, the clock tree's skew at the slow corner
(0.713 ns against 0.6 ns), the top's own cell count, and bench runs that
fail from random starts because a channel's gated bank is not reset in
simulation when the reset has no edge (an RTL fix is named in the pending
list and review row S9). The power and drop checks stand as `tool:` rows
(see Tools). The RTL is frozen (see below).

The first full pass through both levels is complete. The figures below
come from the frozen RTL of c04b488, the partition's runs up to commit
61e438f and the top's flow of commit b7eda8e, whose runs are recorded in
`runs/` with their whole sign-off runs in `runs/signoff.csv`. Figures from
the H-tree script rest on placement estimates, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload` |
| Samples lost | 0 | 0 | bench `workload` |
| Sample latency, west port register to last accumulator | at most 8 cycles, equal in all partitions | 8 in all four | assertions in `olt_sample_broadcast` and `olt_corr`, every bench run |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more | partition +0.079 ns; top -0.161 ns on one endpoint (open; -0.764 ns on 145 before the ECO) | sign-off of olt_corr-e1 and olt_top-e2 |
| Hold, 50 ps | slack of 0 or more | partition +0.073 ns; top -0.037 ns slow and -0.018 ns fast on one endpoint (open) | sign-off of olt_corr-e1 and olt_top-e2 |
| Flat setup and hold across both levels | slack of 0 or more | setup -0.161 ns slow and hold -0.037 ns slow (open, the top's own paths above); across partition edges setup +0.390 ns slow and hold +0.084 ns fast | `make -f flow/flat.mk flat-timing` on olt_corr-e1 and olt_top-e2 |
| Partition utilization | 58% | 57.7% placed | run olt_corr-p5 |
| Outline aspect | 2:1 | 4,140.48 x 2,070.24 um (2.000) | floorplan check |
| Channel between partitions | at most 50 um | 40.32 um | floorplan check |
| Routing, antennas, DRC, LVS | clean | clean at both levels (DRC without density) | sign-off of olt_corr-e1 and olt_top-e2 |
| Tap spread | at most 100 ps | 58 ps slow, 38 ps fast | flat timing of olt_top-e2 |
| Insertion delay | at most 4.6 ns | slow 3.92 ns (top registers) and 4.00 ns (partition registers); fast 1.69 and 1.72 ns | flat timing of olt_top-e2 |
| Skew over the `clk` domain, both levels | at most 0.6 ns | 0.713 ns slow (open) and 0.361 ns fast, 0.652 and 0.273 ns without the SRAM pins | flat timing of olt_top-e2 |
| SRAM lead | up to 0.5 ns early | 0.36 to 0.41 ns slow, 0.21 to 0.25 ns fast | flat timing of olt_top-e2 |
| Hold buffers | under 8% of cell area | top 2.43%, partition 1.65% | flat timing of olt_top-e2 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.053% (VSS) and 0.044% (VDD); top estimated at 0.52% (VDD) and 0.49% (VSS) by the flow's own analysis, because sign-off's activity run fails (open, see below) | olt_corr-e1, olt_top-e2 |
| Partition size | about 16,000 cells | 24,815 cells (`LAGS` = 3) | sign-off `size` of olt_corr-e1 |
| Top's own logic | about 13,000, at most 39,000 cells | 55,320 cells (open) | sign-off `size` of olt_top-e2 |
| Scan chains | 4 per partition, 4 at the top | all 20 shift their length on the routed layouts | `make scan-shift` on olt_corr-e1 and olt_top-e2 |
| Line and branch coverage | 90% | top 99.2% and 97.9%, partition 99.3% and 99.2% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20; partition 26 of 30 and 17 of 20 | sign-off `mutants` of olt_top-e2 and olt_corr-e1 |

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

Where the sign-off command cannot serve the top, the pending row's reason
starts with `tool:` and the project's smallest own check stands in. Its
power check builds an instrumented copy of the final netlist whose workload
run stops at cycle 192 from every start tried (all zeros, all ones and
three random starts, tried again on run olt_top-r2), while the gate-level
build of the same netlist without the instrumentation runs past it, so the
top's static drop is taken from the flow's own analysis and marked as an
estimate.

The project's own checks stand beside it: the floorplan check
(`scripts/check_floorplan.py`), the scan shift through every chain
(`make scan-shift`), the four-state run after reset (`make four-state`) and
flat timing across both levels with the clock-tree figures
(`make -f flow/flat.mk flat-timing`), each with a target that shows it
failing on a bad input.

## Test command

    make test

It runs the model's self-tests, checks that the committed bench cases are the
ones the model writes now, runs the bench of both levels and the mutants of
the top through `signoff run --only lock,design,bench,mutants`, runs the
coverage check of both levels, takes both levels through synthesis and the
partition through global placement with the constraint, macro, supply,
floorplan and scan checks (each also shown failing on a bad input), and runs
`signoff run --early` at both levels. It takes about 20 minutes on 8 cores.

`make` places both levels. `make signoff` rebuilds both levels from the RTL
to GDS, with the partition's ECO and hand-off views and the top's ECO, runs
the whole sign-off of each level with `--record`, the floorplan check, flat
timing and the own checks. It takes several hours, and has not yet been run
end to end in one piece: each of its stages has been run on its own.
