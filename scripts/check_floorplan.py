"""Hold a placed database and its flow settings to the floorplan and scan rules.

Run as: openroad -python -exit scripts/check_floorplan.py BLOCK DATABASE [SETTINGS]
SETTINGS defaults to flow/BLOCK/setup.tcl. Exits 1 on any violation.
"""

import re
import sys

import odb

SPINE_ORDER = ["vec_", "vec_req_", "adj_", "adj_req_", "msg_in_", "msg_out_", "cand_", "home_bound", "tile_idle"]
TILE_EAST = ("core_clk", "core_rst_n", "ring_")
TILE_WEST = ("scan_", "test_mode")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Tile orientations at the top: upper row mirrored about X, east half of each row about Y.
TILE_ORIENT = {0: "R0", 1: "R0", 2: "MY", 3: "MY", 4: "MX", 5: "MX", 6: "R180", 7: "R180"}

RULES = {
    "gse_tile": {"max_layer": "M6", "utilisation": (0.50, 0.78), "aspect": (1.8, 2.2), "start": (0.55, 0.61),
                 "rail_reach_um": 12.0},
    "lakeshore_gse": {"max_layer": "M7", "channel_um": 12.0, "rail_reach_um": 12.0},
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, rule, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def spine_group(name):
    base = name.split("[")[0]
    best = None
    for index, prefix in enumerate(SPINE_ORDER):
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            if best is None or len(prefix) > len(SPINE_ORDER[best]):
                best = index
    return best


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_settings(report, block, settings):
    rules = RULES[block]
    layer = settings.get("max_routing_layer")
    report.check(layer == rules["max_layer"], "routing layers",
                 f"top signal layer {layer}, the specification's is {rules['max_layer']}")
    for key in ("pin_layer_spine", "pin_layer_side"):
        if key in settings:
            report.check(layer_rank(settings[key]) <= layer_rank(rules["max_layer"]), "pin layers",
                         f"{key} {settings[key]} within {rules['max_layer']}")
    if "start" in rules:
        start = float(settings.get("target_utilisation", "0"))
        low, high = rules["start"]
        report.check(low <= start <= high, "starting utilisation", f"{start:.2f} in [{low}, {high}]")


def check_pins(report, block, max_layer):
    die = block.getDieArea()
    layers_ok = True
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            unplaced.append(bterm.getName())
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if layer_rank(shape.getTechLayer().getName()) > layer_rank(max_layer):
                    layers_ok = False
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:4]}")
    report.check(layers_ok, "pin layers", f"every signal pin on {max_layer} or below")
    return die


def check_tile(report, block, dbu):
    rules = RULES["gse_tile"]
    die = check_pins(report, block, rules["max_layer"])
    width = die.dx() / dbu
    height = die.dy() / dbu
    low, high = rules["aspect"]
    report.check(low <= width / height <= high, "outline", f"{width:.2f} x {height:.2f} um, ratio {width / height:.2f}")

    # Pin sides and spine order
    spine = []
    wrong_side = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            continue
        side = edge_of(box, die)
        if name.startswith(TILE_EAST):
            expected = "east"
        elif name.startswith(TILE_WEST):
            expected = "west"
        else:
            expected = "north"
            spine.append(((box.xMin() + box.xMax()) / 2, name))
        if side != expected:
            wrong_side.append(f"{name} on {side}")
    report.check(not wrong_side, "pin sides", f"{len(wrong_side)} misplaced {wrong_side[:4]}")
    spine.sort()
    groups = [spine_group(name) for _, name in spine]
    out_of_order = [spine[i][1] for i in range(1, len(groups)) if groups[i] < groups[i - 1]]
    report.check(not out_of_order, "spine order", f"{len(spine)} pins west to east, {len(out_of_order)} out of order {out_of_order[:4]}")
    vector_bits = [int(name[9:-1]) for _, name in spine if name.startswith("vec_data[")]
    report.check(vector_bits == sorted(vector_bits), "lane pin order", "vec_data bits ascend from the west end")

    # Utilisation and keep-out of the core margin
    core = block.getCoreArea()
    area = 0
    outside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            continue
        area += master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside += 1
    utilisation = area / (core.dx() * core.dy())
    low, high = rules["utilisation"]
    report.check(low <= utilisation <= high, "utilisation", f"{100 * utilisation:.1f}% of the core in [{100 * low:.0f}, {100 * high:.0f}]")
    report.check(outside == 0, "core keep-out", f"{outside} cells outside the core")

    # Lanes behind their vec_data bytes
    pin_x = {}
    for x, name in spine:
        if name.startswith("vec_data["):
            pin_x[int(name[9:-1])] = x
    lanes = {}
    for inst in block.getInsts():
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
        if match and inst.isPlaced():
            box = inst.getBBox()
            lanes.setdefault(int(match.group(1)), []).append((box.xMin() + box.xMax()) / 2)
    misplaced = []
    for lane, xs in sorted(lanes.items()):
        centre = sum(xs) / len(xs)
        first = pin_x.get(8 * lane)
        last = pin_x.get(8 * lane + 7)
        if first is None or last is None:
            continue
        column = (last - first) * 8 / 7
        if not (first - column <= centre <= last + column):
            misplaced.append(f"lane {lane} at {centre / dbu:.1f} um")
    report.check(lanes and not misplaced, "lane columns", f"{len(lanes)} lanes, {len(misplaced)} away from their pins {misplaced[:3]}")
    check_scan(report, block)


