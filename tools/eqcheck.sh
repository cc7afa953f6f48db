#!/bin/bash
# Equivalence of the placed, scan-stitched netlist with the RTL
# Environment: PLATFORM_DIR, RTL_LIST, NETLIST, STAGES (synthesis stages), OUT, THREADS
set -euo pipefail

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
rm -rf "$out/in" "$out/stages"
mkdir -p "$out/in"
cp -r "$(realpath "$STAGES")" "$out/stages"

sources=()
while read -r line; do
  [ -n "$line" ] && sources+=("$(realpath "$line")")
done < "$RTL_LIST"
lib_words=()
for file in "${libraries[@]}"; do
  lib_words+=(--lib "$file")
done

# Reference without the scan outputs, which only the netlist drives
gatesyn ref --top dalby_svd "${lib_words[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${sources[@]}"

# Netlist copy with scan_out made an inner wire
perl -0777 -pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $1 scan_out;/' \
  "$NETLIST" > "$out/in/netlist.v"

care=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/findings.txt"; then
  care=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'dalby_svd'"
  echo "verilog_design2_top: 'dalby_svd'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml
