#!/bin/bash
# Faulty inputs of the power breakdown

set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 RUN_FOLDER RTL_FOLDER [WORK_FOLDER]" >&2
  exit 2
fi
run=$(realpath "$1")
rtl=$(realpath "$2")
work=${3:-$(mktemp -d)}
script=$(realpath "$(dirname "$0")/../../flow/power_breakdown.py")
python=${PYTHON:-python3}
passed=0
failed=0

for file in layout/final.v power/instances.tsv report.json activity/activity.tcl; do
  if [ ! -f "$run/$file" ]; then
    echo "power_breakdown_case: $run/$file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Make a run folder that shares the netlist and copies what a case changes
make_case() {
  local case=$work/$1
  rm -rf "$case"
  mkdir -p "$case/layout" "$case/power" "$case/activity"
  ln -s "$run/layout/final.v" "$case/layout/final.v"
  cp "$run/power/instances.tsv" "$case/power/instances.tsv"
  cp "$run/report.json" "$case/report.json"
  cp "$run/activity/activity.tcl" "$case/activity/activity.tcl"
  echo "$case"
}

# Expect a run to succeed
expect_pass() {
  local name=$1
  shift
  echo "power_breakdown_case: $name: expecting a pass"
  if "$python" "$script" "$@" > "$work/$name.log" 2>&1; then
    echo "power_breakdown_case: $name: passed as expected"
    passed=$((passed + 1))
  else
    echo "power_breakdown_case: $name: FAILED, the clean copy was refused:"
    grep 'error' "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

# Expect a run to fail with a given message
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "power_breakdown_case: $name: expecting a failure matching '$pattern'"
  if "$python" "$script" "$@" > "$work/$name.log" 2>&1; then
    echo "power_breakdown_case: $name: FAILED, the faulty input was accepted"
    failed=$((failed + 1))
  elif grep -E -q "$pattern" "$work/$name.log"; then
    grep -E "$pattern" "$work/$name.log" | head -3
    echo "power_breakdown_case: $name: refused as expected"
    passed=$((passed + 1))
  else
    echo "power_breakdown_case: $name: FAILED, refused without the expected message:"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Pick rows of netlist instances, away from the antenna diodes at the top of the table
removed=$(awk -F'\t' '$1 ~ /^u_/ {print $1; exit}' "$run/power/instances.tsv")
garbled=$(awk -F'\t' '$1 ~ /^_[0-9]+_$/ {print NR; exit}' "$run/power/instances.tsv")
doubled=$(awk -F'\t' '$1 ~ /^load_slew/ {print NR; exit}' "$run/power/instances.tsv")
negative=$(awk -F'\t' '$1 ~ /^rebuffer/ {print NR; exit}' "$run/power/instances.tsv")
echo "power_breakdown_case: removing the row of $removed, garbling line $garbled, doubling line $doubled," \
  "negating line $negative"

# Run the clean copy
case=$(make_case clean)
expect_pass clean "$case" --rtl "$rtl" --out "$case/out" --ports

# Delete one row
case=$(make_case missing_row)
awk -F'\t' -v name="$removed" '$1 != name' "$run/power/instances.tsv" > "$case/power/instances.tsv"
expect_fail missing_row "no row for $(printf '%s' "$removed" | sed 's/[][$.]/\\&/g')" "$case" --rtl "$rtl" --out "$case/out"

# Garble another
case=$(make_case garbled_row)
awk -F'\t' -v OFS='\t' -v line="$garbled" 'NR == line {$4 = "4.1e-1O"} {print}' "$run/power/instances.tsv" \
  > "$case/power/instances.tsv"
expect_fail garbled_row "instances.tsv:$garbled: switching_w .* is not a number" "$case" --rtl "$rtl" --out "$case/out"

# Repeat a row
case=$(make_case duplicate_row)
awk -v line="$doubled" '{print} NR == line {print}' "$run/power/instances.tsv" > "$case/power/instances.tsv"
expect_fail duplicate_row "instances.tsv:$((doubled + 1)): .* already has a row on line $doubled" \
  "$case" --rtl "$rtl" --out "$case/out"

# Make a leakage figure negative
case=$(make_case negative_value)
awk -F'\t' -v OFS='\t' -v line="$negative" 'NR == line {$5 = "-" $5} {print}' "$run/power/instances.tsv" \
  > "$case/power/instances.tsv"
expect_fail negative_value "instances.tsv:$negative: leakage_w .* is negative" "$case" --rtl "$rtl" --out "$case/out"

# Move the report's clock figure by 0.05 mW
case=$(make_case report_mismatch)
"$python" - "$case/report.json" <<'EOF'
import json
import sys

with open(sys.argv[1]) as source:
    report = json.load(source)
report["figures"]["clock_power_mw"] += 0.05
with open(sys.argv[1], "w") as target:
    json.dump(report, target)
EOF
expect_fail report_mismatch "clock_power_mw: .* MISMATCH" "$case" --rtl "$rtl" --out "$case/out"

# Drop the activity of one macro clock pin
case=$(make_case missing_pin)
grep -v -F 'g_bank\[2\].u_bank.u_macro.clk1)' "$run/activity/activity.tcl" > "$case/activity/activity.tcl"
expect_fail missing_pin "has no activity for .*g_bank\[2\]\.u_bank\.u_macro\.clk1" \
  "$case" --rtl "$rtl" --out "$case/out" --ports

echo "power_breakdown_case: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
