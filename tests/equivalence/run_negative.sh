#!/bin/bash
# The routed netlist's equivalence check on a copy with one gate changed: the check must fail there
# Environment: EQUIVALENCE_NETLISTS, GOLDEN, REVISED, OUT, PYTHON, and what the check reads
set -euo pipefail

here=$(dirname "$(realpath "$0")")
rm -rf "$OUT"
mkdir -p "$OUT"
changed=$OUT/final_changed.v
"${PYTHON:-python3}" "$here/mutate_gate.py" "$REVISED" "$changed" | tee "$OUT/change.txt"
register=$(sed -n 's/.* feeds D of //p' "$OUT/change.txt")

status=0
GOLDEN=$GOLDEN REVISED=$changed OUT=$OUT/check $EQUIVALENCE_NETLISTS > "$OUT/check.log" 2>&1 || status=$?
points=$OUT/check/compare_points.txt
if [ ! -f "$points" ]; then
  tail -20 "$OUT/check.log"
  echo "FAIL equivalence-final-negative: the check wrote no compare points (exit $status)"
  exit 1
fi
grep -E '^(compare points|proved|failed|undecided|differs at|result) ' "$points"

# It must fail, and at the register that the changed gate feeds
if [ $status -eq 0 ]; then
  echo "FAIL equivalence-final-negative: the check passed the changed netlist"
  exit 1
fi
if ! grep -qE '^failed +[1-9]' "$points" || ! grep -E '^differs at ' "$points" | grep -qF " $register:"; then
  echo "FAIL equivalence-final-negative: the check failed, but not at $register"
  exit 1
fi
echo "PASS equivalence-final-negative: the changed netlist fails at $register"
