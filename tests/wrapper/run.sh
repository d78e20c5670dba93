#!/bin/sh
# Run the SRAM bank wrapper unit test

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# Power-up states, bits 0 to 5: read_enable_reg, read_pending, write_enable_reg, write_closing, read port open,
# write port open. A port open with its request register set is selected again by the first reset edge.
power_up_states="0 15 33 48 53 58"

usage() {
  echo "usage: $0 [--case] RTL_DIR BUILD_DIR" >&2
  exit 2
}

mode=test
if [ "${1:-}" = "--case" ]; then
  mode=case
  shift
fi
[ $# -eq 2 ] || usage
[ -d "$1" ] || { echo "run.sh: no RTL folder $1"; echo "TEST FAIL"; exit 1; }
rtl=$(cd "$1" && pwd)
build=$(realpath -m "$2")

# keep the build out of the committed folders
case "$build/" in
  "$root/build/"*) ;;
  "$root/"*) echo "run.sh: build folder $build is inside the repository, use build/"; echo "TEST FAIL"; exit 1 ;;
esac
mkdir -p "$build" || { echo "run.sh: cannot make $build"; echo "TEST FAIL"; exit 1; }

# Build the testbench on one RTL folder, run it from every power-up state and leave the counts in globals.
run_test() {
  source_dir=$1
  work=$2
  assertion_failures=0
  edge_misses=0
  data_misses=0
  failed=0
  mkdir -p "$work"
  miss_kinds="$work/edge_miss_kinds.txt"
  : > "$miss_kinds"

  for file in "$source_dir/clock_gate.sv" "$source_dir/sram_256x32.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
      echo "run.sh: missing $file"
      failed=1
      return 1
    fi
  done

  echo "run.sh: building on $source_dir"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module sram_wrapper_tb --Mdir "$work/obj" -o sram_wrapper_tb \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
      "$source_dir/clock_gate.sv" "$source_dir/sram_256x32.sv" "$here/sram_wrapper_tb.sv" > "$work/build.log" 2>&1; then
    grep '%Error' "$work/build.log" | head -20
    echo "run.sh: build failed, see $work/build.log"
    failed=1
    return 1
  fi

  # Raise the error limit so that a failing assertion does not stop the run before the testbench counts its own misses.
  for state in $power_up_states; do
    log="$work/sim_$state.log"
    echo "run.sh: simulating from power-up state $state"
    "$work/obj/sram_wrapper_tb" +power_up=$state +verilator+rand+reset+2 +verilator+seed+$((state + 1)) \
      +verilator+error+limit+1000000 > "$log" 2>&1
    status=$?
    grep -E '^sram_wrapper_tb: (power-up state|(write|read) port .*(after power-up|misses)|reset released|(read|write) burst reset|edge check)' "$log"

    # count the wrapper's assertions and the testbench's own misses
    assertions=$(grep -c 'Assertion failed' "$log")
    edges=$(sed -n 's/^sram_wrapper_tb: edge check \([0-9]*\) misses, data check \([0-9]*\) misses$/\1/p' "$log")
    data=$(sed -n 's/^sram_wrapper_tb: edge check \([0-9]*\) misses, data check \([0-9]*\) misses$/\2/p' "$log")
    other_errors=$(grep '%Error' "$log" | grep -vc 'Assertion failed')
    assertion_failures=$((assertion_failures + assertions))
    if [ -z "$edges" ] || [ -z "$data" ]; then
      echo "run.sh: power-up state $state did not finish, see $log"
      tail -5 "$log"
      failed=1
      continue
    fi
    edge_misses=$((edge_misses + edges))
    data_misses=$((data_misses + data))
    if [ $assertions -ne 0 ]; then
      echo "run.sh: $assertions failures of the wrapper's assertions, by line:"
      grep 'Assertion failed' "$log" | sed 's/.*%Error: \([^:]*\):\([0-9]*\):.*/\2/' | sort -n | uniq -c | \
        while read count line; do
          echo "  $count x line $line: $(sed -n "${line}p" "$source_dir/sram_256x32.sv" | sed 's/^ *//')"
        done
    fi
    if [ $edges -ne 0 ] || [ $data -ne 0 ]; then
      grep -E '^(EDGE|DATA) MISS' "$log" | head -4
    fi
    grep '^EDGE MISS' "$log" | sed 's/^.*: //; s/[0-9][0-9]*/N/g' >> "$miss_kinds"
    if [ $status -ne 0 ] || [ $assertions -ne 0 ] || [ $other_errors -ne 0 ] || [ $edges -ne 0 ] || [ $data -ne 0 ] || \
        ! grep -q '^sram_wrapper_tb: PASS$' "$log"; then
      failed=1
    fi
  done
  echo "run.sh: wrapper assertions $assertion_failures failures, edge check $edge_misses misses, data check $data_misses misses"
  if [ -s "$miss_kinds" ]; then
    echo "run.sh: edge check misses by kind, over all power-up states:"
    sort "$miss_kinds" | uniq -c | sort -rn | sed 's/^/  /'
  fi
  return $failed
}

