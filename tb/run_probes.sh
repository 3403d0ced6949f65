#!/bin/sh
# Probed top bench
#
# Usage: tb/run_probes.sh [test[:seed] ...], with RTL_DIR for another copy of
# the RTL and WORK_DIR for the output folder.
set -e
cd "$(dirname "$0")/.."
rtl_dir=${RTL_DIR:-rtl}
work=${WORK_DIR:-build/bench_probes}
tests=${*:-"final_hold workload random_banks"}
mkdir -p "$work"

# list the RTL in design.json's order
sources=$(python3 -c '
import json, sys
for path in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir")

# Build with tb/mgu_probes.sv, which sign-off's bench leaves out, because that
# bench also runs on netlists and must not reach inside the design.
echo "building the probed bench from $rtl_dir"
if ! verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module mgu_tb -Mdir "$work/obj" -o bench $sources tb/mgu_tb.sv tb/mgu_probes.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL: the probed bench did not build (log $work/build.log)"
  exit 1
fi

# run each test
failed=""
for spec in $tests; do
  test=${spec%%:*}
  seed=1
  case "$spec" in
    *:*) seed=${spec#*:} ;;
  esac
  log="$work/$test.log"
  echo "running $test, seed $seed"
  status=0
  timeout 300 "$work/obj/bench" +verilator+seed+1 "+test=$test" "+seed=$seed" +period_ns=0.8889 > "$log" 2>&1 \
    || status=$?
  grep -E '^(PROBE|FIGURE|final_hold|first row|ERROR|BENCH|%Error)|Assertion failed' "$log" || true

  # a run passes on its verdict and its probe report
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E '^(BENCH FAIL|%Error)|Assertion failed' "$log" \
      || ! grep -q '^PROBE response sources' "$log"; then
    echo "FAIL: $test (exit $status, log $log)"
    failed="$failed $test"
  else
    echo "PASS: $test"
  fi
done

if [ -n "$failed" ]; then
  echo "probed runs failed:$failed"
  exit 1
fi
echo "probed runs passed"
