#!/usr/bin/env bash
# Datapath testbench: one passing run, then two runs that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_datapath"
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

python3 tests/unit/gen_datapath.py "$build/vectors" --seed "$seed"
python3 tests/unit/gen_datapath.py "$build/vectors_corrupt" --seed "$seed" --corrupt > /dev/null
python3 tests/unit/gen_datapath.py "$build/vectors_collision" --collision > /dev/null

verilator --binary --timing --assert -j 4 -Wall -Wno-fatal \
  --top-module datapath_tb -Mdir "$build/obj" -f tests/unit/datapath.f \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

passed=0
failed=0

# every result against the model
if "$build/obj/Vdatapath_tb" +vectors="$build/vectors" > "$build/run.log" 2>&1 \
    && grep -q "datapath_tb: PASS" "$build/run.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "datapath run failed:"
fi
grep "datapath_tb:" "$build/run.log" || true

# one expected lane result is off by one LSB, so the bench must fail
if ! "$build/obj/Vdatapath_tb" +vectors="$build/vectors_corrupt" > "$build/corrupt.log" 2>&1 \
    && grep -q "datapath_tb: FAIL, 1 of" "$build/corrupt.log"; then
  passed=$((passed + 1))
  echo "wrong expectation caught: $(grep -m1 'lane .* result' "$build/corrupt.log")"
else
  failed=$((failed + 1))
  echo "a wrong expectation passed"
fi

# a read of u_wb0 in the cycle in which it is written must trip the assertion
if ! "$build/obj/Vdatapath_tb" +vectors="$build/vectors_collision" > "$build/collision.log" 2>&1 \
    && grep -q "wb0_collision" "$build/collision.log"; then
  passed=$((passed + 1))
  echo "collision caught: $(grep -m1 'wb0_collision' "$build/collision.log")"
else
  failed=$((failed + 1))
  echo "a read and a write of u_wb0 in one cycle went unnoticed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
