# Prints the clock insertion of the tile's timing models, as the top's clock
# script reads it (midway between the minimum and maximum clock tree paths of
# each clock pin), for two sets of views side by side: the early views that the
# top is balanced to, and the routed tile's.
# Run as: python3 scripts/tile_latency.py EARLY_DIR ROUTED_DIR
# A view without a clock tree path on a clock pin stops it with an error.
import os
import re
import sys

CORNERS = ("SS", "FF", "TT")


def insertions(path):
    """Returns {pin: (min, max)} in ps for each pin with clock tree paths."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if unit is None or unit.group(1) not in ("ps", "ns"):
        raise SystemExit(f"tile_latency: no time unit in {path}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        group = text[start:end]
        if "clock_tree_path" not in group:
            continue
        values = []
        for kind in ("min", "max"):
            at = group.find(f"{kind}_clock_tree_path")
            match = re.search(r'values\s*\(\s*"\s*([0-9.eE+-]+)', group[at:]) if at >= 0 else None
            if match is None:
                raise SystemExit(f"tile_latency: no {kind}_clock_tree_path on {name} in {path}")
            values.append(float(match.group(1)) * scale)
        pins[name] = tuple(values)
    if not pins:
        raise SystemExit(f"tile_latency: no clock tree path in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: tile_latency.py EARLY_DIR ROUTED_DIR")
    early_dir, routed_dir = sys.argv[1:]
    print("pin corner | early min max mid | routed min max mid | routed less early (mid), ps")
    for corner in CORNERS:
        early = insertions(os.path.join(early_dir, f"gse_tile_{corner}.lib"))
        routed = insertions(os.path.join(routed_dir, f"gse_tile_{corner}.lib"))
        for pin in sorted(early):
            if pin not in routed:
                raise SystemExit(f"tile_latency: {pin} has no clock tree path in the routed view at {corner}")
            e_mid = sum(early[pin]) / 2
            r_mid = sum(routed[pin]) / 2
            print(f"{pin} {corner} | {early[pin][0]:.1f} {early[pin][1]:.1f} {e_mid:.1f} | "
                  f"{routed[pin][0]:.1f} {routed[pin][1]:.1f} {r_mid:.1f} | {r_mid - e_mid:+.1f}")


main()
