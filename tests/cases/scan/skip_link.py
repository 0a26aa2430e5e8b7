#!/usr/bin/env python3
# ============================================================================
# skip_link.py : netlist copy with one scan flop bypassed
# ============================================================================

# skip_link.py IN OUT MODULE CHAIN POSITION
#
# The flop POSITION places before scan_out[CHAIN] takes its scan data from the
# scan data of the flop before it, which drops that flop from the chain.

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift

source, target, module_name, chain, position = sys.argv[1:6]
chain, position = int(chain), int(position)

modules = scan_shift.parse_netlist(source)
tracer = scan_shift.Tracer(modules, {})
tracer.pin_direction = lambda cell, pin: "output" if pin in ("Q", "X") else None
flops, problem = tracer.trace(module_name, chain)
if problem:
    raise SystemExit(f"skip_link: chain {chain} is already broken: {problem}")

by_name = {instance.name: instance for instance in modules[module_name].instances}
victim = by_name[flops[position]]
bypassed = by_name[flops[position + 1]]
new_net = bypassed.pins["SCD"][0]
if new_net.startswith("\\"):
    new_net += " "

text = Path(source).read_text()
start = text.index(f" {victim.name} ")
end = text.index(";", start)
statement, count = re.subn(r"\.SCD\([^)]*\)", lambda match: f".SCD({new_net})", text[start:end])
if count != 1:
    raise SystemExit(f"skip_link: no SCD pin on {victim.name}")
Path(target).write_text(text[:start] + statement + text[end:])
print(f"skip_link: {victim.name} now bypasses {bypassed.name} on chain {chain}")
