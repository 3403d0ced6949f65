#!/usr/bin/env bash
# Slice unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/slice_rtl/unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
cd "$root"

slice_files=(
  rtl/mgu_pkg.sv
  rtl/models/fakeregfile_64x64.sv
  rtl/models/fakeram_256x64.sv
  rtl/mgu_ram_1r1w_64x64.sv
  rtl/mgu_ram_1rw_256x64.sv
  rtl/mgu_slice_head.sv
  rtl/mgu_slice_arbiter.sv
  rtl/mgu_merge_node.sv
  rtl/mgu_merge_tree.sv
  rtl/mgu_list_input.sv
  rtl/mgu_request_queue.sv
  rtl/mgu_page_bank.sv
  rtl/mgu_reorder.sv
  rtl/mgu_slice.sv
)

echo "lint mgu_slice"
verilator --lint-only -Wall tb/unit/slice_lint.vlt "${slice_files[@]}" --top-module mgu_slice

echo "build merge node test"
verilator --binary --timing --assert -j 2 -Wno-fatal tb/unit/slice_lint.vlt \
  rtl/mgu_pkg.sv rtl/mgu_slice_head.sv rtl/mgu_merge_node.sv tb/unit/merge_node_tb.sv \
  --top-module merge_node_tb -Mdir "$build/merge" -o merge_node_tb > "$build/merge_build.log"

echo "build slice test"
verilator --binary --timing --assert -j 2 -Wno-fatal tb/unit/slice_lint.vlt \
  "${slice_files[@]}" tb/unit/slice_tb.sv \
  --top-module slice_tb -Mdir "$build/slice" -o slice_tb > "$build/slice_build.log"

status=0
for seed in $seeds; do
  echo "run merge node test, seed $seed"
  "$build/merge/merge_node_tb" +seed="$seed" | tee "$build/merge_$seed.log" | grep -v '^pass' || true
  grep -q '^MERGE NODE PASS' "$build/merge_$seed.log" || status=1
  echo "run slice test, seed $seed"
  "$build/slice/slice_tb" +seed="$seed" | tee "$build/slice_$seed.log" | grep -v '^query [0-9]' || true
  grep -q '^SLICE PASS' "$build/slice_$seed.log" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "slice unit tests passed"
else
  echo "slice unit tests FAILED"
fi
exit "$status"
