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

![Placed top, cell density](runs/olt_top-place.png)

## Status

The design is not signed off. The specification, the reference model, the
RTL of both levels, the top-level testbench and both levels' placement on
the designed floorplan are complete. The clock H-tree, routing, GDS, the
hand-off views and whole sign-off runs are open, and so are the size of the
top's own logic and the top's routability (a trial global route of the
placed top leaves 1,727 tiles of overflow over the southern partitions).
Open items stand in `signoff/pending`.

The table gives each target against its measured figure and the run that
made it. The figures come from commit 74f831e (RTL) and the runs recorded in
`runs/`. Timing figures from placement rest on ideal clocks and estimated
wires, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload` |
| Samples lost | 0 | 0 | bench `workload` |
| Sample latency, west port register to last accumulator | at most 8 cycles, equal in all partitions | 8 in all four | assertions in `olt_sample_broadcast` and `olt_corr`, every bench run |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more (placed: within 5% of the period) | +0.27 ns partition, -0.04 ns top (placed) | runs olt_corr-p5, olt_top-p3 |
| Partition utilization | 58% | 57.7% | run olt_corr-p5 |
| Outline aspect | 2:1 | 4,140.48 x 2,070.24 um (2.000) | run olt_top-p3 |
| Channel between partitions | at most 50 um | 40.32 um | run olt_top-p3 |
| Partition size | about 16,000 cells | 23,243 cells (`LAGS` = 3) | flow synthesis of 74f831e |
| Top's own logic | about 13,000, at most 39,000 cells | 55,297 cells (open) | flow synthesis of 74f831e |
| Scan chains | 4 per partition, 4 at the top | 4 and 4, none ending on a synchronizer, all 20 shift their length | floorplan check and `make scan-shift` on runs olt_corr-p5, olt_top-p3 |
| Line and branch coverage | 90% | passed | sign-off `coverage` of olt_top |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` of olt_top |
| Tap spread, insertion delay, skew | 100 ps, 4.6 ns, 0.6 ns | not built (open) | |
| Hold buffers | under 8% of cell area | not built (open) | |
| Static IR drop | 1.0% partition, 2.0% top | not analysed (open) | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases |
| `model/` | bit-exact Python reference model and its self-tests |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and the project's floorplan, grid, scan and repair hooks |
| `scripts/` | the floorplan and scan check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `doc/` | specification (`plan.rst`), interface, verification and review documents |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`),
the IHP SG13G2 kit (`PDK_ROOT`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the sign-off command `signoff`, which judges every level. The
flow reads run-time copies of the SRAM's Liberty files with the output pins'
maximum capacitance written as 0.064 pF, because the kit's files give
6.4e-14 pF, below any load that the pins' delay tables cover.

## Test command

    make test

It runs the model's self-tests, checks that the committed bench cases are the
ones the model writes now, runs the bench of both levels and the mutants of
the top through `signoff run --only lock,design,bench,mutants`, takes both
levels through synthesis and the partition through global placement with the
constraint, macro, supply, floorplan and scan checks (each also shown failing
on a bad input), and runs `signoff run --early` at both levels. It takes
about 17 minutes on 8 cores. `make` places both levels.
