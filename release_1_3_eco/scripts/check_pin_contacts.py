# Wire ends on pins away from their access points

import argparse
import collections
import math
import os
import sys

import odb

# A wire of a kept net that ends on its pin's shape, truncated, at a point that is not one of
# the pin's access points, stops the detailed router with DRT-1231 in any search and repair
# worker whose box holds that end and none of the access points. Such ends are left where a
# worker's box edge cut a wire on a pin. Vias on a pin are judged the same way.


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=os.environ.get("CHECK_DB"))
    parser.add_argument("--near", default=os.environ.get("CHECK_NEAR", ""),
                        help="judge only pins within --reach um of cells whose names begin with this prefix")
    parser.add_argument("--reach", type=float, default=float(os.environ.get("CHECK_REACH", "20")))
    parser.add_argument("--report", default=os.environ.get("CHECK_REPORT"))
    parser.add_argument("--nets", default=os.environ.get("CHECK_NETS"),
                        help="file to list the nets to route again, one a line")
    arguments = parser.parse_args([] if os.environ.get("CHECK_DB") else None)
    if not arguments.db:
        sys.exit("pin_contact_check: no database given (--db or CHECK_DB)")
    return arguments


MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


def pin_shapes(block):
    # Shapes of every signal pin on each layer, with the pin's access points
    shapes = collections.defaultdict(list)
    points = collections.defaultdict(list)
    for access_point in block.getAccessPoints():
        if access_point.getMPin() is None:
            continue
        points[access_point.getMPin().getId(), access_point.getMPin().getMaster().getName()].append(access_point)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        x, y = inst.getLocation()
        orient = inst.getOrient()
        if orient not in MIRRORS:
            sys.exit(f"pin_contact_check: {inst.getName()} has orientation {orient}, which the check does not handle")
        flip_x, flip_y = MIRRORS[orient]
        width, height = master.getWidth(), master.getHeight()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                access = [(x + ap.getPoint()[0], y + ap.getPoint()[1], ap.getLayer().getName())
                          for ap in points[mpin.getId(), master.getName()]]
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    x0, x1 = (width - box.xMax(), width - box.xMin()) if flip_x else (box.xMin(), box.xMax())
                    y0, y1 = (height - box.yMax(), height - box.yMin()) if flip_y else (box.yMin(), box.yMax())
                    rect = odb.Rect(x + x0, y + y0, x + x1, y + y1)
                    shapes[net.getId()].append((layer.getName(), rect, iterm, access))
    return shapes


def wire_contacts(net):
    # Truncated segment ends and vias of a net's wire, with their layers
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    contacts = []
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                point = list(decoder.getPoint()[:2]) + [None]
            else:
                point = decoder.getPoint_ext()
            if previous is not None:
                if previous[2] == 0 and previous[3]:
                    contacts.append(("start", layer, previous[0], previous[1]))
                if point[2] == 0:
                    contacts.append(("end", layer, point[0], point[1]))
            previous = (point[0], point[1], point[2], previous is None)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if previous is not None:
                contacts.append(("via", via.getBottomLayer().getName(), previous[0], previous[1]))
                contacts.append(("via", via.getTopLayer().getName(), previous[0], previous[1]))
            layer = via.getTopLayer().getName()
    return contacts


