# Counts the detailed router's violations in a report that detailed_route wrote
# (-output_drc, or one of its per-pass reports), by kind and layer, and by where
# each falls: over a hard block, within EDGE um of a hard block's outline, or in
# the top's own area; and lists the 25 um squares with the most of them.
# Run as: openroad -python -exit scripts/drc_summary.py DATABASE REPORT [EDGE]
# A report line that it cannot read stops it with an error.
import collections
import re
import sys

import odb

BIN_UM = 25.0


def read_report(path):
    """Returns (kind, layer, x0, y0, x1, y1) for each violation of the report."""
    violations = []
    kind = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            if text.startswith("srcs:") or text.startswith("congestion information"):
                continue
            match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text)
            if match is None or kind is None:
                raise SystemExit(f"drc_summary: cannot read line: {text}")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            violations.append((kind, match.group(5), x0, y0, x1, y1))
            kind = None
    return violations


def block_boxes(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin() / scale, box.yMin() / scale,
                          box.xMax() / scale, box.yMax() / scale))
    return boxes


def where(violation, boxes, edge):
    _, _, x0, y0, x1, y1 = violation
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    for name, bx0, by0, bx1, by1 in boxes:
        inner = min(x - bx0, bx1 - x, y - by0, by1 - y)
        if inner > edge:
            return "over a block"
        if inner >= -edge:
            return "at a block edge"
    return "top's own area"


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_summary.py DATABASE REPORT [EDGE]")
    edge = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    boxes = block_boxes(sys.argv[1])
    violations = read_report(sys.argv[2])
    print(f"{len(violations)} violations in {sys.argv[2]}; {len(boxes)} hard blocks; edge {edge} um")
    for title, key in (("kind", lambda v: v[0]), ("layer", lambda v: v[1]),
                       ("where", lambda v: where(v, boxes, edge)),
                       ("where and layer", lambda v: f"{where(v, boxes, edge)} {v[1]}")):
        counts = collections.Counter(key(v) for v in violations)
        print(f"by {title}:")
        for name, count in counts.most_common(12):
            print(f"  {count:7d}  {name}")
    bins = collections.Counter((int((v[2] + v[4]) / 2 // BIN_UM), int((v[3] + v[5]) / 2 // BIN_UM))
                               for v in violations)
    print(f"squares of {BIN_UM:.0f} um with the most (lower left corner, um):")
    for (bx, by), count in bins.most_common(15):
        print(f"  {count:7d}  ({bx * BIN_UM:.0f}, {by * BIN_UM:.0f})")


main()
