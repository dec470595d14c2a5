#!/usr/bin/env bash
# HAND-OFF SDC CHECK
# Each hand-off SDC of a level (one a mode and corner) against the mode's
# constraints as sign-off reads them: one session a mode, corner and file, on
# the level's routed netlist with the sign-off run's parasitics of that corner
# (scripts/port_slacks.tcl). Every port's worst setup and hold slack must agree
# within TOLERANCE ps, and every port must have the same set of timed checks. The
# constraints side must name the reference pins that sign-off's own session
# wrote into its effective constraints (SIGNOFF_TIMING/MODE/CORNER). Settings
# come from the environment (mk/handoff.mk). Fails on any difference, a missing
# file, a session without its output, or a port in one list and not the other.
set -u
STA=${STA:-sta}
LEVEL=${LEVEL:?}
NETLIST=${NETLIST:?}
PARASITICS=${PARASITICS:?}
HANDOFF_DIR=${HANDOFF_DIR:?}
OUT=${OUT:?}
MODES=${MODES:-func capture shift}
TOLERANCE=${TOLERANCE:-0.5}
SIGNOFF_TIMING=${SIGNOFF_TIMING:?}
mkdir -p "$OUT"
status=0
for mode in $MODES; do
  for corner in SS FF TT; do
    for side in constraints handoff; do
      if [ $side = constraints ]; then sdc=constraints/$LEVEL.$mode.sdc; else sdc=$HANDOFF_DIR/$LEVEL.$mode.$corner.sdc; fi
      base=$OUT/$mode-$corner-$side
      rm -f "$base.slacks"
      LEVEL=$LEVEL CORNER=$corner NETLIST=$NETLIST SPEF=$PARASITICS/$corner.spef SDC=$sdc \
        SLACKS=$base.slacks REFERENCES=$base.references OUT=$OUT LIB_DIR=${LIB_DIR:-build/lib} \
        timeout 3600 "$STA" -no_init -no_splash -exit scripts/port_slacks.tcl > "$base.log" 2>&1
      if [ ! -s "$base.slacks" ]; then
        echo "FAIL: $LEVEL $mode $corner: no port slacks from $sdc (see $base.log)"
        grep -m 3 -E "FAIL|Error" "$base.log"
        status=1
      fi
    done
    a=$OUT/$mode-$corner-constraints.slacks
    b=$OUT/$mode-$corner-handoff.slacks
    [ -s "$a" ] && [ -s "$b" ] || continue
    columns="setup hold"
    result=$(awk -v tol="$TOLERANCE" -v label="$LEVEL $mode $corner" -v columns="$columns" '
      NR == FNR { setup[$1] = $2; hold[$1] = $3; next }
      {
        seen[$1] = 1
        if (!($1 in setup)) { printf "FAIL: %s: %s only in the hand-off SDC\n", label, $1; bad++; next }
        n = split(columns, cs, " ")
        for (i = 1; i <= n; i++) {
          a = (cs[i] == "setup") ? setup[$1] : hold[$1]
          b = (cs[i] == "setup") ? $2 : $3
          if ((a == "none") != (b == "none")) { printf "FAIL: %s: %s %s %s against %s\n", label, $1, cs[i], b, a; bad++; continue }
          if (a == "none") continue
          d = b - a; if (d < 0) d = -d
          if (d > worst) { worst = d; where = $1 " " cs[i] }
          if (d > tol) { printf "FAIL: %s: %s %s %.2f ps in the hand-off SDC against %.2f ps\n", label, $1, cs[i], b, a; bad++ }
          checked++
        }
      }
      END {
        for (p in setup) if (!(p in seen)) { printf "FAIL: %s: %s missing from the hand-off SDC\n", label, p; bad++ }
        printf "handoff-sdc %s: %d port checks, largest difference %.2f ps%s, %d failed\n", label, checked, worst, (where == "" ? "" : " (" where ")"), bad
      }' "$a" "$b")
    echo "$result" | grep "^FAIL" | head -10
    echo "$result" | tail -1
    if echo "$result" | grep -q "^FAIL"; then status=1; fi
    # The constraints side must resolve the reference pins that sign-off's own
    # session of this mode and corner wrote into its effective constraints.
    effective=$SIGNOFF_TIMING/$mode/$corner/effective.sdc
    ours=$(sed 's/^[^,]*,//' "$OUT/$mode-$corner-constraints.references" | sort -u | tr '\n' ' ')
    if [ ! -s "$effective" ]; then
      echo "FAIL: $LEVEL $mode $corner: no $effective to compare the reference pins with"
      status=1
    else
      theirs=$(grep -o 'reference_pin \[get_pins {[^}]*}\]' "$effective" | sed 's/.*{\(.*\)}.*/\1/' | sort -u | tr '\n' ' ')
      if [ "$ours" != "$theirs" ]; then
        echo "FAIL: $LEVEL $mode $corner: reference pins $ours where sign-off's session resolved $theirs"
        status=1
      fi
    fi
    echo "  reference pins as sign-off resolves them at $corner: $ours"
    echo "  reference pins of the hand-off SDC: $(grep -o 'reference_pin \[get_pins {[^}]*}\]' $HANDOFF_DIR/$LEVEL.$mode.$corner.sdc | sort | uniq -c | sed 's/reference_pin //' | tr -s ' \n' ' ')"
  done
done
exit $status
