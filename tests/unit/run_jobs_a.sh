#!/bin/sh
# Unit benches of the merge job and of the sequencer with all its jobs, built with Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_jobs_a
cases=$root/tests/cases
mkdir -p "$build"

python3 "$root/tests/unit/gen_merge.py" "$build/vectors" > "$build/vectors.log"

datapath="$root/rtl/dalby_pkg.sv $root/rtl/datapath.sv $root/rtl/read_port.sv $root/rtl/delay_line.sv
  $root/rtl/operand_crossbar.sv $root/rtl/coef_file.sv $root/rtl/write_back.sv $root/rtl/cmac_lane.sv
  $root/rtl/lane_reduce.sv $root/rtl/rotation_param.sv $root/rtl/rsqrt_pipe.sv $root/rtl/sram_64x256.sv
  $root/tb/models/fakeram7_64x256.sv"
node="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/rtl/clock_gate.sv $root/rtl/ingest_buffer.sv $root/rtl/chain_rx.sv $root/rtl/chain_tx.sv $root/rtl/message_receiver.sv
  $root/rtl/sequencer.sv $root/rtl/job_qr.sv $root/rtl/job_merge.sv $root/rtl/job_send.sv $root/rtl/job_svd.sv"
for file in $datapath $node; do
  test -f "$file" || { echo "missing $file"; exit 1; }
done

compile() {
  top=$1
  folder=$2
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$folder" "$@" > "$build/$folder.log"
}

# merge against the reference model
compile merge_tb merge $datapath "$root/rtl/job_merge.sv" "$root/tests/unit/merge_tb.sv"
"$build/merge/Vmerge_tb" +vectors="$build/vectors" | tee "$build/merge_run.log"
grep -q "^MERGE PASS" "$build/merge_run.log"

# The loop check must catch a schedule slowed by three cycles a wave.
sed 's/localparam int FRAME = LAT_ROT + ST_RESULT + 1 - ST_XBAR;/localparam int FRAME = 27;/' \
  "$root/rtl/job_merge.sv" > "$build/job_merge_slow.sv"
grep -q "FRAME = 27;" "$build/job_merge_slow.sv"
compile merge_tb merge_slow $datapath "$build/job_merge_slow.sv" "$root/tests/unit/merge_tb.sv"
if "$build/merge_slow/Vmerge_tb" +vectors="$build/vectors" > "$build/merge_slow_run.log" 2>&1; then
  echo "MERGE FAIL slowed schedule passed the loop check"
  exit 1
fi
grep -q "loop_check" "$build/merge_slow_run.log"
echo "loop check caught the slowed schedule"

# Without its clears the merge must fail on the stale-slot case, and the
# write-back row check must fire. The error limit lets the run reach the
# comparison after the first assertion.
stale=$(awk '$3 == "stale_slots" {print $2}' "$build/vectors.log")
test -n "$stale"
sed "s/wb_clear = 1'b1/wb_clear = 1'b0/" "$root/rtl/job_merge.sv" > "$build/job_merge_no_clear.sv"
grep -q "wb_clear = 1'b0" "$build/job_merge_no_clear.sv"
if grep -q "wb_clear = 1'b1" "$build/job_merge_no_clear.sv"; then
  echo "MERGE FAIL a clear of the merge is left in the copy"
  exit 1
fi
compile merge_tb merge_no_clear $datapath "$build/job_merge_no_clear.sv" "$root/tests/unit/merge_tb.sv"
if "$build/merge_no_clear/Vmerge_tb" +vectors="$build/vectors" +verilator+error+limit+100000 \
    > "$build/merge_no_clear_run.log" 2>&1; then
  echo "MERGE FAIL the merge without its clears passed"
  exit 1
fi
grep -q "^case $stale row" "$build/merge_no_clear_run.log"
grep -q "wb_row_check" "$build/merge_no_clear_run.log"
echo "missing clears caught: $(grep -c "^case $stale row .*got" "$build/merge_no_clear_run.log") rows of case $stale, $(grep -c "wb_row_check" "$build/merge_no_clear_run.log") row checks"

# One lane slot off by one column must trip the slot check.
sed "0,/wb_slot\[l\] = element\[l\]\[2:0\];/s//wb_slot[l] = element[l][2:0] ^ 3'd1;/" \
  "$root/rtl/job_merge.sv" > "$build/job_merge_wrong_slot.sv"
test "$(grep -c "element\[l\]\[2:0\] ^ 3'd1" "$build/job_merge_wrong_slot.sv")" -eq 1
compile merge_tb merge_wrong_slot $datapath "$build/job_merge_wrong_slot.sv" "$root/tests/unit/merge_tb.sv"
if "$build/merge_wrong_slot/Vmerge_tb" +vectors="$build/vectors" > "$build/merge_wrong_slot_run.log" 2>&1; then
  echo "MERGE FAIL a wrong write-back slot passed"
  exit 1
fi
grep -q "wb_slot_check" "$build/merge_wrong_slot_run.log"
echo "slot check caught the wrong slot"

# sequencer scenarios
compile sequencer_tb sequencer $datapath $node "$root/tests/unit/sequencer_tb.sv"
run() {
  name=$1
  shift
  "$build/sequencer/Vsequencer_tb" "$@" > "$build/sequencer_$name.log" 2>&1 || true
  if grep -q "^SEQUENCER PASS" "$build/sequencer_$name.log"; then
    echo "$name: $(grep -h "FIGURE\|yields\|apart" "$build/sequencer_$name.log" | tr '\n' ' ')PASS"
  else
    echo "$name: FAIL"
    tail -5 "$build/sequencer_$name.log"
    status=1
  fi
}

status=0
run first +case="$cases/first"
run middle +case="$cases/middle"
run middle_late +case="$cases/middle" +late_chain=1 +verilator+seed+1
run stalls +case="$cases/stalls" +gaps=30 +ready=40 +verilator+seed+2
run stalls_late +case="$cases/stalls" +late_chain=1 +gaps=10 +verilator+seed+3
run errors +case="$cases/errors" +gaps=10 +verilator+seed+4
run enable +case="$cases/enable" +clear_enable=1
run first_last +case="$cases/first_last" +ready=60 +verilator+seed+5
run last_workload +case="$cases/last_workload"
run last_late +case="$cases/last_workload" +late_chain=1 +gaps=20 +ready=50 +verilator+seed+6
exit $status
