#!/usr/bin/env python3
# ============================================================================
# budget_tables.py : slack by port budget group, as RST tables
# ============================================================================

# Exit 2 on a missing input, an unread line or a group without a port, so
# that no empty cell is ever written as a figure.

import argparse
import fnmatch
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
FLAT_CORNERS = ("slow", "fast")

# Budget groups of each level: label, port globs. The labels follow the
# budget tables of the specification.
CORR_GROUPS = [
    ("``smp_*``", ["smp_*"]),
    ("``cmd_*``", ["cmd_*"]),
    ("``rst_n``", ["rst_n"]),
    ("``dmp_*``", ["dmp_*"]),
    ("``scan_in*``", ["scan_in*"]),
    ("``scan_out*``", ["scan_out*"]),
]
TOP_CHAINS = {
    "0_2": [0, 1, 2],
    "3": [3],
    "4_19": list(range(4, 20)),
}
TOP_GROUPS = [
    ("``smp_*``", ["smp_*"]),
    ("``rec_*``", ["rec_*"]),
    ("register port inputs", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]),
    ("register port outputs", ["reg_rdata*", "reg_ack"]),
    ("scan chains 0 to 2", [f"scan_{d}[{i}]" for d in ("in", "out") for i in TOP_CHAINS["0_2"]]),
    ("scan chain 3", [f"scan_{d}[{i}]" for d in ("in", "out") for i in TOP_CHAINS["3"]]),
    ("partition chains", [f"scan_{d}[{i}]" for d in ("in", "out") for i in TOP_CHAINS["4_19"]]),
]

# Flat timing's groups behind each row: partition rows by the paths through
# the partitions' pins, top rows by the paths from or to the top's ports.
CORR_FLAT = {
    "``smp_*``": ["corr_smp"],
    "``cmd_*``": ["corr_cmd"],
    "``rst_n``": ["corr_rst_n"],
    "``dmp_*``": ["corr_dmp"],
    "``scan_in*``": ["corr_scan_in"],
    "``scan_out*``": ["corr_scan_out"],
}
TOP_FLAT = {
    "``smp_*``": ["top_smp"],
    "``rec_*``": ["top_rec"],
    "register port inputs": ["top_reg_in"],
    "register port outputs": ["top_reg_out"],
    "scan chains 0 to 2": ["top_scan_in_0_2", "top_scan_out_0_2"],
    "scan chain 3": ["top_scan_in_3", "top_scan_out_3"],
    "partition chains": ["top_scan_in_4_19", "top_scan_out_4_19"],
}


class InputError(Exception):
    pass


def read_ports(path):
    """{port: {"max": slack, "min": slack}} from a view's port table."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    ports = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 6 or fields[3] not in ("max", "min"):
                raise InputError(f"{path}:{number}: cannot read '{text}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{fields[4]}' is no number")
            side = ports.setdefault(fields[0], {})
            side[fields[3]] = min(slack, side.get(fields[3], slack))
    if not ports:
        raise InputError(f"{path} lists no port")
    return ports


def read_budgets(path):
    """{group: (setup, hold, paths)} from flat timing's budgets.txt; None for 'none'."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    groups = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#") or text.startswith("group "):
                continue
            match = re.match(r"^(\S+)\s+(\S+)\s+(\S+)\s+(.*)$", text)
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{text}'")
            values = []
            for figure in match.group(2, 3):
                if figure == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(figure))
                except ValueError:
                    raise InputError(f"{path}:{number}: slack '{figure}' is no number")
            groups[match.group(1)] = (values[0], values[1], match.group(4))
    if not groups:
        raise InputError(f"{path} lists no group")
    return groups


def matches(port, pattern):
    """A glob with * as its only wildcard: bus indices in brackets are literal."""
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def group_slack(ports, globs, side, where):
    found = [p for p in ports if any(matches(p, g) for g in globs)]
    if not found:
        raise InputError(f"{where}: no port matches {globs}")
    values = [ports[p][side] for p in found if side in ports[p]]
    if not values:
        raise InputError(f"{where}: no {side} slack for {globs}")
    worst = min(values)
    port = min((p for p in found if side in ports[p]), key=lambda p: ports[p][side])
    return worst, port