if [ "$mode" = test ]; then
  if run_test "$rtl" "$build"; then
    echo "TEST PASS"
    exit 0
  fi
  echo "TEST FAIL"
  exit 1
fi

# Run the test on a copy of the wrapper with one patch applied, and succeed only if it fails with every expected
# edge check miss (kinds separated by |), and with the wrapper's assertions too when the last argument asks for them.
run_case() {
  name=$1
  expected_misses=$2
  assertions_expected=$3
  case_dir="$build/$name"
  echo "run.sh --case: $name"
  rm -rf "$case_dir"
  mkdir -p "$case_dir/rtl"
  if ! cp "$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" "$case_dir/rtl/"; then
    echo "run.sh --case: $name: cannot copy the RTL"
    return 1
  fi
  if ! patch -p1 -d "$case_dir/rtl" < "$here/$name.patch"; then
    echo "run.sh --case: $name: the patch does not apply"
    return 1
  fi
  if run_test "$case_dir/rtl" "$case_dir"; then
    echo "run.sh --case: $name: TEST PASS, the fault was not caught"
    return 1
  fi
  echo "run.sh --case: $name: TEST FAIL"
  if [ $edge_misses -eq 0 ]; then
    echo "run.sh --case: $name: the edge check did not catch it"
    return 1
  fi
  unreported=$(echo "$expected_misses" | tr '|' '\n' | while IFS= read -r kind; do
    grep -qxF "$kind" "$miss_kinds" || echo "$kind"
  done)
  if [ -n "$unreported" ]; then
    echo "$unreported" | while IFS= read -r kind; do
      echo "run.sh --case: $name: the edge check never reported \"$kind\""
    done
    return 1
  fi
  if [ "$assertions_expected" = yes ] && [ $assertion_failures -eq 0 ]; then
    echo "run.sh --case: $name: the wrapper's assertions did not catch it"
    return 1
  fi
  echo "$expected_misses" | tr '|' '\n' | while IFS= read -r kind; do
    echo "run.sh --case: $name: caught by the edge check, \"$kind\" among its $edge_misses misses"
  done
  echo "run.sh --case: $name: wrapper's assertions $assertion_failures failures, data check $data_misses misses"
  return 0
}

# Gates without the closing edge, gates that stop during reset, and request registers that hold in reset. A gate that
# stops in reset never clocks the idle port closed in a reset in a burst, and held requests keep the bursting port open.
caught=0
run_case no_closing_edge "no closing edge after the burst, port left open" yes && caught=$((caught + 1))
run_case no_reset_edge "edge stopped during reset|not closed by the second edge of a reset in the other port's read burst|not closed by the second edge of a reset in the other port's write burst" no && caught=$((caught + 1))
run_case request_held_in_reset "not closed by the second edge of a reset in its read burst|not closed by the second edge of a reset in its write burst" no && caught=$((caught + 1))
if [ $caught -ne 3 ]; then
  echo "run.sh --case: $caught of 3 faulty inputs caught"
  exit 1
fi
echo "run.sh --case: all 3 faulty inputs caught"
exit 0
