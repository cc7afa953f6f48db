#!/usr/bin/env bash
# Two-node chain testbench: Verilator over SEEDS, then the four-state simulator through SIMULATE
# (FILE_LIST TOP SEED PLUSARGS...). Runs with +break_check, which expects the wrong hold outcome, and with
# +break_check=identity, which expects the identity to be off by one, must fail. CHAIN_BUILD is the build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CHAIN_BUILD:-/var/cache/chain-build}
seeds=${SEEDS:-1 2}
simulate=${SIMULATE:-$root/tools/simulate.sh}
top=chain_drain_tb
mkdir -p "$build"

"${PYTHON:-python3}" -B "$root/tests/chain/gen_chain.py" "$build/vectors"

list=$build/$top.f
{
  "${PYTHON:-python3}" -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root"
  printf '%s\n' "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
    "$root/tb/ahb_master.sv" "$root/tb/stream_source.sv" "$root/tb/chain_sink.sv" "$root/tests/chain/$top.sv"
} > "$list"

passed=0
failed=0

outcome() {
  local name=$1 expect=$2 status=$3 log=$4
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "^$top: PASS" "$log"; then
    passed=$((passed + 1))
    echo "$name: $(grep -m1 "drained points" "$log")"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && ! grep -q "^$top: PASS" "$log"; then
    passed=$((passed + 1))
    echo "$name: failed as it should: $(grep -m1 -o "$top: [A-Z].*(cycle [0-9]*)" "$log" || true)"
  else
    failed=$((failed + 1))
    echo "$name: unexpected outcome (exit $status, wanted $expect), see $log"
  fi
}

first_seed=${seeds%% *}
vectors=+vectors=$build/vectors

if verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/obj" -o sim -f "$list" > "$build/verilator.log" 2>&1; then
  for seed in $seeds; do
    log=$build/verilator.$seed.log
    status=0
    "$build/obj/sim" +seed="$seed" "$vectors" > "$log" 2>&1 || status=$?
    outcome "verilator seed $seed" pass "$status" "$log"
  done
  for check in break_check break_check=identity; do
    log=$build/verilator.$check.log
    status=0
    "$build/obj/sim" +seed="$first_seed" "$vectors" +"$check" > "$log" 2>&1 || status=$?
    outcome "verilator +$check" fail "$status" "$log"
  done
else
  failed=$((failed + 1))
  echo "Verilator build failed, see $build/verilator.log"
fi

if [ -x "$simulate" ]; then
  for seed in $seeds; do
    log=$build/four_state.$seed.log
    status=0
    "$simulate" "$list" "$top" "$seed" +seed="$seed" "$vectors" > "$log" 2>&1 || status=$?
    outcome "four-state seed $seed" pass "$status" "$log"
  done
  log=$build/four_state.break_check.log
  status=0
  "$simulate" "$list" "$top" "$first_seed" +seed="$first_seed" "$vectors" +break_check > "$log" 2>&1 || status=$?
  outcome "four-state +break_check" fail "$status" "$log"
else
  failed=$((failed + 1))
  echo "no four-state simulator wrapper at $simulate"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
