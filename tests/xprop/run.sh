#!/bin/sh
# Four-state reset test of dalby_svd. The simulator command comes from tools/ (SIMULATE, run as
# "$SIMULATE FILE_LIST TOP") and must simulate in four states.
set -e
cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p "$out"
simulate=${SIMULATE:-tools/simulate.sh}
if [ ! -x "${simulate%% *}" ] && ! command -v "${simulate%% *}" > /dev/null; then
  echo "xprop: no simulator command: $simulate" >&2
  exit 1
fi

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
printf '%s\n' tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/ahb_master.sv \
  tests/xprop/dalby_svd_xprop_tb.sv >> "$out/files.f"

status=0
$simulate "$out/files.f" dalby_svd_xprop_tb > "$out/xprop.log" 2>&1 || status=$?
grep -E "checked|XPROP" "$out/xprop.log" || true
errors=$(grep -c "ERROR" "$out/xprop.log" || true)
if [ "$errors" -ne 0 ]; then
  echo "xprop: $errors error lines, the first:"
  grep -m 1 -A 1 "ERROR" "$out/xprop.log"
fi
if [ "$status" -ne 0 ] || ! tail -n 5 "$out/xprop.log" | grep -q "^XPROP PASS"; then
  echo "xprop: failed (exit $status); see $out/xprop.log" >&2
  exit 1
fi
