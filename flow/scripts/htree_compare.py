# ============================================================================
# htree_compare.py : the H-tree's wires, the same in two databases
# ============================================================================
#
# openroad -python htree_compare.py --before TREE.odb --after ROUTED.odb
#
# TREE.odb is the routed top with the pre-route's tree wires fixed in it
# (htree_fix.py --replace), ROUTED.odb the same top after htree_insert.tcl
# routed it again in detail. Each of the nine H-tree nets' wires is read by
# routing layer (length) and via count in both; the script fails if any net
# differs, has no wire, or if the nets found differ. flow.mk runs it once
# more on the router's own wires against the pre-route's, where it must fail.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from htree_fix import layer_lengths, row, tree_nets  # noqa: E402


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def rounded(lengths, vias):
    return {layer: round(value, 3) for layer, value in lengths.items() if value > 0}, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    before, after = read(arguments.before), read(arguments.after)
    names = tree_nets(before)
    if len(names) != 9 or tree_nets(after) != names:
        print(f"htree_compare: FAIL {len(names)} tree nets, 9 expected, the same in both databases")
        return 1
    failed = 0
    for name in names:
        wires = [block.findNet(name).getWire() for block in (before, after)]
        if None in wires:
            print(f"htree_compare: FAIL {name} has no wire in one database")
            failed += 1
            continue
        was, now = (rounded(*layer_lengths(wire)) for wire in wires)
        print(row(name, now[0], now[1]).replace("htree_fix:", "htree_compare:", 1))
        if was != now:
            print(f"htree_compare: FAIL {name} was {was}, is {now}")
            failed += 1
    print(f"htree_compare: {len(names) - failed} of {len(names)} tree nets unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    # OpenROAD's interpreter prints a traceback for SystemExit, so leave directly
    code = main()
    sys.stdout.flush()
    os._exit(code)
