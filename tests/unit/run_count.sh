#!/usr/bin/env bash
# Unit bench of the receiver's message count: Verilator over SEEDS, then the four-state simulator
# through SIMULATE (FILE_LIST TOP SEED PLUSARGS...). One run of each with +break_check, which shifts the
# expected count by one at the wrap, must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/count}
seeds=${SEEDS:-1 2 3}
simulate=${SIMULATE:-$root/tools/simulate.sh}
top=received_count_tb
rtl=$root/rtl
mkdir -p "$build"

list=$build/$top.f
printf '%s\n' "$root/tests/unit/io_test_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/clock_gate.sv" "$rtl/message_receiver.sv" \
  "$root/tests/unit/$top.sv" > "$list"

passed=0
failed=0

outcome() {
  local name=$1 expect=$2 status=$3 log=$4
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "^$top: PASS" "$log"; then
    passed=$((passed + 1))
    echo "$name: $(grep -m1 "seed" "$log")"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && ! grep -q "^$top: PASS" "$log"; then
    passed=$((passed + 1))
    echo "$name: failed as it should on a wrong expectation"
  else
    failed=$((failed + 1))
    echo "$name: unexpected outcome (exit $status, wanted $expect), see $log"
  fi
}

first_seed=${seeds%% *}

if verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal \
    --top-module "$top" -Mdir "$build/obj" -o sim -f "$list" > "$build/verilator.log" 2>&1; then
  for seed in $seeds; do
    log=$build/verilator.$seed.log
    status=0
    "$build/obj/sim" +seed="$seed" > "$log" 2>&1 || status=$?
    outcome "verilator seed $seed" pass "$status" "$log"
  done
  log=$build/verilator.break.log
  status=0
  "$build/obj/sim" +seed="$first_seed" +break_check > "$log" 2>&1 || status=$?
  outcome "verilator wrong expectation" fail "$status" "$log"
else
  failed=$((failed + 1))
  echo "Verilator build failed, see $build/verilator.log"
fi

if [ -x "$simulate" ]; then
  log=$build/four_state.$first_seed.log
  status=0
  "$simulate" "$list" "$top" "$first_seed" +seed="$first_seed" > "$log" 2>&1 || status=$?
  outcome "four-state seed $first_seed" pass "$status" "$log"
  log=$build/four_state.break.log
  status=0
  "$simulate" "$list" "$top" "$first_seed" +seed="$first_seed" +break_check > "$log" 2>&1 || status=$?
  outcome "four-state wrong expectation" fail "$status" "$log"
else
  failed=$((failed + 1))
  echo "no four-state simulator wrapper at $simulate"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
