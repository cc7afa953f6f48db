#!/bin/sh
# Four-state simulation of a testbench: simulate.sh FILE_LIST TOP [SEED] [PLUSARGS...]
# SIMULATE_THREADS caps the threads of both the build and the run (default: 4 for the run).
list=$1
top=$2
seed=1
shift 2
if [ $# -gt 0 ]; then
  seed=$1
  shift
fi
threads="--threads 4"
if [ -n "${SIMULATE_THREADS:-}" ]; then
  threads="--threads $SIMULATE_THREADS --build-threads $SIMULATE_THREADS"
fi
exec poppy sim $threads -f "$list" --top "$top" --seed "$seed" "$@"
