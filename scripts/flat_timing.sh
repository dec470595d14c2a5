#!/usr/bin/env bash
# Run as: scripts/flat_timing.sh, from the project's root; settings come from the environment (mk/scripts.mk).
set -u

STA=${STA:-sta}
THREADS=${THREADS:-2}
LIB_DIR=${LIB_DIR:-build/lib}
FLAT_DIR=${FLAT_DIR:-build/flat}
TILE_NETLIST=${TILE_NETLIST:-build/signoff/gse_tile-func/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/signoff/lakeshore_gse-func/layout/final.v}
TILE_PARASITICS=${TILE_PARASITICS:-build/signoff/gse_tile-func/parasitics}
TOP_PARASITICS=${TOP_PARASITICS:-build/signoff/lakeshore_gse-func/parasitics}
MODES=${MODES:-func capture shift}
CORNERS=${CORNERS:-SS FF}
SDC=${SDC:-}
NO_PARASITICS=${NO_PARASITICS:-0}
PATHS=${PATHS:-20}
SUMMARY=${SUMMARY:-build/reports/flat_timing.txt}

mkdir -p "$FLAT_DIR" "$(dirname "$SUMMARY")"
: > "$SUMMARY"
status=0

# One session a mode and corner, since several corners in one session mix
# their clock latencies.
for mode in $MODES; do
  for corner in $CORNERS; do
    log=$FLAT_DIR/$mode-$corner.log
    MODE=$mode CORNER=$corner LIB_DIR=$LIB_DIR FLAT_DIR=$FLAT_DIR \
      TILE_NETLIST=$TILE_NETLIST TOP_NETLIST=$TOP_NETLIST \
      TILE_SPEF=${TILE_SPEF:-$TILE_PARASITICS/$corner.spef} TOP_SPEF=${TOP_SPEF:-$TOP_PARASITICS/$corner.spef} \
      SDC=${SDC:-constraints/lakeshore_gse.$mode.sdc} NO_PARASITICS=$NO_PARASITICS PATHS=$PATHS \
      timeout 3600 "$STA" -threads "$THREADS" -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    verdict=$(grep -E "^flat $mode $corner: " "$log" | tail -1)
    if [ -z "$verdict" ]; then
      verdict="flat $mode $corner: FAIL (session ended with code $code and no verdict, see $log)"
      code=1
    fi
    grep -E "^(FAIL|NO PARASITICS|flat $mode $corner (setup|hold):)" "$log" >> "$SUMMARY"
    echo "$verdict" >> "$SUMMARY"
    grep -E "^(FAIL|flat $mode $corner (setup|hold):)" "$log"
    echo "$verdict"
    if [ "$code" -ne 0 ]; then
      status=1
    fi
  done
done

# ONE LINE
# WNS and TNS of each check, mode and corner, then the verdict.
if [ "$NO_PARASITICS" = 1 ]; then
  inputs="$TOP_NETLIST and $TILE_NETLIST without parasitics"
else
  inputs="$TOP_NETLIST and $TILE_NETLIST with parasitics"
fi
verdict=PASS
if [ "$status" -ne 0 ]; then
  verdict=FAIL
fi
if [ "$NO_PARASITICS" = 1 ]; then
  verdict="$verdict, not a pass without parasitics"
fi
figures=$(sed -n -E 's/^flat ([a-z]+) ([A-Z]+) (setup|hold): WNS ([-0-9.]+) ps, TNS ([-0-9.]+) ps.*/\1 \3 \2 \4\/\5/p' "$SUMMARY" | paste -sd, - | sed 's/,/, /g')
if [ -z "$figures" ]; then
  figures="no figures"
fi
line="flat timing WNS/TNS ps on $inputs: $figures: $verdict"
sed -i "1i $line" "$SUMMARY"
echo "$line"
exit $status
