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
GDS with the four partitions and eight SRAMs, and its first whole sign-off
run has judged every check but DRC, whose decks on the 395 MB flattened GDS
had not all finished (those that had found no marker). Its misses stand in
`signoff/pending`: setup and hold of a
top that had no repair after global routing, slew and capacitance, four
router markers on one net, the clock tree's skew, its own cell count, and
bench runs that fail from random starts, because a channel's gated bank is
not reset in simulation when the reset has no edge (an RTL fix is named in
the pending list). The RTL is frozen (see below).

Work on the first full pass is closed for the partition and open for the
top. The figures below come from commit 61e438f and its successors up to
the commit that adds this text, on the frozen RTL of c04b488; the runs are
recorded in `runs/`, and the partition's whole sign-off run in
`runs/signoff.csv`. Figures from the H-tree script
rest on placement estimates, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload` |
| Samples lost | 0 | 0 | bench `workload` |
| Sample latency, west port register to last accumulator | at most 8 cycles, equal in all partitions | 8 in all four | assertions in `olt_sample_broadcast` and `olt_corr`, every bench run |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more | partition +0.079 ns; top -4.66 ns (406 endpoints, open) | sign-off of olt_corr-e1 and olt_top-r1 |
| Hold, 50 ps | slack of 0 or more | partition +0.073 ns; top -0.354 ns fast (open) | sign-off of olt_corr-e1 and olt_top-r1 |
| Flat setup and hold across both levels | slack of 0 or more | setup -4.66 ns slow, hold -0.354 ns fast; across partition edges setup -2.45 ns slow (partition scan outputs to the top's `scan_out` pins in functional mode) and hold -0.155 ns fast (open) | `make -f flow/flat.mk flat-timing` on olt_corr-e1 and olt_top-r1 |
| Partition utilization | 58% | 57.7% placed | run olt_corr-p5 |
| Outline aspect | 2:1 | 4,140.48 x 2,070.24 um (2.000) | floorplan check |
| Channel between partitions | at most 50 um | 40.32 um | floorplan check |
| Routing, antennas, DRC, LVS | clean | partition clean; top: antenna and LVS pass, 4 router markers on `reg_wdata[22]`, DRC not finished (open) | olt_corr-e1, olt_top-r1 |
| Tap spread | at most 100 ps | 59 ps slow, 41 ps fast | flat timing of olt_top-r1 |
| Insertion delay | at most 4.6 ns | slow 4.62 ns (top registers, open) and 4.08 ns (partition registers); fast 2.19 and 1.76 ns | flat timing of olt_top-r1 |
| Skew over the `clk` domain, both levels | at most 0.6 ns | 1.25 ns slow and 0.79 ns fast, 1.13 and 0.66 ns without the SRAM pins (open) | flat timing of olt_top-r1 |
| SRAM lead | up to 0.5 ns early | 0.41 to 0.49 ns slow, 0.25 to 0.29 ns fast | flat timing of olt_top-r1 |
| Hold buffers | under 8% of cell area | top 0.92%, partition 1.65% | flat timing of olt_top-r1 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.053% (VSS) and 0.044% (VDD); top estimated at 1.31% (VSS) and 0.65% (VDD) by the flow's own analysis, because sign-off's activity run fails (open, see below) | olt_corr-e1, olt_top-r1 |
| Partition size | about 16,000 cells | 24,815 cells (`LAGS` = 3) | sign-off `size` of olt_corr-e1 |
| Top's own logic | about 13,000, at most 39,000 cells | 55,320 cells (open) | sign-off `size` of olt_top-r1 |
| Scan chains | 4 per partition, 4 at the top | all 20 shift their length on the routed layouts | `make scan-shift` on olt_corr-e1 and olt_top-r1 |
| Line and branch coverage | 90% | top 99.2% and 97.9%, partition 99.3% and 99.2% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20; partition 26 of 30 and 17 of 20 | sign-off `mutants` of olt_top-r1 and olt_corr-e1 |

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
run stops at cycle 192, while the gate-level build of the same netlist
passes that run from every start, so the top's static drop is taken from
the flow's own analysis and marked as an estimate.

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
to GDS, with the partition's ECO and hand-off views, runs the whole sign-off
of each level with `--record`, the floorplan check, flat timing and the own
checks. It takes several hours.
