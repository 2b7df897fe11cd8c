# Spare pins under other nets' wires

import argparse
import collections
import os
import re
import sys
import time

import odb

COVER_LAYERS = ("M1", "V1", "M2")
PIN_LAYERS = ("M1", "M2")
BUCKET = 1000
SPARE_GROUP = re.compile(r"^spare_(\d+_\d+|extra_\d+)_")
TIE_NET = re.compile(r"^spare_\w+_tie_(high|low)_net$")
TIE_CELL = re.compile(r"_tie_(high|low)$")
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


def log(text):
    print(f"check_spare_pins: {text}", flush=True)


def fail(text):
    print(f"FAIL check_spare_pins: {text}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--prefix", default="spare_", help="names of the spare cells")
    parser.add_argument("--report", help="file to list every covered pin")
    parser.add_argument("--names", type=int, default=10, help="covered spares named in the summary")
    return parser.parse_args()


def pin_shapes(inst):
    # Placed rectangles of each signal pin on M1 and M2
    master = inst.getMaster()
    orient = inst.getOrient()
    if orient not in MIRRORS:
        fail(f"{inst.getName()} has orientation {orient}, which the check does not handle")
    flip_x, flip_y = MIRRORS[orient]
    bbox = inst.getBBox()
    x, y = bbox.xMin(), bbox.yMin()
    width, height = master.getWidth(), master.getHeight()
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in PIN_LAYERS:
                    continue
                x0, x1 = (width - box.xMax(), width - box.xMin()) if flip_x else (box.xMin(), box.xMax())
                y0, y1 = (height - box.yMax(), height - box.yMin()) if flip_y else (box.yMin(), box.yMax())
                shapes.append((layer.getName(), x + x0, y + y0, x + x1, y + y1))
        if shapes:
            pins.append((iterm, shapes))
    return pins


def via_boxes(item, technology):
    # Layer boxes of a placed via, from its definition around its origin
    via = item.getTechVia() if technology else (item.getVia() if isinstance(item, odb.dbShape) else item.getBlockVia())
    if via is None:
        fail(f"a via at {item.getViaXY()} has no definition")
    x, y = item.getViaXY()
    return [(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()) for box in via.getBoxes()]


