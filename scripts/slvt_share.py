# SLVT share of the cells of each level and of the whole cluster, against the specification's limit.
# Run as: openroad -python -exit scripts/slvt_share.py TILE_DB TOP_DB [LIMIT_PERCENT]
import sys

import odb

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = 0
    slvt = 0
    tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            tiles += 1
            continue
        if master.getType() in PHYSICAL:
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    return cells, slvt, tiles


tile_db, top_db = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 28.0
tile_cells, tile_slvt, _ = count(tile_db)
top_cells, top_slvt, copies = count(top_db)
if tile_cells == 0 or top_cells == 0 or copies == 0:
    print(f"SLVT FAIL: nothing to count (tile cells {tile_cells}, top cells {top_cells}, tile copies {copies})")
    sys.exit(1)

rows = [
    ("gse_tile", tile_cells, tile_slvt),
    ("lakeshore_gse own", top_cells, top_slvt),
    (f"cluster ({copies} tiles)", tile_cells * copies + top_cells, tile_slvt * copies + top_slvt),
]
failed = False
for name, cells, slvt in rows:
    share = 100.0 * slvt / cells
    verdict = "ok" if share <= limit else "over"
    failed |= share > limit
    print(f"{name:24s} {slvt:7d} of {cells:7d} cells SLVT, {share:6.2f}% ({verdict}, limit {limit}%)")
print("SLVT FAIL" if failed else "SLVT PASS")
sys.exit(1 if failed else 0)
