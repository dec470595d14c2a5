#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/lanes16
rm -rf "$out"
mkdir -p "$out"

# PACKAGE COPY AT 16 LANES
sed 's/localparam int LANES = 32;/localparam int LANES = 16;/' rtl/gse_pkg.sv > "$out/gse_pkg.sv"
grep -q 'localparam int LANES = 16;' "$out/gse_pkg.sv"

# CLOCK GATE CELL
# Plain Verilator has no kit library, so the gate is modelled by its function.
cat > "$out/clock_gate_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# BUILD
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/gse_tile.json"))["files"] if not f.endswith("gse_pkg.sv")))')
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --timescale 1ns/1ps \
  -j 4 --top-module gse_tile_tb -Mdir "$out/obj" -o gse_tile_tb \
  "$out/gse_pkg.sv" $files "$out/clock_gate_cell.sv" tb/gse_tile_tb.sv > "$out/build.log" 2>&1

# RUNS
# The workload run prints the throughput at 16 lanes for the record; only BENCH PASS is judged.
status=0
for run in "+test=compare" "+test=backpressure +seed=1" "+test=filter" "+test=deep_lists" \
           "+test=home_bound" "+test=workload"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  "$out/obj/gse_tile_tb" $run +period_ns=0.8333 > "$out/$name.log" 2>&1 || true
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' "$out/$name.log"; then
    echo "PASS $run $(grep FIGURE "$out/$name.log" || true)"
  else
    echo "FAIL $run (see $out/$name.log)"
    status=1
  fi
done
exit $status
