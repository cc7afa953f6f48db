#!/bin/bash
# Equivalence of two netlists of the layout, register by register, with scan held off
# Environment: PLATFORM_DIR, GOLDEN, REVISED, OUT, THREADS
set -euo pipefail

tools=$(dirname "$(realpath "$0")")
lib=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in R L SL; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=($(ls $lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | sort | head -1))
  done
done
libraries+=($lib/fakeram7_64x256.lib)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$OUT"
out=$(realpath "$OUT")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log" "$out/compare_points.txt"
mkdir -p "$out/in"

# Copies with scan_out made an inner wire, since the chains were stitched
# again after the clock tree and their outputs differ
for side in golden revised; do
  netlist=$GOLDEN
  [ $side = revised ] && netlist=$REVISED
  if [ ! -s "$netlist" ]; then
    echo "eqcheck_netlists.sh: no netlist $netlist" >&2
    exit 1
  fi
  perl -0777 -pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $1 scan_out;/' \
    "$netlist" > "$out/in/$side.v"
  if grep -qE '^\s*output\b.*\bscan_out\b' "$out/in/$side.v"; then
    echo "eqcheck_netlists.sh: scan_out is still a port of $netlist" >&2
    exit 1
  fi
done

# Both sides keep every register under its own name, so registers are paired
# one to one. The control rule is off, as in the RTL job: with it on, the
# check stops at the first stage of a synchronizer (u_error_req_sync), whose
# output the restitched chain takes to one more scan input, a path that is
# dead with scan_en at 0.
{
  echo "input_paths: ['in/golden.v', 'in/revised.v']"
  echo "verilog_design1_top: 'dalby_svd'"
  echo "verilog_design2_top: 'dalby_svd'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "max_reported_differences: 64"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml || status=$?
counted=0
python3 "$tools/eqcheck_points.py" --report report.json \
  --netlists in/golden.v in/revised.v --golden "$GOLDEN" --revised "$REVISED" \
  --status $status --summary compare_points.txt || counted=$?
if [ $status -ne 0 ] || [ $counted -ne 0 ]; then
  exit 1
fi
