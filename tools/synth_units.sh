#!/bin/bash
# The project's synthesis, written flat with the paths of the kept modules in
# the made-up cell names, for counting cells by unit. Usage: synth_units.sh OUTPUT_FOLDER
# (reads RTL_LIST, PLATFORM_DIR and FLOW_THREADS as the synthesis does)
#
# Every setting stays as in tools/synth.tcl, so the netlist is the flat one
# cell for cell. Keeping all modules (set_keep_hierarchy -all -across) no longer
# does that, because the lanes are kept with -ports, which wins over -across
# and builds every module apart (83,093 cells against 82,109).
set -euo pipefail
out=$1
mkdir -p "$out"
sed 's/^write_netlist -flat /write_netlist -flat -paths /' tools/synth.tcl > "$out/synth.tcl"
grep -q '^write_netlist -flat -paths ' "$out/synth.tcl" || { echo "synth_units: tools/synth.tcl has no 'write_netlist -flat' line" >&2; exit 1; }
SDC=${SDC:-constraints/dalby_svd.func.sdc} OUT=$out gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1