def check_scan(report, block):
    plain = 0
    open_enable = 0
    scan = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"DFF(HQN|HQ|LQN|LQ)x", name):
            plain += 1
        if name.startswith("SDFH"):
            scan += 1
            if inst.findITerm("SE").getNet() is None:
                open_enable += 1
    report.check(plain == 0, "scan flops", f"{scan} scan flops, {plain} without scan")
    report.check(open_enable == 0, "scan enable", f"{open_enable} scan flops with an open SE")


def check_rails(report, block, dbu, reach_um):
    """Every stretch of a cell row's supply rail lies within reach_um of a via up
    from M2, that is of a strap: a rail that the straps miss feeds its cells
    along the thin M1 and M2 rails from the nearest strap, however far."""
    worst = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report.check(False, "supply rails", f"no {name} net")
            continue
        rails = []
        vias = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    if via is not None and via.getBottomLayer().getName() == "M2":
                        vias.append(((wire.xMin() + wire.xMax()) // 2, (wire.yMin() + wire.yMax()) // 2))
                elif wire.getTechLayer().getName() == "M2" and wire.getWireShapeType() == "FOLLOWPIN":
                    rails.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
        if not rails:
            report.check(False, "supply rails", f"no {name} followpin rail on M2")
            continue
        by_row = {}
        for x, y in vias:
            by_row.setdefault(y, []).append(x)
        for x0, y0, x1, y1 in rails:
            xs = sorted(x for y, row in by_row.items() if y0 <= y <= y1 for x in row if x0 <= x <= x1)
            if not xs:
                reach = float("inf")
            else:
                gaps = [(b - a) / 2 for a, b in zip(xs, xs[1:])]
                reach = max([xs[0] - x0, x1 - xs[-1]] + gaps) / dbu
            worst.append((reach, name, y0 / dbu, x0 / dbu, x1 / dbu))
    worst.sort(reverse=True)
    bad = [entry for entry in worst if entry[0] > reach_um]
    shown = ", ".join(f"{n} at y {y:.2f} um ({x0:.1f} to {x1:.1f}): {r:.1f} um" for r, n, y, x0, x1 in bad[:4])
    report.check(bool(worst) and not bad, "supply rails",
                 f"{len(worst)} rail segments, farthest {worst[0][0] if worst else 0:.1f} um from a strap via, "
                 f"at most {reach_um}; {len(bad)} over {shown}")


def check_top(report, block, dbu):
    rules = RULES["lakeshore_gse"]
    die = check_pins(report, block, rules["max_layer"])
    tiles = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"(?:.*/)?u_tile(\d)", inst.getName())
        if match and inst.getMaster().isBlock():
            tiles[int(match.group(1))] = inst
    report.check(len(tiles) == 8, "tiles", f"{len(tiles)} of 8 placed")
    wrong = [f"u_tile{t} {tile.getOrient()}" for t, tile in sorted(tiles.items()) if tile.getOrient() != TILE_ORIENT[t]]
    report.check(not wrong, "tile orientations", f"{len(wrong)} wrong {wrong}")
    if len(tiles) != 8:
        return
    boxes = {t: tile.getBBox() for t, tile in tiles.items()}
    rows_ok = all(boxes[t].yMin() == boxes[0].yMin() for t in range(4)) and all(boxes[t].yMin() == boxes[4].yMin() for t in range(4, 8))
    report.check(rows_ok and boxes[4].yMin() > boxes[0].yMax(), "tile rows", "tiles 0-3 lower row, 4-7 upper row")
    channels = []
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        for west, east in zip(row, row[1:]):
            channels.append((boxes[east].xMin() - boxes[west].xMax()) / dbu)
    report.check(all(0 < c <= rules["channel_um"] for c in channels), "channels",
                 f"{min(channels):.2f} to {max(channels):.2f} um, at most {rules['channel_um']}")
    spine = (boxes[4].yMin() - boxes[0].yMax()) / dbu
    report.check(spine > 0, "spine", f"{spine:.1f} um between the rows")

    # Port sides
    wrong_side = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            continue
        side = edge_of(box, die)
        centre = (box.xMin() + box.xMax()) / 2
        if name.startswith("bank_"):
            width = {"bank_vec_data": 256, "bank_adj_data": 64, "bank_adj_req_vertex": 32,
                     "bank_vec_req_vertex": 32, "bank_adj_mask": 2}.get(name.split("[")[0], 1)
            bit = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
            tile = boxes[bit // width]
            if side != "south" or not (tile.xMin() <= centre <= tile.xMax()):
                wrong_side.append(f"{name} on {side} at {centre / dbu:.1f}")
        elif name.startswith(("ctl_", "ring_", "scan_", "test_mode")):
            if side != "west":
                wrong_side.append(f"{name} on {side}")
        elif name == "core_clk":
            middle = (die.xMin() + die.xMax()) / 2
            if side != "south" or abs(centre - middle) > 0.1 * die.dx():
                wrong_side.append(f"{name} on {side} at {centre / dbu:.1f}")
    report.check(not wrong_side, "port sides", f"{len(wrong_side)} misplaced {wrong_side[:4]}")
    check_scan(report, block)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    name = sys.argv[1]
    database = sys.argv[2]
    settings_path = sys.argv[3] if len(sys.argv) > 3 else f"flow/{name}/setup.tcl"
    report = Report()
    check_settings(report, name, read_settings(settings_path))
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if name == "gse_tile":
        check_tile(report, block, dbu)
    else:
        check_top(report, block, dbu)
    check_rails(report, block, dbu, RULES[name]["rail_reach_um"])
    print(f"{name}: {report.failures} floorplan rule(s) broken")
    sys.exit(1 if report.failures else 0)


main()
