#!/bin/sh
# Four-state simulation of a testbench: simulate.sh FILE_LIST TOP [SEED] [PLUSARGS...]
list=$1
top=$2
seed=1
shift 2
if [ $# -gt 0 ]; then
  seed=$1
  shift
fi
exec poppy sim --threads 4 -f "$list" --top "$top" --seed "$seed" "$@"
