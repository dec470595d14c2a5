#!/bin/sh
# Build of the top's crossing faults. The flow synthesises the top, and
# tests/faults/top_linked.tcl links it and writes build/lakeshore_gse/final.odb.
# The tile's views are those of build/gse_tile, or of build/gse_tile/early with
# BLOCK_VIEWS=early.
set -e
make top-synth NUM_THREADS=4
BLOCK=lakeshore_gse OUT_DIR=build/lakeshore_gse LIB_DIR=build/lib FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_THREADS=4 \
  openroad -no_init -no_splash -exit -threads 4 tests/faults/top_linked.tcl > build/lakeshore_gse/top_linked.log 2>&1 \
  || { tail -20 build/lakeshore_gse/top_linked.log; exit 1; }
