# ============================================================================
# htree_fix.py : the H-tree's wires from the pre-route, fixed in the top
# ============================================================================
#
# openroad -python htree_fix.py --into TOP.odb --tree TREE.odb --out OUT.odb [--replace | --missing]
#
# TREE.odb is the top's global route after htree_preroute.tcl routed the
# nine H-tree nets alone in it. TOP.odb is the same top at global route or,
# with --replace, after its full detailed route (htree_insert.tcl), whose
# own wires of the nine nets are then taken out first. Each tree net's wire
# is copied into TOP.odb path by path, with its rule, vias and pins, as
# FIXED wiring: the detailed router then routes every other net around it
# and leaves it as it is. The tree net's guides are kept, so that the route
# estimate still reads the net.
#
# With --missing, only the tree nets that have no wire in TOP.odb get the
# pre-route's, and the script stops if such a net's pins differ from the
# pre-route's; the antenna repair after the insertion route took out two
# tree nets' wires (run olt_top-c5).
#
# Every net's wire is printed by layer (with --replace, the router's wire
# that it replaces too). The script stops, writing nothing, if a tree net
# has no wire in TREE.odb, has one in TOP.odb without --replace, or if the
# copy differs from its source in length or in vias.

import argparse
import os
import sys

import odb

TREE_INSTANCE = ("htree_trunk", "htree_centre", "htree_slot_west", "htree_slot_east")
D = odb.dbWireDecoder


def tree_nets(block):
    names = [block.findBTerm("clk").getNet().getName()]
    for inst in block.getInsts():
        name = inst.getName()
        if name in TREE_INSTANCE or name.startswith("htree_riser_"):
            names.append(inst.findITerm("X").getNet().getName())
    return names


# The Python binding of dbWireDecoder::getRect wants integer references, so
# a patch's rectangle is read from the wire's raw data: its opcode (14 in
# odb's wire codec) is followed by three operands (11).
WOP_RECT, WOP_OPERAND, WOP_MASK = 14, 11, 0x1F


def raw_rects(wire):
    rects = []
    for idx in range(wire.length()):
        if wire.getOpcode(idx) & WOP_MASK != WOP_RECT:
            continue
        operands = [wire.getOpcode(idx + k) & WOP_MASK for k in (1, 2, 3)]
        if operands != [WOP_OPERAND] * 3:
            raise RuntimeError(f"patch at {idx} is followed by opcodes {operands}")
        rects.append(tuple(wire.getData(idx + k) for k in range(4)))
    return rects


