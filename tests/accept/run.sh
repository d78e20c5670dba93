#!/bin/sh
# Run the ACCEPT edge test

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sim_timeout=120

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

# Build and run the testbench on one RTL folder, leaving the offsets that lost a frame in lost_offsets.
run_test() {
  source_dir=$1
  work=$2
  lost_offsets=""
  log="$work/sim.log"

  for file in "$source_dir/evd_pkg.sv" "$source_dir/clock_gate.sv" "$source_dir/sram_256x32.sv" \
      "$source_dir/cov_receiver.sv" "$source_dir/matrix_queue.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
      "$here/accept_edge_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
      echo "run.sh: missing $file"
      return 1
    fi
  done
  for tool in verilator timeout; do
    if ! command -v $tool > /dev/null; then
      echo "run.sh: no $tool on the path"
      return 1
    fi
  done

  # Build the testbench without C++ optimization, because the run is a few thousand cycles and the compile
  # takes more than twice as long with it.
  echo "run.sh: building on $source_dir"
  rm -rf "$work/obj"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
      -DUNIT_DELAY= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module accept_edge_tb --Mdir "$work/obj" -o accept_edge_tb \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$source_dir/evd_pkg.sv" "$source_dir/clock_gate.sv" \
      "$source_dir/sram_256x32.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
      "$source_dir/cov_receiver.sv" "$source_dir/matrix_queue.sv" "$here/accept_edge_tb.sv" > "$work/build.log" 2>&1; then
    grep '%Error' "$work/build.log" | head -20
    echo "run.sh: build failed, see $work/build.log"
    return 1
  fi

  # run with a time limit
  echo "run.sh: simulating, offsets -4 to +4 around the edge that clears ACCEPT"
  timeout $sim_timeout "$work/obj/accept_edge_tb" > "$log" 2>&1
  status=$?
  grep '^accept_edge_tb: ' "$log" | grep -v ': offset [-+][0-9]*, first beat offered'
  if [ $status -eq 124 ]; then
    echo "run.sh: simulation timed out after $sim_timeout s, see $log"
    return 1
  fi

  # judge by the summary line, the assertions and the exit status
  lost_offsets=$(sed -n 's/^accept_edge_tb: offset \([-+][0-9]*\): .*LOST A FRAME.*$/\1/p' "$log" | tr '\n' ' ' | \
    sed 's/ $//')
  if ! grep -qE '^accept_edge_tb: (PASS|FAIL)' "$log"; then
    echo "run.sh: no summary line, see $log"
    tail -5 "$log"
    return 1
  fi
  assertions=$(grep -c 'Assertion failed' "$log")
  if [ $assertions -ne 0 ]; then
    echo "run.sh: $assertions assertion failures"
    grep 'Assertion failed' "$log" | head -4
  fi
  if [ -n "$lost_offsets" ]; then
    echo "run.sh: offsets that lost a frame: $lost_offsets"
  fi
  if [ $status -ne 0 ] || [ $assertions -ne 0 ] || grep -q '%Error' "$log" || \
      ! grep -q '^accept_edge_tb: PASS$' "$log"; then
    return 1
  fi
  return 0
}

if [ "$mode" = test ]; then
  if run_test "$rtl" "$build"; then
    echo "TEST PASS"
    exit 0
  fi
  echo "TEST FAIL"
  exit 1
fi

# The folder holds the receiver from before the repair, so the test must fail on it with a lost frame.
echo "run.sh --case: running on $rtl, which must lose a frame"
if run_test "$rtl" "$build"; then
  echo "run.sh --case: TEST PASS, the lost frame was not caught"
  exit 1
fi
echo "run.sh --case: TEST FAIL"
if [ -z "$lost_offsets" ]; then
  echo "run.sh --case: the test failed without an offset that lost a frame"
  exit 1
fi
echo "run.sh --case: caught, offsets that lost a frame: $lost_offsets"
exit 0
