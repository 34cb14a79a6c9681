#!/bin/sh
# RTL simulation in Poppy without timing checks: four-state from X, or with one module's instances in two states
# from all zeros, all ones or a random start (seeded), the rest four-state.
# Usage: tools/rtl_sim.sh TOP CACHE_DIR THREADS START MODULE FILES.. [+PLUSARGS..]
#   START: x, 0, 1 or random:SEED; MODULE is read only when START is not x
top=$1
cache=$2
threads=$3
start=$4
module=$5
shift 5
case $start in
  x) exec poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
       --cache "$cache" -nospecify -D FUNCTIONAL "$@" ;;
  0|1|random:*) exec poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
       --cache "$cache" -nospecify -D FUNCTIONAL --two-state="$start" --two-state-module "$module" "$@" ;;
  *) echo "rtl_sim: start $start is not x, 0, 1 or random:SEED"; exit 2 ;;
esac
