#!/bin/sh
# Gate-level simulation in Poppy, four-state, with the kit's models and no timing.
# Usage: tools/gate_sim.sh TOP CACHE_DIR THREADS FILES.. [+PLUSARGS..]
top=$1
cache=$2
threads=$3
shift 3
exec poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  --cache "$cache" -nospecify -D FUNCTIONAL "$@"