def buckets_of(x0, y0, x1, y1):
    for column in range(x0 // BUCKET, x1 // BUCKET + 1):
        for line in range(y0 // BUCKET, y1 // BUCKET + 1):
            yield column, line


# Runs under openroad -python -no_init -no_splash -exit, which provides odb
def main():
    arguments = parse_arguments()
    started = time.time()
    if not os.path.isfile(arguments.database):
        fail(f"no database at {arguments.database}")
    log(f"reading {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{arguments.database} holds no block")
    block = database.getChip().getBlock()

    # Collect the spares' pin shapes by bucket
    # A fix takes a spare's input off its tie and never moves a tie's output, so the tie cells'
    # pins are not judged.
    spares = [inst for inst in block.getInsts()
              if inst.getName().startswith(arguments.prefix) and not TIE_CELL.search(inst.getName())]
    if not spares:
        fail(f"no cell named {arguments.prefix}* in {arguments.database}")
    grid = collections.defaultdict(list)
    pins = []
    for inst in spares:
        for iterm, shapes in pin_shapes(inst):
            index = len(pins)
            net = iterm.getNet()
            group = SPARE_GROUP.match(inst.getName())
            own_ties = {f"spare_{group.group(1)}_tie_{level}_net" for level in ("high", "low")} if group else set()
            pins.append((inst.getName(), iterm.getMTerm().getName(), iterm.getIoType(),
                         net.getId() if net is not None else None, shapes, own_ties))
            for number, (layer, x0, y0, x1, y1) in enumerate(shapes):
                for key in buckets_of(x0, y0, x1, y1):
                    grid[key].append((index, number, x0, y0, x1, y1))
    log(f"{len(spares)} spares, {len(pins)} signal pins on {' and '.join(PIN_LAYERS)}")

    # Find other nets' shapes over the pins
    # A pin is covered where a wire or via of another net overlaps one of its rectangles. The tie
    # nets of the spare's own group are kept apart, because a fix that takes the spare off its tie
    # routes that tie net again and so holds none of its wire.
    covers = collections.defaultdict(set)
    own_tie_covers = collections.defaultdict(set)
    covered_shapes = collections.defaultdict(set)
    held_shapes = collections.defaultdict(set)
    checked = 0

    def judge(net, layer, x0, y0, x1, y1):
        nonlocal checked
        checked += 1
        for key in buckets_of(x0, y0, x1, y1):
            for index, number, px0, py0, px1, py1 in grid.get(key, ()):
                if pins[index][3] == net.getId():
                    continue
                if x0 < px1 and x1 > px0 and y0 < py1 and y1 > py0:
                    if net.getName() in pins[index][5]:
                        own_tie_covers[index].add((net.getName(), layer))
                    else:
                        covers[index].add((net.getName(), layer))
                    covered_shapes[index].add(number)
                    if not TIE_NET.match(net.getName()):
                        held_shapes[index].add(number)

    def near(x0, y0, x1, y1):
        return any(key in grid for key in buckets_of(x0, y0, x1, y1))

    routed = 0
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    nets = list(block.getNets())
    for number, net in enumerate(nets, 1):
        if number % 20000 == 0:
            log(f"{number} of {len(nets)} nets read")
        wire = net.getWire()
        if wire is not None:
            routed += 1
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if not near(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                        continue
                    if item.isVia():
                        boxes = via_boxes(item, item.getType() == item.TECH_VIA)
                    else:
                        boxes = [(item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax())]
                    for layer, x0, y0, x1, y1 in boxes:
                        if layer is not None and layer.getName() in COVER_LAYERS:
                            judge(net, layer.getName(), x0, y0, x1, y1)
        for special in net.getSWires():
            for box in special.getWires():
                if not near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    continue
                if box.isVia():
                    boxes = via_boxes(box, box.getTechVia() is not None)
                else:
                    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                for layer, x0, y0, x1, y1 in boxes:
                    if layer is not None and layer.getName() in COVER_LAYERS:
                        judge(net, layer.getName(), x0, y0, x1, y1)
    if routed == 0:
        fail(f"{arguments.database} has no routed net")
    tie_nets = {pin[3] for pin in pins if pin[3] is not None}
    wired = sum(1 for net in block.getNets() if net.getId() in tie_nets and net.getWire() is not None)
    if wired == 0:
        fail("no net on a spare pin is routed, so the database is not routed")
    log(f"{routed} routed nets, {checked} shapes on {', '.join(COVER_LAYERS)} near a spare pin judged")

    # Sum up by spare and by pin direction
    # An output with every horizontal bar covered is release 1.3's measure of a spare that a fix
    # holding every other wire cannot use. That measure left out the tie nets, which a fix routes
    # again, and is given both ways for comparison.
    blocked = collections.Counter()
    held = collections.Counter()
    masters = {inst.getName(): inst.getMaster().getName() for inst in spares}
    for index, (name, _, direction, _, shapes, _) in enumerate(pins):
        if direction != "OUTPUT":
            continue
        bars = [number for number, (layer, x0, y0, x1, y1) in enumerate(shapes) if layer == "M1" and x1 - x0 > y1 - y0]
        if bars and all(number in covered_shapes[index] for number in bars):
            blocked[masters[name]] += 1
        if bars and all(number in held_shapes[index] for number in bars):
            held[masters[name]] += 1
    covered_spares = collections.OrderedDict()
    by_direction = collections.Counter()
    for index in sorted(covers):
        name, pin, direction, _, _, _ = pins[index]
        covered_spares.setdefault(name, []).append(index)
        by_direction[direction] += 1
    report = [f"spare pin check of {arguments.database}",
              f"spares checked {len(spares)}, pins checked {len(pins)}",
              f"pins under another net's shape on {', '.join(COVER_LAYERS)}: {len(covers)} "
              f"({', '.join(f'{direction.lower()} {count}' for direction, count in sorted(by_direction.items())) or 'none'})",
              f"spares with a covered pin {len(covered_spares)}",
              f"pins under their own group's tie wires only {len(set(own_tie_covers) - set(covers))}, not counted, "
              f"since a fix that uses a spare routes its group's tie nets again",
              f"spares whose output has another net over each of its horizontal M1 bars {sum(blocked.values())}"
              f" ({', '.join(f'{master} {count}' for master, count in sorted(blocked.items())) or 'none'})",
              f"the same, not counting the spares' tie nets {sum(held.values())}"
              f" ({', '.join(f'{master} {count}' for master, count in sorted(held.items())) or 'none'})"]
    details = []
    for name, indices in covered_spares.items():
        for index in indices:
            _, pin, direction, _, _, _ = pins[index]
            nets = ", ".join(f"{net} on {layer}" for net, layer in sorted(covers[index]))
            details.append(f"  {name}/{pin} {direction.lower()}: {nets}")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report + details) + "\n")
    for line in report:
        log(line)
    for line in details[:arguments.names]:
        log(line.strip())
    log(f"took {time.time() - started:.0f} s")
    if covered_spares:
        first = " ".join(list(covered_spares)[:arguments.names])
        print(f"FAIL check_spare_pins: {len(covered_spares)} of {len(spares)} spares have a pin under another net's "
              f"wire or via, the first {first}")
        sys.exit(1)
    print(f"PASS check_spare_pins: no pin of the {len(spares)} spares lies under another net's wire or via "
          f"on {', '.join(COVER_LAYERS)}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
