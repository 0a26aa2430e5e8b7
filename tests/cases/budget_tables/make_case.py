#!/usr/bin/env python3
# ============================================================================
# make_case.py : made-up inputs for budget_tables.py
# ============================================================================

# --bad drops rst_n from the partition's fast port table, which the
# generator must refuse.

import argparse
import os

CORR_PORTS = [("rst_n", "input"), ("smp_data[0]", "input"), ("cmd_valid", "input"),
              ("dmp_data[0]", "output"), ("scan_in[0]", "input"), ("scan_out[0]", "output")]
TOP_PORTS = [("smp_data[0]", "input", "clk"), ("rec_data[0]", "output", "clk"),
             ("reg_req", "input", "reg_clk"), ("reg_wdata[0]", "input", "reg_clk"),
             ("reg_rdata[0]", "output", "reg_clk"), ("reg_ack", "output", "reg_clk")]
TOP_PORTS += [(f"scan_in[{i}]", "input", "reg_clk" if i == 3 else "clk") for i in range(20)]
TOP_PORTS += [(f"scan_out[{i}]", "output", "reg_clk" if i == 3 else "clk") for i in range(20)]
GROUPS = ["corr_smp", "corr_cmd", "corr_rst_n", "corr_dmp", "corr_scan_in", "corr_scan_out",
          "top_smp", "top_rec", "top_reg_in", "top_reg_out", "top_scan_in_0_2", "top_scan_out_0_2",
          "top_scan_in_3", "top_scan_out_3", "top_scan_in_4_19", "top_scan_out_4_19"]


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    head = "# port  direction  clock  side  slack (ns)  delay from the clock pin (ns)"
    for number, corner in enumerate(("slow", "typ", "fast")):
        lines = [head]
        for index, (port, direction) in enumerate(CORR_PORTS):
            if args.bad and corner == "fast" and port == "rst_n":
                continue
            for side in ("max", "min"):
                lines.append(f"{port:20s} {direction:6s} clk      {side}    {1.0 + index / 10 + number:.4f}    2.0000")
        write(f"{args.out}/views/olt_corr/olt_corr_{corner}_ports.txt", lines)
        lines = [head]
        for index, (port, direction, clock) in enumerate(TOP_PORTS):
            for side in ("max", "min"):
                lines.append(f"{port:20s} {direction:6s} {clock:8s} {side}    {0.5 + index / 100 + number:.4f}    3.0000")
        write(f"{args.out}/views/olt_top/olt_top_{corner}_ports.txt", lines)
    for corner in ("slow", "fast"):
        for mode in ("func", "shift"):
            summary = [f"flat timing of olt_top with olt_corr at {corner}, mode {mode}",
                       "PASS  setup_wns_ns                   0.066  >= 0.0",
                       "PASS  hold_wns_ns                    0.089  >= 0.0",
                       "PASS  boundary_setup_ns              1.147  >= 0.0",
                       "PASS  boundary_hold_ns               0.447  >= 0.0",
                       "RESULT PASS"]
            write(f"{args.out}/flat/{corner}/{mode}/summary.txt", summary)
        lines = [f"# flat timing at {corner}, mode func: worst slack in ns by budget group",
                 "group                    setup      hold  worst setup path; worst hold path"]
        for index, group in enumerate(GROUPS):
            lines.append(f"{group:20s} {2.0 + index / 10:9.3f} {0.4 + index / 100:9.3f}  a/Q -> b/D; c/Q -> d/D")
        write(f"{args.out}/flat/{corner}/func/budgets.txt", lines)


if __name__ == "__main__":
    main()
