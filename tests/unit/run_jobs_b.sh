#!/bin/sh
# Unit bench of the QR and SVD jobs on the real datapath, built with Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_jobs_b
mkdir -p "$build"

python3 "$root/tests/unit/gen_jobs_b.py" "$build/vectors" > "$build/vectors.log"

rtl="$root/rtl/dalby_pkg.sv $root/rtl/job_qr.sv $root/rtl/job_svd.sv $root/rtl/datapath.sv
  $root/rtl/read_port.sv $root/rtl/delay_line.sv $root/rtl/operand_crossbar.sv $root/rtl/coef_file.sv
  $root/rtl/write_back.sv $root/rtl/cmac_lane.sv $root/rtl/lane_reduce.sv $root/rtl/rotation_param.sv
  $root/rtl/rsqrt_pipe.sv $root/rtl/sram_64x256.sv $root/tb/models/fakeram7_64x256.sv"
for file in $rtl; do
  test -f "$file" || { echo "missing $file"; exit 1; }
done

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module jobs_b_tb -Mdir "$build/jobs" $rtl "$root/tests/unit/jobs_b_tb.sv" > "$build/jobs_build.log"

# once straight through for the cycle counts, then with yields at random
# step boundaries and another job clobbering the parameter file meanwhile
"$build/jobs/Vjobs_b_tb" +vectors="$build/vectors" | tee "$build/jobs_run.log"
grep -q "^JOBS PASS" "$build/jobs_run.log"
"$build/jobs/Vjobs_b_tb" +vectors="$build/vectors" +yield_rate=40 | tee "$build/jobs_yield.log"
grep -q "^JOBS PASS" "$build/jobs_yield.log"
