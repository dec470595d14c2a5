#!/bin/bash
# eco_session.sh LOG SCRIPT: a routed ECO session (flow/SCRIPT.tcl, its output
# in LOG), with the fresh-session retries of its detailed route.
#
# Where the session's detailed route stopped with DRT-1231, the session saved
# its database for a retry (route_eco_retry.next in OUT_DIR); the route runs
# again in a fresh session (flow/route_eco_retry.tcl), up to three times.
# Exit status: 0 when the session or a retry saved its stage; 2 when the route
# stopped for good (route_eco.route_stopped, left by the session or a retry);
# 1 on any other failure. The logs of the retries are OUT_DIR/route_eco_retry.N.log.
log=$1
script=$2
run() {
  $OPENROAD -no_init -no_splash -exit -threads "$NUM_THREADS" "$1" > "$2" 2>&1
}
if run "flow/$script.tcl" "$log"; then
  exit 0
fi
for attempt in 1 2 3; do
  if [ ! -f "$OUT_DIR/route_eco_retry.next" ]; then
    break
  fi
  echo "$BLOCK $script: detailed route stopped on DRT-1231 ($log); routed again in a fresh session, attempt $attempt (log in $OUT_DIR/route_eco_retry.$attempt.log)"
  log=$OUT_DIR/route_eco_retry.$attempt.log
  rm -f "$OUT_DIR/route_eco_retry.log"
  ln -s "route_eco_retry.$attempt.log" "$OUT_DIR/route_eco_retry.log"
  if run flow/route_eco_retry.tcl "$log"; then
    exit 0
  fi
done
tail -20 "$log"
if [ -f "$OUT_DIR/route_eco_retry.next" ]; then
  echo "$BLOCK $script: still DRT-1231 after three fresh sessions"
  rm -f "$OUT_DIR/route_eco_retry.next"
  echo "DRT-1231 after three fresh sessions" > "$OUT_DIR/route_eco.route_stopped"
fi
if [ -f "$OUT_DIR/route_eco.route_stopped" ]; then
  exit 2
fi
exit 1
