#!/usr/bin/env bash
# Lane, reduction and rotation-unit testbenches against the arithmetic model
# SIMULATE is the four-state simulator wrapper, called as $SIMULATE FILE_LIST TOP SEED.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_arith
seed=${SEED:-1}
count=${COUNT:-20000}
simulate=${SIMULATE:-$root/tools/simulate.sh}
mkdir -p "$build"
cd "$root"

if [ ! -x "$simulate" ]; then
  echo "no four-state simulator wrapper at $simulate"
  exit 1
fi

python3 model/arith.py
python3 tests/unit/gen_arith_vectors.py "$build/vectors" --seed "$seed" --count "$count"
# one expected bit is flipped in vectors_broken, so every run on it must fail
python3 tests/unit/gen_arith_vectors.py "$build/vectors_broken" --seed "$seed" --count "$count" \
  --break-one > /dev/null
# two rotation requests come in successive cycles once, which the unit must refuse
python3 tests/unit/gen_arith_vectors.py "$build/vectors_successive" --seed "$seed" --count "$count" \
  --successive > /dev/null

passed=0
failed=0

# the range check must fail on a register of the rotation unit one bit short
status=0
python3 tests/unit/gen_arith_vectors.py "$build/vectors_narrow" --seed "$seed" --count "$count" \
  --narrow product_0 > "$build/narrow.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "^product_0 .*OVERFLOW" "$build/narrow.log"; then
  passed=$((passed + 1))
  echo "rotation ranges with product_0 one bit short: caught"
else
  failed=$((failed + 1))
  echo "rotation ranges with product_0 one bit short: not caught (exit $status), see $build/narrow.log"
fi

check() {
  local name=$1 log=$2 expect=$3 status=$4
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "^PASS $unit" "$log"; then
    passed=$((passed + 1))
    echo "$name: $(grep -m1 "^PASS $unit" "$log")"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "FAIL $unit: 1 of" "$log"; then
    passed=$((passed + 1))
    echo "$name: flipped bit caught"
  elif [ "$expect" = refuse ] && [ "$status" -ne 0 ] && grep -q "requests in successive cycles" "$log"; then
    passed=$((passed + 1))
    echo "$name: successive requests caught"
  else
    failed=$((failed + 1))
    echo "$name: unexpected outcome (exit $status, wanted $expect), see $log"
  fi
}

for unit in cmac_lane lane_reduce rotation_param; do
  list=$build/$unit.f
  {
    echo "$root/rtl/dalby_pkg.sv"
    if [ "$unit" = rotation_param ]; then
      echo "$root/rtl/rsqrt_pipe.sv"
    fi
    echo "$root/rtl/$unit.sv"
    echo "$root/tests/unit/tb_$unit.sv"
  } > "$list"

  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_$unit" -Mdir "$build/obj_$unit" -o sim -f "$list" \
    > "$build/verilator_$unit.log" 2>&1 || { tail -20 "$build/verilator_$unit.log"; exit 1; }

  runs="vectors vectors_broken"
  if [ "$unit" = rotation_param ]; then
    runs="$runs vectors_successive"
  fi
  for run in $runs; do
    case $run in
      vectors_broken) expect=fail ;;
      vectors_successive) expect=refuse ;;
      *) expect=pass ;;
    esac

    log=$build/$run/verilator_$unit.log
    status=0
    (cd "$build/$run" && "$build/obj_$unit/sim") > "$log" 2>&1 || status=$?
    check "$unit verilator $run" "$log" "$expect" "$status"

    log=$build/$run/four_state_$unit.log
    status=0
    (cd "$build/$run" && "$simulate" "$list" "tb_$unit" "$seed") > "$log" 2>&1 || status=$?
    check "$unit four-state $run" "$log" "$expect" "$status"
  done
done

# No job reads r of a GIVENS, so the top-level testbench can't see a fault in
# its rounding. Each copy below breaks that rounding and must fail the
# vectors, in no operation but GIVENS.
mutant() {
  local name=$1 edit=$2 changed=$3
  local copy=$build/rotation_param_$name.sv
  local log=$build/vectors/verilator_rotation_param_$name.log
  local status=0
  sed "$edit" rtl/rotation_param.sv > "$copy"
  if [ "$(grep -cF "$changed" "$copy")" -ne 1 ]; then
    failed=$((failed + 1))
    echo "rotation_param $name: the edit did not apply once"
    return
  fi
  printf '%s\n' "$root/rtl/dalby_pkg.sv" "$root/rtl/rsqrt_pipe.sv" "$copy" \
    "$root/tests/unit/tb_rotation_param.sv" > "$build/rotation_param_$name.f"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_rotation_param -Mdir "$build/obj_rotation_param_$name" -o sim \
    -f "$build/rotation_param_$name.f" > "$build/verilator_rotation_param_$name.log" 2>&1 \
    || { tail -20 "$build/verilator_rotation_param_$name.log"; exit 1; }
  (cd "$build/vectors" && "$build/obj_rotation_param_$name/sim") > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -q "FAIL rotation_param: [0-9]* of" "$log" \
      && ! grep -q "^rotation vector .*(op [1-7])" "$log"; then
    passed=$((passed + 1))
    echo "rotation_param $name: caught, $(grep -o "[0-9]* of [0-9]* vectors differ" "$log")"
  else
    failed=$((failed + 1))
    echo "rotation_param $name: not caught (exit $status), see $log"
  fi
}

# bit 17 of the rounding constant lost for a negative phase, in product_0 only
mutant constant_bit_17 \
  "s/round_constant(factor_shift\[0\], factor_a\[0\]\[17\])/(& \& ~(36'(factor_a[0][17]) << 17))/" \
  "& ~(36'(factor_a[0][17]) << 17))"

# rounding shift of GIVENS held from the operation before
mutant held_shift \
  "s/ROP_GIVENS: round_shift_q\[2\] <= .*;/ROP_GIVENS: round_shift_q[2] <= round_shift_q[2];/" \
  "ROP_GIVENS: round_shift_q[2] <= round_shift_q[2];"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
