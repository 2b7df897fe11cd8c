# Wire check between two databases

# Compares the wires and special wires of every net between two databases and lists each net
# whose shapes differ. A net whose wire decodes to the same records in both is the same. One
# whose records differ is compared shape by shape, so that a wire written again in another
# order with the same shapes is counted apart and not listed. The cells, nets and their flags,
# regions, groups and block vias are compared too. With --changed, the check passes only when
# every difference lies on a listed net or on a cell with a pin on one. Run with
#   openroad -python -no_init -no_splash -exit scripts/check_held_wires.py BEFORE AFTER \
#     [--changed NETS] [--report FILE] [--neighbours DBU]
import argparse
import os
import sys
import time

import odb


def log(text):
    print(f"check_held_wires: {text}", flush=True)


def fail(text):
    log(f"FAIL: {text}")
    sys.exit(1)


def read_database(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return database


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


# Decode a wire into records that name every object
# The decoder's via colour does not read in Python, so mask colours are taken from the opcodes,
# WOP_COLOR (16) and WOP_VIACOLOR (17) under the mask 0x1F of dbWireOpcode.h.
def wire_records(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    records = []
    position = {}
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        index = decoder.getJunctionId()
        if opcode == decoder.PATH:
            records.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            records.append((opcode, position.get(decoder.getJunctionValue(), -1),
                            decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == decoder.POINT:
            position[index] = len(records)
            records.append(("point", *decoder.getPoint()))
        elif opcode == decoder.POINT_EXT:
            position[index] = len(records)
            records.append(("point", *decoder.getPoint_ext()))
        elif opcode == decoder.TECH_VIA:
            position[index] = len(records)
            records.append(("tech_via", decoder.getTechVia().getName()))
        elif opcode == decoder.VIA:
            position[index] = len(records)
            records.append(("block_via", decoder.getVia().getName()))
        elif opcode == decoder.RECT:
            records.append(("rect", *[wire.getData(index + offset) for offset in range(4)]))
        elif opcode == decoder.ITERM:
            records.append(("iterm", term_name(decoder.getITerm())))
        elif opcode == decoder.BTERM:
            records.append(("bterm", term_name(decoder.getBTerm())))
        elif opcode == decoder.RULE:
            rule = decoder.getRule()
            owner = rule.getNonDefaultRule()
            records.append(("rule", owner.getName() if owner is not None else "", rule.getLayer().getName(),
                            rule.getWidth()))
        else:
            records.append(("opcode", opcode))
    records += [("colour", index, wire.getOpcode(index), wire.getData(index))
                for index in range(wire.length()) if wire.getOpcode(index) & 0x1F in (16, 17)]
    return records


# Shapes of a wire, decoded as odb's shape iterator does
# This follows dbWireShapeItr on the decoder's opcodes, patches included, and is checked against
# dbWire.getLength, which that iterator computes.
def segment(layer, dw, first, first_ext, second, second_ext):
    (x1, y1), (x2, y2) = first, second
    begin = dw if first_ext is None else first_ext
    end = dw if second_ext is None else second_ext
    if x1 == x2 and y1 == y2:
        return ("box", layer, x1 - dw, y1 - dw, x1 + dw, y1 + dw)
    if x1 == x2:
        if y2 > y1:
            return ("box", layer, x1 - dw, y1 - begin, x1 + dw, y2 + end)
        return ("box", layer, x1 - dw, y2 - end, x1 + dw, y1 + begin)
    if y1 == y2:
        if x2 > x1:
            return ("box", layer, x1 - begin, y1 - dw, x2 + end, y1 + dw)
        return ("box", layer, x2 - end, y1 - dw, x1 + begin, y1 + dw)
    return ("diagonal", layer, x1, y1, x2, y2)


def wire_shapes(wire, tech):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    points = {}
    layer = None
    dw = 0
    has_width = False
    previous = None
    previous_ext = None
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        index = decoder.getJunctionId()
        if opcode in (decoder.PATH, decoder.SHORT, decoder.VWIRE, decoder.JUNCTION):
            layer = decoder.getLayer()
            dw = layer.getWidth() >> 1
            count = 0
            previous_ext = None
            if opcode == decoder.JUNCTION:
                previous = points.get(decoder.getJunctionValue())
        elif opcode == decoder.RULE:
            dw = decoder.getRule().getWidth() >> 1
            has_width = True
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            if opcode == decoder.POINT:
                point, ext = tuple(decoder.getPoint()), None
            else:
                x, y, ext = decoder.getPoint_ext()
                point = (x, y)
            points[index] = point
            if count == 0:
                previous, previous_ext = point, ext
            elif point == previous and ext is not None:
                previous_ext = ext
            elif point == previous:
                if previous_ext is not None:
                    previous_ext = None
                else:
                    shapes.append(segment(layer.getName(), dw, previous, None, previous, None))
            else:
                shapes.append(segment(layer.getName(), dw, previous, previous_ext, point, ext))
                previous, previous_ext = point, ext
            count += 1
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            kind = "tech_via" if opcode == decoder.TECH_VIA else "block_via"
            layer = decoder.getLayer()
            if not has_width:
                dw = layer.getWidth() >> 1
            previous_ext = None
            points[index] = previous
            shapes.append((kind, via.getName(), *previous))
        elif opcode == decoder.RECT:
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            shapes.append(("box", layer.getName(), previous[0] + x1, previous[1] + y1,
                           previous[0] + x2, previous[1] + y2))
    length = sum(abs((shape[4] - shape[2]) - (shape[5] - shape[3])) for shape in shapes if shape[0] == "box")
    if length != wire.getLength() or any(shape[0] == "diagonal" for shape in shapes):
        fail(f"the check cannot decode the wire of {wire.getNet().getName()}: "
             f"its shapes add up to {length}, odb reads {wire.getLength()}")
    return sorted(shapes)


def special_shapes(net):
    shapes = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", special.getWireType(), box.getWireShapeType(), via.getName(), *box.getViaXY()))
            else:
                shapes.append(("box", special.getWireType(), box.getWireShapeType(), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


# Everything of a database outside the wires, by object
def attributes(block):
    found = {}
    for inst in block.getInsts():
        found[("cell", inst.getName())] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                          inst.getPlacementStatus(), inst.isDoNotTouch(),
                                          inst.getRegion().getName() if inst.getRegion() else "",
                                          inst.getGroup().getName() if inst.getGroup() else "")
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        found[("net", net.getName())] = (net.getSigType(), net.isSpecial(), net.isDoNotTouch(),
                                        rule.getName() if rule else "", net.getWireType(),
                                        tuple(sorted(term_name(term) for term in net.getITerms())),
                                        tuple(sorted(term_name(term) for term in net.getBTerms())))
    for region in block.getRegions():
        found[("region", region.getName())] = (region.getRegionType(),
                                              tuple((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                                    for box in region.getBoundaries()))
    for group in block.getGroups():
        found[("group", group.getName())] = (group.getType(),
                                            tuple(sorted(inst.getName() for inst in group.getInsts())))
    for via in block.getVias():
        found[("via", via.getName())] = tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                                      box.xMax(), box.yMax()) for box in via.getBoxes()))
    for rule in block.getNonDefaultRules():
        layer_rules = [rule.getLayerRule(layer) for layer in block.getDataBase().getTech().getLayers()]
        found[("rule", rule.getName())] = tuple((layer_rule.getLayer().getName(), layer_rule.getWidth(),
                                                 layer_rule.getSpacing())
                                                for layer_rule in layer_rules if layer_rule is not None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", help="file of the nets that may differ, one a line")
    parser.add_argument("--report", help="file for the full lists")
    parser.add_argument("--neighbours", type=int, metavar="DBU",
                        help="count the nets with a box within DBU of a changed net's box on its layer")
    arguments = parser.parse_args()
    start = time.time()

    # Read the databases and the changed nets
    allowed = set()
    if arguments.changed:
        if not os.path.isfile(arguments.changed):
            fail(f"cannot read {arguments.changed}")
        with open(arguments.changed) as stream:
            allowed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
        if not allowed:
            fail(f"{arguments.changed} names no net")
    log(f"reading {arguments.before}")
    before = read_database(arguments.before).getChip().getBlock()
    log(f"reading {arguments.after}")
    after = read_database(arguments.after).getChip().getBlock()
    tech = before.getDataBase().getTech()

    # Compare the wires of every net
    names = sorted({net.getName() for net in before.getNets()} | {net.getName() for net in after.getNets()})
    log(f"comparing the wires of {len(names)} nets")
    differing = []
    rewritten = []
    same = 0
    for name in names:
        first = before.findNet(name)
        second = after.findNet(name)
        wires = [net.getWire() if net is not None else None for net in (first, second)]
        specials = [special_shapes(net) if net is not None else [] for net in (first, second)]
        if all(wire is None for wire in wires):
            wire_same, shape_same = True, True
        elif any(wire is None for wire in wires):
            wire_same, shape_same = False, False
        else:
            wire_same = wire_records(wires[0]) == wire_records(wires[1])
            shape_same = wire_same or wire_shapes(wires[0], tech) == wire_shapes(wires[1], tech)
        if specials[0] != specials[1]:
            wire_same, shape_same = False, False
        if not shape_same:
            shapes = [(wire_shapes(wire, tech) if wire is not None else []) + special
                      for wire, special in zip(wires, specials)]
            where = "" if first is not None and second is not None else \
                (" (only after)" if first is None else " (only before)")
            lost = [shape for shape in shapes[0] if shape not in shapes[1]]
            gained = [shape for shape in shapes[1] if shape not in shapes[0]]
            dbu = before.getDbUnitsPerMicron()
            lengths = [wire.getLength() / dbu if wire is not None else 0.0 for wire in wires]
            text = f"{name}{where}: {len(shapes[0])} shapes before, {len(shapes[1])} after, " \
                   f"{len(lost)} only before, {len(gained)} only after, " \
                   f"wire length {lengths[0]:.3f} um before, {lengths[1]:.3f} um after"
            if 0 < len(lost) <= 2 and 0 < len(gained) <= 2:
                text += f", {lost} became {gained}"
            differing.append((name, text))
        elif not wire_same:
            rewritten.append(name)
        else:
            same += 1

    # Compare the rest of the databases
    first = attributes(before)
    second = attributes(after)
    others = []
    for key in sorted(set(first) | set(second), key=str):
        if first.get(key) == second.get(key):
            continue
        kind, name = key
        if kind == "net" and name in allowed:
            continue
        if kind == "cell":
            inst = after.findInst(name) or before.findInst(name)
            if any(term.getNet() is not None and term.getNet().getName() in allowed for term in inst.getITerms()):
                continue
        others.append(f"{kind} {name}: {first.get(key)} before, {second.get(key)} after")

    # Count the neighbours of the changed nets
    # A net counts when one of its boxes, grown by the distance, meets a changed net's box on the
    # same layer in the second database. Vias count by their bounding box on their cut layer.
    neighbours = None
    if arguments.neighbours is not None and allowed:
        def boxes(net):
            found = []
            if net.getWire() is not None:
                for shape in wire_shapes(net.getWire(), tech):
                    if shape[0] == "box":
                        found.append(shape[1:])
                    else:
                        via = tech.findVia(shape[1]) if shape[0] == "tech_via" else after.findVia(shape[1])
                        for box in via.getBoxes():
                            found.append((box.getTechLayer().getName(), box.xMin() + shape[2], box.yMin() + shape[3],
                                          box.xMax() + shape[2], box.yMax() + shape[3]))
            return found
        reach = arguments.neighbours
        targets = [box for name in allowed if after.findNet(name) is not None for box in boxes(after.findNet(name))]
        if not targets:
            fail("the changed nets have no wires in the second database, so they have no neighbours to count")
        area = (min(box[1] for box in targets) - reach, min(box[2] for box in targets) - reach,
                max(box[3] for box in targets) + reach, max(box[4] for box in targets) + reach)
        neighbours = set()
        for net in after.getNets():
            if net.getName() in allowed or net.getWire() is None or net.isSpecial():
                continue
            for box in boxes(net):
                if box[1] > area[2] or box[3] < area[0] or box[2] > area[3] or box[4] < area[1]:
                    continue
                if any(box[0] == target[0] and box[1] - reach <= target[3] and target[1] <= box[3] + reach
                       and box[2] - reach <= target[4] and target[2] <= box[4] + reach for target in targets):
                    neighbours.add(net.getName())
                    break

    # Report
    unexpected = [line for name, line in differing if name not in allowed]
    listed = [name for name, line in differing if name in allowed]
    lines = [f"before {arguments.before}", f"after  {arguments.after}",
             f"{len(names)} nets: {same} with the same wires, {len(rewritten)} written again with the same shapes, "
             f"{len(differing)} with other shapes"]
    lines += [f"  differs: {line}" for name, line in differing]
    lines += [f"  same shapes, written again: {name}" for name in rewritten]
    lines += [f"  other difference: {line}" for line in others]
    if neighbours is not None:
        moved = sorted(name for name, line in differing if name in neighbours)
        lines.append(f"{len(neighbours)} nets have a box within {arguments.neighbours} database units of a changed "
                     f"net's box on its layer, {len(moved)} of them with other shapes")
    if arguments.changed:
        lines.append(f"{len(listed)} of the {len(allowed)} changed nets differ, "
                     f"{len(unexpected)} other nets differ, {len(others)} other differences")
        lines += [f"  changed net without a difference: {name}" for name in sorted(allowed - set(listed))]
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
            for name in sorted(neighbours or []):
                stream.write(f"  neighbour: {name}\n")
    for line in lines[:60]:
        log(line)
    if len(lines) > 60:
        log(f"... {len(lines) - 60} more lines in {arguments.report}")
    log(f"compared in {time.time() - start:.0f} s")
    if arguments.changed and (unexpected or others):
        fail(f"{len(unexpected)} nets outside {arguments.changed} have other shapes, "
             f"{len(others)} other differences")
    if not arguments.changed and (differing or others):
        fail(f"{len(differing)} nets have other shapes, {len(others)} other differences")
    log("PASS")


main()
