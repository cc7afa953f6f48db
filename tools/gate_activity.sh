#!/bin/sh
# Switching activity of a testbench run over a window, as SAIF:
# gate_activity.sh FILE_LIST TOP SCOPE FROM_NS TO_NS SAIF [PLUSARGS...]
# The cells' flops start at random and other variables at 0, as after
# power-up, and the run ends with the window.
list=$1
top=$2
scope=$3
from=$(awk "BEGIN { printf \"%d\", $4 * 1000 }")
to=$(awk "BEGIN { printf \"%d\", $5 * 1000 }")
saif=$6
shift 6
exec poppy sim --threads 4 -f "$list" --top "$top" --seed 1 -initreg random:1 --x-initial 0 \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from" -timeout "$to" "$@"
