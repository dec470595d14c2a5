# Writes the placed instances of a database as boxes classed by unit, for scripts/picture_draw.py.
# Run as: openroad -python -exit scripts/picture_boxes.py LEVEL DATABASE OUT
import re
import sys

import odb

UNITS = {
    "gse_tile": [
        ("lane", r"^u_distance_array/g_lane\\?\["),
        ("tree", r"^u_distance_array/"),
        ("queue", r"^u_(input_queue|output_queue|neighbour_queue)/"),
        ("expander", r"^u_(expander|visited_filter)/"),
        ("fetch", r"^u_(vector_fetch|candidate_filter)/"),
        ("ring", r"^u_ring_node/"),
    ],
    "lakeshore_gse": [
        ("bank", r"^g_bank\\?\["),
        ("crossbar", r"^u_crossbar/"),
        ("home", r"^u_home_queue/"),
        ("query", r"^u_query_bcast/"),
        ("ring", r"^u_(ctl_port|ring_node)/"),
    ],
}

level, database, out_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

with open(out_path, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "tile " + inst.getName()
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        else:
            kind = "other"
            for unit, pattern in UNITS[level]:
                if re.search(pattern, inst.getName()):
                    kind = unit
                    break
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