def figure(value):
    return "none" if value is None else f"{value:+.3f}"


def flat_cell(flat, names, corner_side_pairs):
    """Worst flat figure of the groups at each (corner, side)."""
    parts = []
    for corner, side in corner_side_pairs:
        values = []
        for name in names:
            if name not in flat[corner]:
                raise InputError(f"flat timing at {corner} lists no group {name}")
            setup, hold, _ = flat[corner][name]
            value = setup if side == "setup" else hold
            if value is not None:
                values.append(value)
        parts.append(figure(min(values)) if values else "none")
    return parts


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_table(views, level, groups, flat, flat_names):
    ports = {c: read_ports(os.path.join(views, level, f"{level}_{c}_ports.txt")) for c in CORNERS}
    header = ["Pins"]
    for corner in CORNERS:
        header += [f"Setup {corner}", f"Hold {corner}"]
    header += ["Flat setup slow", "Flat hold slow", "Flat hold fast"]
    rows = []
    worst_hold = None
    for label, globs in groups:
        row = [label]
        for corner in CORNERS:
            for side in ("max", "min"):
                value, port = group_slack(ports[corner], globs, side, f"{level} {corner} {label}")
                row.append(figure(value))
                if side == "min" and (worst_hold is None or value < worst_hold[0]):
                    worst_hold = (value, port, corner)
        row += flat_cell(flat, flat_names[label], [("slow", "setup"), ("slow", "hold"), ("fast", "hold")])
        rows.append(row)
    return table(header, rows), worst_hold


def flat_summary(flat_dir):
    """Flat timing's judged figures at each corner and mode."""
    keys = [("setup_wns_ns", "setup"), ("hold_wns_ns", "hold"),
            ("boundary_setup_ns", "setup across the partition edges"),
            ("boundary_hold_ns", "hold across the partition edges")]
    columns = [(c, m) for c in FLAT_CORNERS for m in ("func", "shift")]
    found = {}
    for corner, mode in columns:
        path = os.path.join(flat_dir, corner, mode, "summary.txt")
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^RESULT (PASS|FAIL)$", text, re.M):
            raise InputError(f"{path} has no RESULT PASS or FAIL line")
        for key, _ in keys:
            match = re.search(rf"^(?:PASS|FAIL|INFO)\s+{key}\s+(-?[\d.]+)", text, re.M)
            if not match:
                raise InputError(f"{path} has no {key} line")
            found[(corner, mode, key)] = float(match.group(1))
    header = ["Check"] + [f"{c.capitalize()} {m}" for c, m in columns]
    rows = [[label] + [figure(found[(c, m, key)]) for c, m in columns] for key, label in keys]
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Slack by port budget group")
    parser.add_argument("--views", required=True, help="the views folder (build/views)")
    parser.add_argument("--flat", required=True, help="flat timing's folder")
    parser.add_argument("--run", required=True, help="the run that the figures come from")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    args = parser.parse_args()

    try:
        flat = {c: read_budgets(os.path.join(args.flat, c, "func", "budgets.txt")) for c in FLAT_CORNERS}
        corr_lines, corr_hold = level_table(args.views, "olt_corr", CORR_GROUPS, flat, CORR_FLAT)
        top_lines, top_hold = level_table(args.views, "olt_top", TOP_GROUPS, flat, TOP_FLAT)
        summary_lines = flat_summary(args.flat)
    except InputError as error:
        print(f"budget_tables: FAIL  {error}", file=sys.stderr)
        return 2

    # The documents include one part each, between these comment lines
    out = [
        ".. Generated by scripts/budget_tables.py (make budget-tables) from the",
        f".. views and flat timing of {args.run}. Do not edit by hand.",
        "",
        ".. partition table",
        "",
        *corr_lines,
        "",
        f"The smallest hold slack in the partition's views is {figure(corr_hold[0])} ns at "
        f"``{corr_hold[1]}`` ({corr_hold[2]} corner).",
        "",
        ".. top table",
        "",
        *top_lines,
        "",
        f"The smallest hold slack in the top's views is {figure(top_hold[0])} ns at "
        f"``{top_hold[1]}`` ({top_hold[2]} corner).",
        "",
        ".. flat summary",
        "",
        *summary_lines,
        "",
        ".. end",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"budget_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
