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
the designed floorplan are complete. The partition is routed to GDS, and its
first whole sign-off run passed every check it reached but setup and hold
slack and two output capacitances, and stopped before its DRC finished. The
top is placed and routable at global route, and a first scripted H-tree is
built but not balanced. Top routing, the top's GDS and hand-off views, flat
timing across the levels and the top's drop are open, and so is the size of
the top's own logic. Open items stand in `signoff/pending`.

The table gives each target against its measured figure and the run that
made it. The RTL is that of commit 74f831e (the later RTL edit only changes
how one sign extension is written), and the runs are recorded in `runs/`.
Figures from placement rest on ideal clocks and estimated wires, and those
of the H-tree on the placed partition's view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Records per millisecond | 32 | 32 | bench `workload` |
| Samples lost | 0 | 0 | bench `workload` |
| Sample latency, west port register to last accumulator | at most 8 cycles, equal in all partitions | 8 in all four | assertions in `olt_sample_broadcast` and `olt_corr`, every bench run |
| Setup at 7.518 ns, slow corner, 5% OCV, 225 ps | slack of 0 or more | partition -0.66 ns routed (+0.27 ns placed); top +0.06 ns placed | runs olt_corr-r1, olt_corr-p5, olt_top-p4 |
| Hold, fast corner, 50 ps | slack of 0 or more | partition -0.004 ns routed; top not built | run olt_corr-r1 |
| Partition utilization | 58% | 57.7% placed, 70.0% routed with the tree and repairs | runs olt_corr-p5, olt_corr-r1 |
| Outline aspect | 2:1 | 4,140.48 x 2,070.24 um (2.000) | run olt_top-p4 |
| Channel between partitions | at most 50 um | 40.32 um | run olt_top-p4 |
| Top global route | no overflow | 0 tiles | run olt_top-p4 |
| Partition routing, antennas, LVS | clean | 0 router markers, 0 antenna, LVS passes | run olt_corr-r1 |
| Tap spread | at most 100 ps | 44 ps | H-tree of run olt_top-p4 |
| Insertion delay | at most 4.6 ns | 8.68 ns slow (open) | H-tree of run olt_top-p4 |
| Skew over the `clk` domain | at most 0.6 ns | 3.10 ns slow (open) | H-tree of run olt_top-p4 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.05%; top not analysed | run olt_corr-r1 |
| Partition size | about 16,000 cells | 23,243 cells (`LAGS` = 3) | flow synthesis of 74f831e |
| Top's own logic | about 13,000, at most 39,000 cells | 55,297 cells (open) | flow synthesis of 74f831e |
| Scan chains | 4 per partition, 4 at the top | 4 and 4, none ending on a synchronizer, all 20 shift their length | floorplan check and `make scan-shift` on runs olt_corr-p5, olt_top-p3 |
| Line and branch coverage | 90% | passed at both levels | sign-off `coverage` of olt_top and run olt_corr-r1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` of olt_top |
| Hold buffers | under 8% of cell area | partition 95 hold buffers after the tree; share not measured at the top | run olt_corr-r1 |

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
