#!/bin/sh
# Random-bank rate and port timing on one revision
#
# Usage: tests/throughput/run_rate.sh [REVISION], from the repository root,
# with WORK_DIR for the output folder, SEEDS for the case seeds and
# RATE_CPUS for the cores (one process at a time).
set -e
revision=${1:-HEAD}
work=${WORK_DIR:-build/throughput}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
here=$(cd "$(dirname "$0")" && pwd)
pin="taskset -c ${RATE_CPUS:-2}"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# sources of the revision, so that edits in the work tree do not enter
rm -rf "$work/src"
mkdir -p "$work/src"
git archive "$revision" rtl tb model tests/cases design.json | tar -x -C "$work/src"
echo "sources of $(git rev-parse --short "$revision")"

# cases
for seed in $seeds; do
  (cd "$work/src" && $pin python3 "$here/rate_cases.py" --out cases --seed "$seed")
done

# benches at both depths
for depth in 4 16; do
  $pin "$here/build_bench.sh" "$work/src" "$work/top_qd$depth" "$depth" "$work/src/tb/mgu_tb.sv"
  $pin "$here/build_bench.sh" "$work/src" "$work/rate_qd$depth" "$depth" "$here/rate_tb.sv"
done

# runs
for depth in 4 16; do
  for seed in $seeds; do
    cases="$work/src/cases/rate_seed$seed"
    log="$work/top_qd$depth/random_banks_seed$seed.log"
    (cd "$work/src" && $pin "$work/top_qd$depth/obj/bench" +verilator+seed+1 +test=random_banks +seed=1 \
      +period_ns=0.8889 "+cases=cases/rate_seed$seed") > "$log" 2>&1 || true
    echo "top bench, QUEUE_DEPTH $depth, seed $seed: $(grep -E '^(window|FIGURE random|BENCH)' "$log" | tr '\n' ' ')"
    for mode in streamed buffered; do
      log="$work/rate_qd$depth/${mode}_seed$seed.log"
      $pin "$work/rate_qd$depth/obj/bench" "+test=$mode" "+cases=$cases" > "$log" 2>&1 || true
      echo "rate bench, $mode, QUEUE_DEPTH $depth, seed $seed: $(grep -E '^(window|FIGURE|BENCH)' "$log" | tr '\n' ' ')"
    done
  done
done

# port timing, and the top bench's own fill waits after a query and a core reset
log="$work/rate_qd4/ports.log"
$pin "$work/rate_qd4/obj/bench" +test=ports "+cases=$work/src/cases/ports" > "$log" 2>&1 || true
grep -E '^(single_list|fill_wait|fill_reset|ERROR|BENCH)' "$log"
for test in pages reset_core; do
  log="$work/top_qd4/$test.log"
  (cd "$work/src" && $pin "$work/top_qd4/obj/bench" +verilator+seed+1 "+test=$test" +seed=1 +period_ns=0.8889) > "$log" 2>&1 || true
  grep -E 'first fill beat|^BENCH' "$log"
done

# every run must have passed
failed=$(grep -L '^BENCH PASS' "$work"/top_qd*/*.log "$work"/rate_qd*/*.log || true)
if [ -n "$failed" ]; then
  echo "FAIL: runs without BENCH PASS: $failed"
  exit 1
fi
echo "throughput runs passed"
