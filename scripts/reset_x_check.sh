#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'TEXT'
usage: scripts/reset_x_check.sh LEVEL VIEW [CASE]

Four-state reset check in Icarus. LEVEL is gse_tile or lakeshore_gse. VIEW is
synth, the level's synthesised netlist (build/LEVEL/synth.v; the top links the
tile's netlist for its black boxes) with the kit's cell models, or rtl, the
level's RTL as Yosys elaborates it, since Icarus does not read the RTL itself.
Every register starts unknown, both resets are applied from power-up and no
control output of tb/reset_x_tb.sv may be unknown once they have acted. CASE is
a reset sequence file (+sequence of the bench). Ends in "RESET X PASS", else
exits 1.

The check is seen to fail on a sequence that never asserts the core reset:
  scripts/reset_x_check.sh gse_tile synth tests/cases/reset_x_no_core_reset.hex
TEXT
}

case "${1:-}" in
  -h|--help) usage; exit 0 ;;
  "") usage; exit 2 ;;
esac
level="$1"
view="${2:-}"
sequence="${3:-}"
case "$level" in
  gse_tile) bench=reset_x_tile_tb ;;
  lakeshore_gse) bench=reset_x_top_tb ;;
  *) usage; exit 2 ;;
esac
case "$view" in
  synth|rtl) ;;
  *) usage; exit 2 ;;
esac

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
liberty="${RESET_X_LIBERTY:-build/lib/asap7sc7p5t_SEQ_RVT_SS.lib}"
tile_netlist="${TILE_NETLIST:-build/gse_tile/synth.v}"
top_netlist="${TOP_NETLIST:-build/lakeshore_gse/synth.v}"
name="$level-$view"
if [ -n "$sequence" ]; then
  name="$name-$(basename "$sequence" .hex)"
fi
out="${RESET_X_DIR:-build/verify/reset_x}/$name"
rm -rf "$out"
mkdir -p "$out/cells"

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
if [ -n "$sequence" ] && [ ! -f "$sequence" ]; then
  fail "no case file $sequence"
fi

# CELL MODELS
# The kit ships Verilog for RVT alone; the LVT and SLVT cells share its logic, so
# run-time copies are renamed for them.
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell models under $kit_cells"
  cp "$model" "$out/cells/${group}_R.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$out/cells/${group}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$out/cells/${group}_SL.v"
done

# DESIGN
if [ "$view" = synth ]; then
  design=("$tile_netlist")
  if [ "$level" = lakeshore_gse ]; then
    design=("$top_netlist" "$tile_netlist")
  fi
  for netlist in "${design[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done
else
  [ -f "$liberty" ] || fail "no Liberty $liberty for the clock gate cell"
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")
  cat > "$out/elaborate.ys" <<TEXT
read_liberty -lib $liberty
read_slang --top $level --ignore-assertions $files
setattr -unset init
hierarchy -check -top $level
proc
opt_clean
write_verilog -noattr $out/$level.v
TEXT
  yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 \
    || fail "Yosys could not elaborate the RTL (see $out/elaborate.log)"
  design=("$out/$level.v")
fi

# SIMULATION
# The cell models' timing paths are not simulated, and Icarus says so for each one.
iverilog -g2012 -gno-specify -s "$bench" -o "$out/bench.vvp" tb/reset_x_tb.sv "${design[@]}" \
  "$out"/cells/*.v > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "Icarus could not build the bench"; }
arguments=()
if [ -n "$sequence" ]; then
  arguments=("+sequence=$sequence")
fi
timeout 1800 vvp -n "$out/bench.vvp" "${arguments[@]}" > "$out/simulation.log" 2>&1 || true
cat "$out/simulation.log"
grep -q "^RESET X PASS" "$out/simulation.log" || fail "$level $view (see $out/simulation.log)"
