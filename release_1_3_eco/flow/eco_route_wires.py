# Held and changed wires of the metal-only routing step

# flow/eco_route_changed.tcl runs this under openroad -python in two steps of their own.
# hold: copy the input database to a scratch database in which every net but the changed ones
#   is special, with its wire redrawn as special wires, so that the router takes it as fixed.
# splice: copy the changed nets' wires from the routed scratch database into a fresh copy of
#   the input database, check them, and write the output.
# Settings come from the environment, as ECO_ROUTE_INPUT, ECO_ROUTE_NETS, ECO_ROUTE_SCRATCH,
# ECO_ROUTE_ROUTED, ECO_ROUTE_OUTPUT and ECO_ROUTE_REPORT.
import os
import sys
import time

import odb


def log(text):
    print(f"eco_route: {text}", flush=True)


def fail(text):
    log(f"error: {text}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if value == "":
        fail(f"{name} is not set")
    return value


def read_database(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return database


def read_names(path):
    if not os.path.isfile(path):
        fail(f"cannot read the net list {path}")
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            name = line.strip()
            if name == "" or name.startswith("#"):
                continue
            if len(name.split()) != 1:
                fail(f"{path} line {number} is not one net name: {line.rstrip()}")
            names.append(name)
    if not names:
        fail(f"{path} names no net")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return names


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


# Opcodes of a wire, with the block objects that they name
# The opcode numbers are those of dbWireOpcode.h under its mask 0x1F: WOP_VIA (7), WOP_ITERM (9),
# WOP_BTERM (10), WOP_COLOR (16) and WOP_VIACOLOR (17). Layers and rules keep their numbers,
# since both databases hold the input's technology and rules.
def raw_entries(wire, block):
    entries = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        value = wire.getData(index)
        if opcode & 0x1F == 7:
            value = odb.dbVia.getVia(block, value).getName()
        elif opcode & 0x1F == 9:
            value = term_name(odb.dbITerm.getITerm(block, value))
        elif opcode & 0x1F == 10:
            value = term_name(odb.dbBTerm.getBTerm(block, value))
        entries.append((opcode, value))
    return entries


# Stop on mask colours, which neither the held nets' special wires nor the copy carry
# The router writes a colour of 0, no mask, after each via, and the encoder repeats it.
def check_colours(wire):
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F in (16, 17) and wire.getData(index) != 0:
            fail(f"wire of {wire.getNet().getName()} carries mask colours, which this step does not copy")


# Decode a wire into records that name every object
# A junction record holds the position of the record that it branches from, so two wires
# compare equal whatever the data indices of their encodings.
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
            kind = {decoder.JUNCTION: "junction", decoder.SHORT: "short", decoder.VWIRE: "virtual"}[opcode]
            value = decoder.getJunctionValue()
            if value not in position:
                fail(f"wire of {wire.getNet().getName()} branches from index {value}, which holds no point or via")
            records.append((kind, position[value], decoder.getLayer().getName(), decoder.getWireType()))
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
            records.append(("rule", owner.getName() if owner is not None else "", rule.getLayer().getName()))
        else:
            fail(f"wire of {wire.getNet().getName()} holds opcode {opcode}, which this step does not read")
    return records


# List a wire's shapes
# Segments and vias come from odb's own path iterator. It leaves out patches, so they are taken
# from the decoder, each on the layer of the point before it. A via is listed by its kind, name
# and origin, every other shape as a box on its layer.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.getTechVia() is not None:
                shapes.append(("tech_via", shape.getTechVia().getName(), item.point.getX(), item.point.getY()))
            elif shape.getVia() is not None:
                shapes.append(("block_via", shape.getVia().getName(), item.point.getX(), item.point.getY()))
            else:
                shapes.append(("box", shape.getTechLayer().getName(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            point = None
        elif opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == decoder.RECT:
            if point is None:
                fail(f"wire of {wire.getNet().getName()} has a patch before any point of its path")
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            shapes.append(("box", decoder.getLayer().getName(),
                           point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return shapes


# Check the shapes against odb's length of the wire
# dbWire.getLength sums the shapes of odb's other iterator, patches included.
def check_shapes(wire, shapes):
    length = 0
    for shape in shapes:
        if shape[0] == "box":
            length += abs((shape[4] - shape[2]) - (shape[5] - shape[3]))
    if length != wire.getLength():
        fail(f"shapes of {wire.getNet().getName()} add up to {length}, odb reads {wire.getLength()}")


# Boxes of each via by layer, offset to its origin
def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


def find_via(block, tech, kind, name):
    via = tech.findVia(name) if kind == "tech_via" else block.findVia(name)
    if via is None:
        fail(f"{kind.replace('_', ' ')} {name} is missing")
    return via


# Make the held nets special with their shapes as special wires
def hold():
    start = time.time()
    input_path = setting("ECO_ROUTE_INPUT")
    scratch_path = setting("ECO_ROUTE_SCRATCH")
    names = read_names(setting("ECO_ROUTE_NETS"))
    log(f"reading {input_path}")
    database = read_database(input_path)
    block = database.getChip().getBlock()
    tech = database.getTech()

    # Check the changed nets
    changed = set()
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} is not in {input_path}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail(f"changed net {name} is a special or supply net")
        if net.getWire() is not None:
            fail(f"changed net {name} still has a wire, which the edit must destroy")
        if net.getSWires():
            fail(f"changed net {name} has special wires")
        changed.add(name)
    log(f"{len(changed)} changed nets to route")

    # Redraw every other net's wire as special wires
    # A box whose sides are both odd would stop the router (DRT-0102), so it is drawn as two
    # overlapping boxes of even width. A special box without a shape type gets extended ends in
    # the router, so each box is a STRIPE, which it reads at its true size. The held nets' guides
    # are cleared, since the router reads the guides of special nets too and stops on each whose
    # pins they do not reach (DRT-0218), as it did on release 1.2's guides in the toy edit.
    held = 0
    already = 0
    unwired = 0
    boxes = 0
    vias = 0
    split = 0
    for net in block.getNets():
        if net.getName() in changed:
            continue
        if net.isSpecial():
            already += 1
            continue
        net.clearGuides()
        wire = net.getWire()
        if wire is None:
            unwired += 1
            net.setSpecial()
            continue
        check_colours(wire)
        shapes = wire_shapes(wire)
        check_shapes(wire, shapes)
        special = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] != "box":
                odb.dbSBox_create(special, find_via(block, tech, *shape[:2]), shape[2], shape[3], "STRIPE")
                vias += 1
                continue
            layer = tech.findLayer(shape[1])
            x1, y1, x2, y2 = shape[2:]
            if (x2 - x1) % 2 == 1 and (y2 - y1) % 2 == 1:
                odb.dbSBox_create(special, layer, x1, y1, x2 - 1, y2, "STRIPE")
                odb.dbSBox_create(special, layer, x2 - 2, y1, x2, y2, "STRIPE")
                split += 1
                boxes += 2
            else:
                odb.dbSBox_create(special, layer, x1, y1, x2, y2, "STRIPE")
                boxes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    log(f"{held} held nets drawn as {boxes} special boxes and {vias} special vias, {split} boxes of odd sides split")
    log(f"{already} nets were special already, {unwired} nets without wires made special as they are")

    # Clear the pin access points
    # With the held nets special the router computes pin access again, and on release 1.2's
    # points it then stopped with a segmentation fault in dbITerm::setAccessPoint while it wrote
    # the new ones back (toy edit). The scratch database therefore starts without any.
    indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for index in indices:
            master.clearPinAccess(index)
    for inst in block.getInsts():
        for term in inst.getITerms():
            term.clearPrefAccessPoints()
    log(f"pin access points of {len(masters)} masters in {len(indices)} patterns cleared")
    odb.write_db(database, scratch_path)
    log(f"scratch database written to {scratch_path} in {time.time() - start:.0f} s")


# Re-encode a wire from its records
def encode(wire, records, block, tech):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    made = {}
    index = 0
    while index < len(records):
        record = records[index]
        kind = record[0]
        rule = None
        if kind in ("path", "junction", "short", "virtual") and index + 1 < len(records) \
                and records[index + 1][0] == "rule":
            rule = layer_rule(block, tech, records[index + 1])
        if kind == "path":
            layer = tech.findLayer(record[1])
            if rule is None:
                encoder.newPath(layer, record[2])
            else:
                encoder.newPath(layer, record[2], rule)
        elif kind == "junction":
            if rule is None:
                encoder.newPath(made[record[1]], record[3])
            else:
                encoder.newPath(made[record[1]], record[3], rule)
        elif kind == "short":
            layer = tech.findLayer(record[2])
            if rule is None:
                encoder.newPathShort(made[record[1]], layer, record[3])
            else:
                encoder.newPathShort(made[record[1]], layer, record[3], rule)
        elif kind == "virtual":
            layer = tech.findLayer(record[2])
            if rule is None:
                encoder.newPathVirtualWire(made[record[1]], layer, record[3])
            else:
                encoder.newPathVirtualWire(made[record[1]], layer, record[3], rule)
        elif kind == "rule":
            pass
        elif kind == "point":
            if len(record) == 3:
                made[index] = encoder.addPoint(record[1], record[2])
            else:
                made[index] = encoder.addPoint(record[1], record[2], record[3], 0)
        elif kind == "tech_via":
            made[index] = encoder.addTechVia(tech.findVia(record[1]))
        elif kind == "block_via":
            made[index] = encoder.addVia(block.findVia(record[1]))
        elif kind == "rect":
            encoder.addRect(*record[1:])
        elif kind == "iterm":
            encoder.addITerm(block.findITerm(record[1]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(record[1]))
        index += 1
    encoder.end()


def layer_rule(block, tech, record):
    name, layer_name = record[1], record[2]
    layer = tech.findLayer(layer_name)
    if name == "":
        fail(f"a wire uses a layer rule of {layer_name} outside any non-default rule")
    rule = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if rule is None or rule.getLayerRule(layer) is None:
        fail(f"non-default rule {name} has no rule for {layer_name} in the output")
    return rule.getLayerRule(layer)


# Give the output the router's block vias that the changed wires use
# A via of the same name must have the same boxes, or the wires would change shape.
def copy_block_via(source_via, block, tech):
    def boxes(via):
        return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes())
    name = source_via.getName()
    target = block.findVia(name)
    if target is not None:
        if boxes(target) != boxes(source_via):
            fail(f"block via {name} differs between the routed scratch database and the input")
        return False
    target = odb.dbVia_create(block, name)
    for layer_name, x1, y1, x2, y2 in boxes(source_via):
        odb.dbBox_create(target, tech.findLayer(layer_name), x1, y1, x2, y2)
    target.setDefault(source_via.isDefault())
    return True


# Pin boxes of a terminal by layer
def term_boxes(term):
    found = []
    if isinstance(term, odb.dbITerm):
        shapes = odb.dbITermShapeItr()
        shape = odb.dbShape()
        shapes.begin(term)
        while shapes.next(shape):
            if not shape.isVia() and shape.getTechLayer() is not None:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    else:
        for pin in term.getBPins():
            for box in pin.getBoxes():
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def touching(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


# Count the pieces that a net's wire and pins form
# Each shape is a node, a via one node over all its layers, and each terminal one node over all
# its pin boxes. Nodes join where boxes of one layer touch or overlap.
def net_pieces(net, shapes, block, tech):
    nodes = []
    for shape in shapes:
        if shape[0] != "box":
            nodes.append(via_boxes(find_via(block, tech, *shape[:2]), shape[2], shape[3]))
        else:
            nodes.append([shape[1:]])
    terms = list(net.getITerms()) + list(net.getBTerms())
    for term in terms:
        nodes.append(term_boxes(term))
    parent = list(range(len(nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) == root(second):
                continue
            if any(touching(a, b) for a in nodes[first] for b in nodes[second]):
                parent[root(first)] = root(second)
    return len({root(node) for node in range(len(nodes))}), len(terms)


# Copy the changed nets' wires into a fresh copy of the input
def splice():
    start = time.time()
    input_path = setting("ECO_ROUTE_INPUT")
    routed_path = setting("ECO_ROUTE_ROUTED")
    output_path = setting("ECO_ROUTE_OUTPUT")
    report_path = setting("ECO_ROUTE_REPORT")
    names = read_names(setting("ECO_ROUTE_NETS"))
    log(f"reading {input_path} and {routed_path}")
    target = read_database(input_path)
    source = read_database(routed_path)
    block = target.getChip().getBlock()
    tech = target.getTech()
    source_block = source.getChip().getBlock()
    source_tech = source.getTech()

    lines = []
    layer_use = {}
    via_use = {}
    created_vias = 0
    unrouted = []
    for name in names:
        net = block.findNet(name)
        routed = source_block.findNet(name)
        if net is None or routed is None:
            fail(f"changed net {name} is missing from the input or the routed scratch database")
        if net.getWire() is not None:
            fail(f"changed net {name} has a wire in the input")
        terms = len(net.getITerms()) + len(net.getBTerms())
        if routed.getWire() is None:
            if terms >= 2:
                fail(f"changed net {name} of {terms} terminals has no wire after routing")
            unrouted.append(name)
            lines.append(f"net {name}: {terms} terminal, nothing to route")
            continue

        # Copy the wire
        check_colours(routed.getWire())
        records = wire_records(routed.getWire())
        for record in records:
            if record[0] == "block_via":
                created_vias += copy_block_via(source_block.findVia(record[1]), block, tech)
        encode(odb.dbWire_create(net), records, block, tech)

        # Check the copy against the routed wire
        if wire_records(net.getWire()) != records:
            fail(f"wire of {name} decodes differently after the copy")
        if raw_entries(net.getWire(), block) != raw_entries(routed.getWire(), source_block):
            fail(f"wire of {name} is encoded differently after the copy")
        shapes = wire_shapes(net.getWire())
        check_shapes(net.getWire(), shapes)
        if sorted(shapes) != sorted(wire_shapes(routed.getWire())):
            fail(f"wire of {name} has other shapes after the copy")
        pieces, terms = net_pieces(net, shapes, block, tech)
        if pieces != 1:
            fail(f"wire of {name} and its {terms} terminals form {pieces} pieces, so the net is open")

        # Copy the guides
        net.clearGuides()
        for guide in routed.getGuides():
            box = guide.getBox()
            via_layer = guide.getViaLayer()
            copy = odb.dbGuide_create(net, tech.findLayer(guide.getLayer().getName()),
                                      tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                                      odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                      guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            copy.setIsJumper(guide.isJumper())

        # Count the layers
        counts = {}
        for shape in shapes:
            if shape[0] != "box":
                via = find_via(block, tech, *shape[:2])
                cut = via.getBottomLayer().getUpperLayer().getName()
                via_use[cut] = via_use.get(cut, 0) + 1
                counts[cut] = counts.get(cut, 0) + 1
            else:
                length = max(shape[4] - shape[2], shape[5] - shape[3])
                total = layer_use.setdefault(shape[1], [0, 0])
                total[0] += 1
                total[1] += length
                counts[shape[1]] = counts.get(shape[1], 0) + 1
        summary = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
        lines.append(f"net {name}: {terms} terminals, {len(shapes)} shapes ({summary}), one piece")

    # Write the output
    odb.write_db(target, output_path)
    dbu = block.getDbUnitsPerMicron()
    lines.append("")
    lines.append("layer  boxes  long sides um")
    for layer in sorted(layer_use):
        lines.append(f"{layer:6} {layer_use[layer][0]:5d}  {layer_use[layer][1] / dbu:13.3f}")
    lines.append("")
    lines.append("cut    vias")
    for cut in sorted(via_use):
        lines.append(f"{cut:6} {via_use[cut]:5d}")
    lines.append("")
    lines.append(f"{len(names) - len(unrouted)} changed nets copied, {len(unrouted)} with one terminal left without wires, "
                 f"{created_vias} block vias added")
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    log(f"output written to {output_path} in {time.time() - start:.0f} s")


if len(sys.argv) != 2 or sys.argv[1] not in ("hold", "splice"):
    fail("give the step, hold or splice")
if sys.argv[1] == "hold":
    hold()
else:
    splice()