def decode(wire):
    """The wire as a list of (opcode, values) with names in place of objects."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = raw_rects(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            if rects:
                raise RuntimeError(f"{len(rects)} patches in the raw data not decoded")
            return ops
        if op == D.PATH:
            ops.append((op, decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.JUNCTION:
            ops.append((op, decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.SHORT:
            ops.append((op, decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.VWIRE:
            ops.append((op, decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.POINT:
            ops.append((op, decoder.getJunctionId(), tuple(decoder.getPoint())))
        elif op == D.POINT_EXT:
            ops.append((op, decoder.getJunctionId(), tuple(decoder.getPoint_ext())))
        elif op == D.TECH_VIA:
            ops.append((op, decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif op == D.VIA:
            ops.append((op, decoder.getJunctionId(), decoder.getVia()))
        elif op == D.RECT:
            if not rects:
                raise RuntimeError("more patches decoded than found in the raw data")
            ops.append((op, rects.pop(0)))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            ops.append((op, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == D.BTERM:
            ops.append((op, decoder.getBTerm().getName()))
        elif op == D.RULE:
            rule = decoder.getRule()
            ops.append((op, rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        else:
            raise RuntimeError(f"opcode {op} not handled")


def layer_lengths(wire):
    """Wire length by routing layer in um, and the via count."""
    lengths, vias = {}, 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return lengths, vias
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
            last = point
        elif op in (D.TECH_VIA, D.VIA):
            vias += 1
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top


def encode(ops, net, block, tech):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    fixed = "FIXED"
    i = 0
    while i < len(ops):
        op = ops[i]
        kind = op[0]
        rule = None
        if kind in (D.PATH, D.JUNCTION, D.SHORT) and i + 1 < len(ops) and ops[i + 1][0] == D.RULE:
            ndr = block.findNonDefaultRule(ops[i + 1][1])
            rule = ndr.getLayerRule(tech.findLayer(ops[i + 1][2]))
        if kind == D.PATH:
            layer = tech.findLayer(op[1])
            encoder.newPath(layer, fixed, rule) if rule else encoder.newPath(layer, fixed)
        elif kind == D.JUNCTION:
            layer = tech.findLayer(op[2])
            if rule:
                encoder.newPath(junctions[op[1]], fixed, rule)
            else:
                encoder.newPath(junctions[op[1]], fixed)
        elif kind == D.SHORT:
            layer = tech.findLayer(op[2])
            if rule:
                encoder.newPathShort(junctions[op[1]], layer, fixed, rule)
            else:
                encoder.newPathShort(junctions[op[1]], layer, fixed)
        elif kind == D.VWIRE:
            encoder.newPathVirtualWire(junctions[op[1]], tech.findLayer(op[2]), fixed)
        elif kind == D.POINT:
            junctions[op[1]] = encoder.addPoint(*op[2])
        elif kind == D.POINT_EXT:
            junctions[op[1]] = encoder.addPoint(*op[2])
        elif kind == D.TECH_VIA:
            junctions[op[1]] = encoder.addTechVia(tech.findVia(op[2]))
        elif kind == D.VIA:
            via = block.findVia(op[2].getName())
            if via is None:
                via = odb.dbVia_copy(block, op[2])
            junctions[op[1]] = encoder.addVia(via)
        elif kind == D.RECT:
            encoder.addRect(*op[1])
        elif kind == D.ITERM:
            encoder.addITerm(block.findInst(op[1]).findITerm(op[2]))
        elif kind == D.BTERM:
            encoder.addBTerm(block.findBTerm(op[1]))
        elif kind == D.RULE:
            pass
        i += 1
    encoder.end()
    return wire


def row(name, lengths, vias):
    total = sum(lengths.values())
    spread = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
    off = sum(value for layer, value in lengths.items() if layer not in ("Metal5", "TopMetal1"))
    return f"htree_fix: {name:<28} length {total:8.1f} um, off Metal5/TopMetal1 {off:6.1f} um, vias {vias:3d}: {spread}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", "--global", dest="grt", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="store_true",
                        help="take out the tree nets' wires of the routed top before the copy")
    parser.add_argument("--missing", action="store_true",
                        help="copy only the tree nets that have no wire in TOP.odb, leave the others")
    arguments = parser.parse_args()

    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, arguments.tree)
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, arguments.grt)
    source = source_db.getChip().getBlock()
    target = target_db.getChip().getBlock()
    tech = target_db.getTech()

    names = tree_nets(target)
    if len(names) != 9 or tree_nets(source) != names:
        print(f"htree_fix: FAIL {len(names)} tree nets in the global route, 9 expected, the same in both databases")
        return 1
    if arguments.missing:
        kept = [name for name in names if target.findNet(name).getWire() is not None]
        for name in kept:
            print(row(name, *layer_lengths(target.findNet(name).getWire())).replace("htree_fix:", "htree_fix: kept", 1))
        names = [name for name in names if name not in kept]
        print(f"htree_fix: {len(names)} tree nets without a wire: {' '.join(names) or 'none'}")
        for name in names:
            pins = [sorted(f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in block.findNet(name).getITerms())
                    for block in (source, target)]
            if pins[0] != pins[1]:
                print(f"htree_fix: FAIL {name}'s pins changed since the pre-route: {sorted(set(pins[1]) ^ set(pins[0]))}")
                return 1
    problems = []
    for name in names:
        net = source.findNet(name)
        if net.getWire() is None:
            problems.append(f"{name} has no wire in {arguments.tree}")
        if target.findNet(name).getWire() is not None and not arguments.replace:
            problems.append(f"{name} already has a wire in {arguments.grt}")
        if target.findNet(name).getWire() is None and arguments.replace:
            problems.append(f"{name} has no wire to replace in {arguments.grt}")
    if problems:
        for problem in problems:
            print(f"htree_fix: FAIL {problem}")
        return 1

    for name in names:
        if arguments.replace:
            old = target.findNet(name).getWire()
            print(row(name, *layer_lengths(old)).replace("htree_fix:", "htree_fix: router's", 1))
            odb.dbWire_destroy(old)
        src = source.findNet(name).getWire()
        ops = decode(src)
        wire = encode(ops, target.findNet(name), target, tech)
        want = layer_lengths(src)
        got = layer_lengths(wire)
        print(row(name, *got))
        if want != got:
            problems.append(f"{name}: copied wire {got} differs from the pre-route's {want}")
        types = {op[-1] for op in decode(wire) if op[0] in (D.PATH, D.JUNCTION, D.SHORT)}
        if types != {"FIXED"}:
            problems.append(f"{name}: wire types {types} after the copy")
    if problems:
        for problem in problems:
            print(f"htree_fix: FAIL {problem}")
        return 1
    odb.write_db(target_db, arguments.out)
    print(f"htree_fix: {len(names)} H-tree nets {'restored' if arguments.missing else 'fixed'}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    # OpenROAD's interpreter prints a traceback for SystemExit, so leave directly
    code = main()
    sys.stdout.flush()
    os._exit(code)