def cutting_line(lines, point, access):
    # The first grid line that a worker box can end on with the point inside and every access point outside
    xs = [ap[0] for ap in access]
    ys = [ap[1] for ap in access]
    for axis, coordinate, values in (("x", point[0], xs), ("y", point[1], ys)):
        for line in lines[axis]:
            if coordinate <= line < min(values) or max(values) < line <= coordinate:
                return axis, line
    return None


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    print(f"pin_contact_check: reading {arguments.db}")
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("pin_contact_check: the database has no gcell grid, so worker boxes are unknown")
    lines = {"x": sorted(grid.getGridX()), "y": sorted(grid.getGridY())}
    dbu = block.getDbUnitsPerMicron()
    print(f"pin_contact_check: gcell grid of {len(lines['x'])} x {len(lines['y'])} lines, "
          f"{sum(1 for _ in block.getAccessPoints())} access points")
    shapes = pin_shapes(block)

    # Find the cells that the check is limited to
    near = []
    if arguments.near:
        near = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(arguments.near)]
        if not near:
            sys.exit(f"pin_contact_check: no cell named {arguments.near}* in the database")
        print(f"pin_contact_check: judging pins within {arguments.reach:g} um of {len(near)} cells named {arguments.near}*")
    reach = arguments.reach * dbu
    buckets = collections.defaultdict(list)
    for box in near:
        buckets[int((box.xMin() + box.xMax()) // 2 // reach), int((box.yMin() + box.yMax()) // 2 // reach)].append(box)

    def is_near(point):
        if not arguments.near:
            return True
        column, row = int(point[0] // reach), int(point[1] // reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for box in buckets.get((column + dx, row + dy), []):
                    if math.hypot((box.xMin() + box.xMax()) // 2 - point[0], (box.yMin() + box.yMax()) // 2 - point[1]) <= reach:
                        return True
        return False

    # Check that every preferred access point lies on its own pin
    unplaced = 0
    checked = 0
    for net_shapes in shapes.values():
        seen = set()
        for layer, rect, iterm, access in net_shapes:
            if iterm.getId() in seen:
                continue
            seen.add(iterm.getId())
            for ap in iterm.getPrefAccessPoints():
                x, y = iterm.getInst().getLocation()
                point = (x + ap.getPoint()[0], y + ap.getPoint()[1])
                checked += 1
                if not any(shape_layer == ap.getLayer().getName() and shape_rect.intersects(odb.Point(*point))
                           for shape_layer, shape_rect, shape_iterm, _ in net_shapes if shape_iterm.getId() == iterm.getId()):
                    unplaced += 1
    if checked == 0:
        sys.exit("pin_contact_check: no preferred access point in the database, so pin access was never written")
    if unplaced:
        sys.exit(f"pin_contact_check: {unplaced} of {checked} preferred access points lie off their pins, "
                 "so access points are not read as the router wrote them")
    print(f"pin_contact_check: {checked} preferred access points read, each on its own pin")

    # Judge every wire contact on a pin of its own net
    hazards = []
    off_point = 0
    contacts_on_pins = 0
    nets_judged = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getId() not in shapes:
            continue
        nets_judged += 1
        for kind, layer, x, y in wire_contacts(net):
            for shape_layer, rect, iterm, access in shapes[net.getId()]:
                if shape_layer != layer or not rect.intersects(odb.Point(x, y)):
                    continue
                contacts_on_pins += 1
                if (x, y, layer) in access:
                    break
                if not access:
                    hazards.append((net.getName(), iterm, kind, layer, x, y, None, "no access point"))
                    break
                off_point += 1
                line = cutting_line(lines, (x, y), access)
                if line is not None and is_near((x, y)):
                    nearest = min(access, key=lambda ap: abs(ap[0] - x) + abs(ap[1] - y))
                    hazards.append((net.getName(), iterm, kind, layer, x, y, nearest, line))
                break
    print(f"pin_contact_check: {nets_judged} routed nets, {contacts_on_pins} wire contacts on their own pins, "
          f"{off_point} away from every access point of the pin")

    # Report
    lines_out = [f"database {arguments.db}",
                 f"routed nets {nets_judged}, contacts on own pins {contacts_on_pins}, away from access points {off_point}",
                 f"hazards {len(hazards)}" + (f" within {arguments.reach:g} um of {arguments.near}*" if arguments.near else "")]
    for name, iterm, kind, layer, x, y, nearest, line in hazards:
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        where = f"({x / dbu:.3f}, {y / dbu:.3f}) on {layer}"
        if nearest is None:
            lines_out.append(f"  {name}: {kind} at {where} on {pin}, which has no access point")
        else:
            lines_out.append(f"  {name}: {kind} at {where} on {pin}, nearest access point "
                             f"({nearest[0] / dbu:.3f}, {nearest[1] / dbu:.3f}) on {nearest[2]}, "
                             f"cut off by the gcell line {line[0]} = {line[1] / dbu:.3f}")
    text = "\n".join(lines_out) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    if arguments.nets:
        with open(arguments.nets, "w") as stream:
            for name in sorted({hazard[0] for hazard in hazards}):
                stream.write(name + "\n")
    if hazards:
        print(f"pin_contact_check: FAIL, {len(hazards)} wire contacts can stop the detailed router with DRT-1231")
        sys.exit(1)
    print("pin_contact_check: PASS, every wire contact on a pin reaches an access point or shares a worker box with one")


if __name__ == "__main__":
    main()
