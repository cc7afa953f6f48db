#!/bin/bash
# check-spares on a broken copy of the legalized layout must fail, naming both faults.
# LAYOUT_SCRIPT_RUNNER runs the Tcl script named by LAYOUT_SCRIPT under the router.
set -euo pipefail
out=$(realpath -m "$1")
layout=$(realpath "$2")
mkdir -p "$out"
rm -f "$out/broken.odb" "$out/report.txt"

LAYOUT_SCRIPT=$PWD/tests/spares/break_spares.tcl SPARE_LAYOUT=$layout SPARE_BROKEN=$out/broken.odb $LAYOUT_SCRIPT_RUNNER > "$out/break.log" 2>&1
status=0
LAYOUT_SCRIPT=$PWD/scripts/check_spares.tcl SPARE_LAYOUT=$out/broken.odb SPARE_REPORT=$out/report.txt $LAYOUT_SCRIPT_RUNNER > "$out/check.log" 2>&1 || status=$?

if [ "$status" -eq 0 ]; then
  echo "check-spares passed a layout with a spare removed and a spare input on a signal net"
  exit 1
fi
for fault in "fault: spare_05_nand2_0 is missing" "fault: spare_06_xor2_0/A is on '"; do
  if ! grep -qF "$fault" "$out/report.txt"; then
    echo "check-spares failed, but its report lacks '$fault' (see $out/report.txt)"
    exit 1
  fi
done
grep "^fault:\|^FAIL" "$out/report.txt"
echo "check-spares failed as it should on the broken copy"
