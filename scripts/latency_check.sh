#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'TEXT'
usage: scripts/latency_check.sh [LIMIT]

Builds tests/latency/latency_tb.sv with the cluster's RTL (the "files" of
designs/lakeshore_gse.json) in build/latency/, measures the tile-to-tile message
latency of all 64 source and destination pairs without contention, prints the
table and fails unless every pair is within LIMIT cycles. LIMIT defaults to 6,
the specification's limit.

The check is seen to fail with a limit below the design's latency, for example
  scripts/latency_check.sh 3
which must end in "LATENCY FAIL" and exit 1.
TEXT
}

case "${1:-}" in
  -h|--help) usage; exit 0 ;;
esac
limit="${1:-6}"
if ! [[ "$limit" =~ ^[0-9]+$ ]]; then
  usage
  exit 2
fi

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
out="build/latency"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lakeshore_gse.json"))["files"]))')
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$out/obj" \
  tests/latency/icg_cell.sv $files tb/gse_tb_pkg.sv tb/gse_bank_model.sv tests/latency/latency_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vlatency_tb" "+limit=$limit" | tee "$out/latency.log"
grep -q "^LATENCY PASS" "$out/latency.log"
