#!/bin/bash
# Synthesis that keeps every module while optimising across their borders, for
# counting cells by unit: the project's synthesis script with set_keep_hierarchy
# added ahead of the design. Usage: synth_units.sh OUTPUT_FOLDER
# (reads RTL_LIST, PLATFORM_DIR and FLOW_THREADS as the synthesis does)
set -euo pipefail
out=$1
mkdir -p "$out"
sed 's/^# Design$/set_keep_hierarchy -all -across\n\n# Design/' tools/synth.tcl > "$out/synth.tcl"
grep -q '^set_keep_hierarchy' "$out/synth.tcl" || { echo "synth_units: tools/synth.tcl has no '# Design' line" >&2; exit 1; }
SDC=${SDC:-constraints/dalby_svd.func.sdc} OUT=$out gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1
