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

Figures come from the closing runs olt_corr-c2 and olt_top-c1 (flow of
commit d473ad0 with 005a79f, sign-off records in `runs/signoff.csv`).

The partition `olt_corr` is signed off: its whole sign-off run ends in
SIGNOFF PASS (run olt_corr-c2) and its `--release` run passes. The top
`olt_top` is not signed off: its whole run ends in SIGNOFF FAIL with 25
checks passed, DRC, LVS, routing, gatesim, power (236 mW) and IR drop
(0.20% top, 0.05% partition) among them. It fails antenna (one net) and
clock slew at the typical corner (8 pins, 160 ps against 150 ps), and
leaves setup (-0.472 ns) and electrical (slew and capacitance) open. Flat
timing misses setup on the top's own path, skew (0.735 ns slow) and tap
spread (0.111 ns); the H-tree layer check fails on 6 of 9 nets. Every miss
stands in `signoff/pending`. The top's `--release` run was not made.
Hand-off views are built by `make views` and read back by `make
views-check` (one item over tolerance). No `v1.0` tag is set, because the
top is not signed off.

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
