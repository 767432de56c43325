import argparse
import os
import re
import sys

import odb
import openroad

# TARGETS
UTILIZATION_LIMIT = 0.53
UTILIZATION_TOLERANCE = 0.005  # placement rounding and late tap cells
CHANNEL_LIMIT_UM = 12.0
NOTCH_SHARE = 0.25
NOTCH_SHARE_TOLERANCE = 0.005
CHAIN_LIMIT = 400
CLOCK_CENTRE_TOLERANCE_UM = 2.0
LAYER_LIMIT = {"pse_engine": "M5", "pse_table": "M5", "pse_tile": "M7"}
SRAM_RULE = {"pse_engine": "face_logic", "pse_table": "face_to_face"}
TOP_EDGES = {
    "south": ["clk", "s_axis_*", "m_result_*"],
    "west": ["rst_n", "s_axil_*", "scan_*"],
}
ENGINE_ORIENTS = {"R0", "MX", "MY"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")


class Report:
    def __init__(self, level):
        self.level = level
        self.misses = 0
        self.failed = set()

    def miss(self, item, text):
        self.misses += 1
        self.failed.add(item)
        print(f"FAIL {self.level}: {item}: {text}")

    def ok(self, item, text):
        if item not in self.failed:
            print(f"ok   {self.level}: {item}: {text}")

    def unchecked(self, item, text):
        print(f"NOT CHECKED {self.level}: {item}: {text}")


# GEOMETRY
def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def outline_points(polygon):
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def notch_boxes(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def outline_edges(points):
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def notch_edges(points, notches):
    sides = []
    for x0, y0, x1, y1 in notches:
        sides += [(x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)]
    return [edge for edge in outline_edges(points) if any(on_edge(edge, side) for side in sides)]


def on_edge(shape, edge):
    x0, y0, x1, y1 = edge
    if x0 == x1:
        return shape[0] <= x0 <= shape[2] and shape[1] < y1 and shape[3] > y0
    return shape[1] <= y0 <= shape[3] and shape[0] < x1 and shape[2] > x0


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*"), plain) for pattern in patterns)


# SETTINGS
def read_settings(path, names):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"source {{{path}}}")
    values = {}
    for name in names:
        if design.evalTclString(f"info exists {name}") == "1":
            values[name] = design.evalTclString(f"set {name}")
    return values


# CHECKS
def check_utilization(report, block, dbu, level):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    if level == "pse_tile":
        core_area = area(outline_points(block.getCoreAreaPolygon()))
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isPlaced() and master.getType() not in ("CORE_SPACER",):
            used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    if level == "pse_tile":
        report.ok("utilization", f"{utilization:.1%} of the core with the partitions counted (no limit at the top)")
        return
    limit = UTILIZATION_LIMIT + UTILIZATION_TOLERANCE
    if utilization > limit:
        report.miss("utilization", f"{utilization:.2%} of the core, above {UTILIZATION_LIMIT:.0%} plus {UTILIZATION_TOLERANCE:.1%}")
    else:
        report.ok("utilization", f"{utilization:.2%} of the core")


def partition_boxes(block):
    return {inst.getName(): box(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()}


def check_channels(report, block, dbu):
    partitions = partition_boxes(block)
    if len(partitions) < 2:
        report.miss("channels", "fewer than two partitions are placed")
        return
    channels = []
    for first, a in partitions.items():
        for second, b in partitions.items():
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            else:
                continue
            if any(overlaps(gap, other) for name, other in partitions.items() if name not in (first, second)):
                continue
            channels.append((first, second, gap))
    for first, second, gap in channels:
        width = min(gap[2] - gap[0], gap[3] - gap[1]) / dbu
        if width > CHANNEL_LIMIT_UM:
            report.miss("channels", f"{first} to {second} is {width:.2f} um wide, above {CHANNEL_LIMIT_UM} um")
        strangers = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType().startswith("CORE_WELLTAP") or master.getType() == "CORE_ENDCAP":
                continue
            if not overlaps(box(inst.getBBox()), gap):
                continue
            if REPEATER.match(master.getName()) or inst.getGroup() is not None:
                continue
            strangers.append(inst.getName())
        if strangers:
            report.miss("channels", f"{len(strangers)} cells other than stations, repeaters and hold buffers "
                        f"between {first} and {second}, such as {strangers[0]}")
    report.ok("channels", f"{len(channels)} channels, widest "
              f"{max(min(g[2] - g[0], g[3] - g[1]) for _, _, g in channels) / dbu:.2f} um")


def check_notch(report, block, tech):
    points = outline_points(block.getDieAreaPolygon())
    notches = notch_boxes(points)
    if not notches:
        report.miss("notch", "the die is a rectangle, so the planned L outline is missing")
        return
    notch_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in notches)
    die = block.getDieArea()
    share = notch_area / ((die.xMax() - die.xMin()) * (die.yMax() - die.yMin()))
    if abs(share - NOTCH_SHARE) > NOTCH_SHARE_TOLERANCE:
        report.miss("notch", f"{share:.2%} of the bounding box, against {NOTCH_SHARE:.0%} "
                    f"within {NOTCH_SHARE_TOLERANCE:.1%}")
    found = []
    for row in block.getRows():
        if any(overlaps(box(row.getBBox()), notch) for notch in notches):
            found.append(f"row {row.getName()}")
    for inst in block.getInsts():
        if any(overlaps(box(inst.getBBox()), notch) for notch in notches):
            found.append(f"cell {inst.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if any(overlaps(box(shape), notch) for notch in notches):
                    found.append(f"supply wire of {net.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            bounds = wire.getBBox()
            if bounds and any(overlaps(box(bounds), notch) for notch in notches):
                found.append(f"wiring of {net.getName()}")
    for item in found[:10]:
        report.miss("notch", f"{item} lies in the notch")
    if len(found) > 10:
        report.miss("notch", f"{len(found) - 10} more objects lie in the notch")
    used_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING" and layer.getName() != "Pad"}
    covered = {name: [] for name in used_layers}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        name = shape.getTechLayer().getName()
        if name in covered:
            covered[name].append(box(shape))
    for name in sorted(used_layers):
        for notch in notches:
            if not any(o[0] <= notch[0] and o[1] <= notch[1] and o[2] >= notch[2] and o[3] >= notch[3] for o in covered[name]):
                report.miss("notch", f"no routing blockage on {name} covers the notch")
                break
    edges = notch_edges(points, notches)
    pins = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if any(on_edge(box(shape), edge) for edge in edges):
                    report.miss("notch", f"pin {bterm.getName()} is on a notch edge")
                    pins += 1
    report.ok("notch", f"{len(notches)} boxes, {share:.2%} of the bounding box, empty and blocked")


def pin_edge(shape, die):
    if shape[1] <= die[1]:
        return "south"
    if shape[3] >= die[3]:
        return "north"
    if shape[0] <= die[0]:
        return "west"
    if shape[2] >= die[2]:
        return "east"
    return None


def check_pins(report, block, tech, level, dbu):
    die = box(block.getDieArea())
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = bterm.getBPins()
        if not bpins:
            report.miss("pins", f"{name} is not placed")
            continue
        shape = bpins[0].getBoxes()[0]
        layer = shape.getTechLayer()
        edge = pin_edge(box(shape), die)
        count += 1
        if level == "pse_tile":
            planned = [side for side, patterns in TOP_EDGES.items() if matches(name, patterns)]
            if not planned:
                report.miss("pins", f"{name} has no planned edge")
            elif edge != planned[0]:
                where = f"on the {edge} edge" if edge else "off the die edge"
                report.miss("pins", f"{name} is {where}, planned {planned[0]}")
            direction = "VERTICAL" if edge in ("south", "north") else "HORIZONTAL"
            if layer.getDirection() != direction:
                report.miss("pins", f"{name} is on {layer.getName()}, which does not cross the {edge} edge")
            if name == "clk":
                centre = (shape.xMin() + shape.xMax()) / 2
                offset = abs(centre - (die[0] + die[2]) / 2) / dbu
                if offset > CLOCK_CENTRE_TOLERANCE_UM:
                    report.miss("pins", f"clk is {offset:.2f} um off the centre of the south edge")
        else:
            wanted = "M5" if edge in ("south", "north") else "M4"
            if edge is None:
                report.miss("pins", f"{name} is not on the die edge")
            elif layer.getName() != wanted:
                report.miss("pins", f"{name} on the {edge} edge is on {layer.getName()}, planned {wanted}")
    report.ok("pins", f"{count} signal pins read")


def pin_side(inst):
    bounds = box(inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return None
    return "west" if sum(xs) / len(xs) < (bounds[0] + bounds[2]) / 2 else "east"


def check_macros(report, block, level):
    if level == "pse_tile":
        for inst in block.getInsts():
            if inst.getMaster().getName() == "pse_engine" and inst.getOrient() not in ENGINE_ORIENTS:
                report.miss("macros", f"{inst.getName()} is placed {inst.getOrient()}, and engines may only be mirrored")
        engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pse_engine"]
        if len(engines) != 4:
            report.miss("macros", f"{len(engines)} engines placed, 4 planned")
        report.ok("macros", ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in engines))
        return
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    if not srams:
        report.miss("macros", "no SRAM is placed")
        return
    core = box(block.getCoreArea())
    for inst in srams:
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            report.miss("macros", f"{inst.getName()} is rotated ({inst.getOrient()})")
    rule = SRAM_RULE[level]
    for inst in srams:
        side = pin_side(inst)
        bounds = box(inst.getBBox())
        if rule == "face_logic":
            room_west = bounds[0] - core[0]
            room_east = core[2] - bounds[2]
            if (side == "west") != (room_west > room_east):
                report.miss("macros", f"{inst.getName()} has its pins on the {side}, away from the logic")
        else:
            partner = None
            for other in srams:
                if other is inst or pin_side(other) == side:
                    continue
                shared = min(bounds[3], box(other.getBBox())[3]) - max(bounds[1], box(other.getBBox())[1])
                facing = other.getBBox().xMin() >= bounds[2] if side == "east" else other.getBBox().xMax() <= bounds[0]
                if shared > 0 and facing:
                    partner = other
            if partner is None:
                report.miss("macros", f"{inst.getName()} has no SRAM facing its pins")
    report.ok("macros", f"{len(srams)} SRAMs, rule {rule}")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None
                  and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def scan_source(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return ("open", None)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return ("open", None)
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if FLOP.match(name):
            return ("flop", inst)
        if name.startswith("TIE"):
            return ("tie", None)
        if not REPEATER.match(name):
            return ("logic", inst)
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return ("open", None)


def check_scan(report, block, allow_unstitched):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        report.miss("scan", "no flop found")
        return
    if plain:
        report.miss("scan", f"{len(plain)} of {len(flops)} flops are not scan flops, such as {plain[0].getName()}")
    else:
        report.ok("scan", f"all {len(flops)} flops are scan flops")
    sources = {}
    for inst in flops:
        if SCAN_FLOP.match(inst.getMaster().getName()):
            sources[inst.getName()] = scan_source(inst.findITerm("SI"))
    waiting = sum(1 for kind, _ in sources.values() if kind in ("tie", "open"))
    if waiting:
        text = f"chains are not yet stitched ({waiting} of {len(sources)} scan inputs tied or open)"
        if allow_unstitched:
            report.unchecked("chains", text)
        else:
            report.miss("chains", text)
        return
    following = {}
    for name, (kind, source) in sources.items():
        if kind == "flop":
            following[source.getName()] = name
    heads = [name for name, (kind, _) in sources.items() if kind == "port"]
    longest = 0
    for head in heads:
        chain = [head]
        while chain[-1] in following and len(chain) <= len(sources):
            chain.append(following[chain[-1]])
        longest = max(longest, len(chain))
        if len(chain) > CHAIN_LIMIT:
            report.miss("chains", f"the chain from {sources[head][1]} holds {len(chain)} flops, above {CHAIN_LIMIT}")
        clocks = {clock_root(block.findInst(name).findITerm("CLK")) for name in chain}
        if len(clocks) > 1:
            report.miss("chains", f"the chain from {sources[head][1]} mixes clocks {sorted(str(c) for c in clocks)}")
    linked = sum(1 for kind, _ in sources.values() if kind in ("flop", "port"))
    if linked != len(sources):
        report.miss("chains", f"{len(sources) - linked} scan inputs are driven by logic")
    report.ok("chains", f"{len(heads)} chains, longest {longest} flops")


def check_layers(report, block, settings, level):
    limit = LAYER_LIMIT[level]
    setting = settings.get("max_routing_layer")
    if setting is None:
        report.miss("layers", "the flow settings give no max_routing_layer")
        return
    order = {f"M{n}": n for n in range(1, 10)}
    if order.get(setting, 99) > order[limit]:
        report.miss("layers", f"the flow routes signals up to {setting}, above {limit}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    if order.get(shape.getTechLayer().getName(), 0) > order[limit]:
                        above.add(bterm.getName())
    for name in sorted(above)[:10]:
        report.miss("layers", f"pin {name} is above {limit}")
    if level != "pse_tile":
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for shape in swire.getWires():
                        if not shape.isVia() and order.get(shape.getTechLayer().getName(), 0) > order[limit]:
                            report.miss("layers", f"{net.getName()} has a strap on {shape.getTechLayer().getName()}")
                            break
    report.ok("layers", f"signal routing set to {setting}, limit {limit}")


# LEVELS
def check_level(level, database, settings_file, allow_unstitched):
    report = Report(level)
    if not os.path.exists(settings_file):
        report.miss("settings", f"{settings_file} is missing")
        return report.misses
    settings = read_settings(settings_file, ["max_routing_layer"])
    if not os.path.exists(database):
        report.miss("database", f"{database} is missing")
        return report.misses
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report.miss("database", f"{database} holds no design")
        return report.misses
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        report.miss("database", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    check_utilization(report, block, dbu, level)
    if level == "pse_tile":
        check_notch(report, block, db.getTech())
        check_channels(report, block, dbu)
    check_pins(report, block, db.getTech(), level, dbu)
    check_macros(report, block, level)
    check_scan(report, block, allow_unstitched)
    check_layers(report, block, settings, level)
    return report.misses


def main():
    parser = argparse.ArgumentParser(description="Check placed databases against the floorplan and scan targets.")
    parser.add_argument("levels", nargs="*", default=["pse_engine", "pse_table", "pse_tile"])
    parser.add_argument("--odb", help="database to read instead of build/LEVEL/3_place.odb (one level only)")
    parser.add_argument("--settings", help="settings to read instead of flow/pd/LEVEL.cfg.tcl (one level only)")
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="report unstitched chains as not checked instead of failing")
    args = parser.parse_args()
    if (args.odb or args.settings) and len(args.levels) != 1:
        parser.error("--odb and --settings need exactly one level")
    misses = 0
    for level in args.levels:
        if level not in LAYER_LIMIT:
            print(f"FAIL {level}: level: unknown level")
            misses += 1
            continue
        database = args.odb or f"build/{level}/3_place.odb"
        settings = args.settings or f"flow/pd/{level}.cfg.tcl"
        misses += check_level(level, database, settings, args.allow_unstitched)
    print(f"floorplan check: {misses} misses")
    # openroad -python prints a traceback for SystemExit, so the status is
    # set by os._exit after a flush.
    sys.stdout.flush()
    os._exit(1 if misses else 0)


if __name__ == "__main__":
    main()
