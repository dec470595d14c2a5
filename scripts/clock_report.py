# Clock insertion, skew and utilisation of each level and of the flat cluster.
# Run as: python3 scripts/clock_report.py FIGURES_DIR [--flat FLAT_DIR --modes M --corners C] [--max-skew-ps N] --out REPORT_DIR
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("figures")
parser.add_argument("--flat")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--corners", default="SS FF")
parser.add_argument("--max-skew-ps", type=float)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

clocks = []
utilisation = {}
failures = []
notes = []

# FIGURES
# Lines of the level sessions, then the flat sessions' files.
files = sorted(pathlib.Path(arguments.figures).glob("*.txt"))
if not files:
    failures.append(f"no figures in {arguments.figures}")
if arguments.flat:
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            path = pathlib.Path(arguments.flat) / f"{mode}-{corner}.clocks"
            if path.exists():
                files.append(path)
            else:
                failures.append(f"flat {mode} {corner}: not measured, {path} missing (make flat-timing on final netlists with parasitics)")

for path in files:
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "clock" and len(words) == 17:
            level, database, mode, corner, clock, group = words[1:7]
            values = dict(zip(words[7::2], words[8::2]))
            clocks.append({
                "level": level, "database": database, "mode": mode, "corner": corner, "clock": clock, "group": group,
                "registers": int(values["registers"]), "min": float(values["min"]), "max": float(values["max"]),
                "mean": float(values["mean"]), "skew": float(values["skew"]),
            })
        elif kind == "utilisation" and len(words) == 11:
            values = dict(zip(words[3::2], words[4::2]))
            utilisation[(words[1], words[2])] = values
        elif kind == "notree":
            failures.append(f"{' '.join(words[1:])}: not measured, no clock tree in the database")
        elif kind == "unread":
            failures.append(f"{' '.join(words[1:5])}: not measured, {' '.join(words[5:])}")
        elif kind in ("unsure", "parasitics"):
            notes.append(f"{' '.join(words[1:])}")
        else:
            failures.append(f"{path}: line not understood: {line}")

# LIMIT
# The skew limit comes from the command line, since the specification sets none.
if arguments.max_skew_ps is not None:
    for row in clocks:
        if row["group"] == "all" and row["skew"] > arguments.max_skew_ps:
            failures.append(f"{row['level']} {row['database']} {row['mode']} {row['corner']} {row['clock']}: skew {row['skew']:.1f} ps over the limit of {arguments.max_skew_ps:g} ps")

# REPORTS
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
header = f"{'level':14s} {'database':18s} {'mode':6s} {'corner':6s} {'clock':10s} {'group':6s} {'registers':>9s} {'min':>7s} {'max':>7s} {'mean':>7s} {'skew':>7s}"
lines = [header]
for row in clocks:
    lines.append(f"{row['level']:14s} {row['database']:18s} {row['mode']:6s} {row['corner']:6s} {row['clock']:10s} {row['group']:6s} "
                 f"{row['registers']:9d} {row['min']:7.1f} {row['max']:7.1f} {row['mean']:7.1f} {row['skew']:7.1f}")

# One line: skew at each corner for every clock of every level, all registers.
parts = []
for level, database in dict.fromkeys((row["level"], row["database"]) for row in clocks):
    figures = {}
    for row in clocks:
        if (row["level"], row["database"]) == (level, database) and row["group"] == "all":
            figures.setdefault(row["clock"], {})[row["corner"]] = row
    text = ", ".join(
        f"{clock} " + "/".join(f"{corners[corner]['skew']:.0f}" for corner in sorted(corners, reverse=True))
        + " (mean " + "/".join(f"{corners[corner]['mean']:.0f}" for corner in sorted(corners, reverse=True)) + ")"
        for clock, corners in figures.items())
    parts.append(f"{level} {database}: {text}")
clock_summary = "clock skew ps SS/FF (mean insertion): " + "; ".join(parts)
if failures:
    clock_summary += f"; {len(failures)} not measured or failed"

utilisation_lines = [f"{level} {database}: {float(values['percent']):.1f}% ({float(values['cells_um2']):.0f} um2 of cells in {float(values['core_um2']) - float(values['macros_um2']):.0f} um2 of free core)"
                     for (level, database), values in utilisation.items()]
utilisation_summary = "utilisation: " + "; ".join(utilisation_lines) if utilisation_lines else "utilisation: not measured"

report = [clock_summary, "",
          "Insertion is each register's clock arrival midway between early and late, in ps; skew is its spread.", "",
          *lines, ""]
report += [f"note: {note}" for note in notes]
report += [f"FAIL: {failure}" for failure in failures]
(out / "clock_report.txt").write_text("\n".join(report) + "\n")
(out / "utilisation.txt").write_text("\n".join([utilisation_summary, "", *utilisation_lines]) + "\n")

for failure in failures:
    print(f"FAIL: {failure}")
print(clock_summary)
print(utilisation_summary)
print(f"reports in {out}/clock_report.txt and {out}/utilisation.txt")
sys.exit(1 if failures else 0)
