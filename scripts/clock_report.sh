#!/usr/bin/env bash
# Run as: scripts/clock_report.sh, from the project's root; settings come from the environment (mk/scripts.mk).
set -u

OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-2}
LIB_DIR=${LIB_DIR:-build/lib}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LEVELS=${LEVELS:-gse_tile:build/gse_tile/final.odb lakeshore_gse:build/lakeshore_gse/final.odb}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-SS FF}
FLAT_DIR=${FLAT_DIR:-build/flat}
FLAT=${FLAT:-1}
REPORT_DIR=${REPORT_DIR:-build/reports}
MAX_SKEW_PS=${MAX_SKEW_PS:-}

figures=$REPORT_DIR/clocks
mkdir -p "$figures"
rm -f "$figures"/*.txt

# LEVEL DATABASES
# One session a level, mode and corner. PARASITICS_<level> names the folder of
# its SPEF files (CORNER.spef); without it the placement gives estimates. A file
# that cannot be read leaves a line that the report counts as a failure.
for level in $LEVELS; do
  design=${level%%:*}
  database=${level#*:}
  parasitics_variable=PARASITICS_$design
  parasitics=${!parasitics_variable:-}
  for mode in $MODES; do
    for corner in $CORNERS; do
      name=$design-$(basename "$database" .odb)-$mode-$corner
      if [ ! -r "$database" ]; then
        echo "unread $design $(basename "$database") $mode $corner cannot read $database" > "$figures/$name.txt"
        continue
      fi
      spef=""
      if [ -n "$parasitics" ]; then
        spef=$parasitics/$corner.spef
        if [ ! -r "$spef" ]; then
          echo "unread $design $(basename "$database") $mode $corner cannot read $spef" > "$figures/$name.txt"
          continue
        fi
      fi
      CLOCK_DB=$database CLOCK_LEVEL=$design CLOCK_FIGURES=$figures/$name.txt CLOCK_SPEF=$spef MODE=$mode CORNER=$corner \
        OUT_DIR=$(dirname "$database") LIB_DIR=$LIB_DIR FLOW_HOME=$FLOW_HOME NUM_THREADS=$THREADS \
        timeout 1800 "$OPENROAD" -threads "$THREADS" -no_init -no_splash -exit scripts/clock_report.tcl > "$figures/$name.log" 2>&1
      code=$?
      if [ "$code" -ne 0 ]; then
        echo "unread $design $(basename "$database") $mode $corner session ended with code $code, see $figures/$name.log" >> "$figures/$name.txt"
      fi
    done
  done
done

# REPORT
arguments=("$figures")
if [ "$FLAT" = 1 ]; then
  arguments+=(--flat "$FLAT_DIR" --modes "$MODES" --corners "$CORNERS")
fi
if [ -n "$MAX_SKEW_PS" ]; then
  arguments+=(--max-skew-ps "$MAX_SKEW_PS")
fi
"$PYTHON" scripts/clock_report.py "${arguments[@]}" --out "$REPORT_DIR"
