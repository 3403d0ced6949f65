#!/bin/sh
# Build a bench on a copy of the RTL with QUEUE_DEPTH set
#
# Usage: build_bench.sh SRC_DIR OUT_DIR QUEUE_DEPTH BENCH_FILE, where SRC_DIR
# holds rtl/ and design.json.
set -e
src=$1
out=$2
depth=$3
bench=$4
top=$(basename "$bench" .sv)
mkdir -p "$out"

# The design takes QUEUE_DEPTH from mgu_pkg alone, so the copy's package is
# changed and nothing else.
rm -rf "$out/rtl"
cp -r "$src/rtl" "$out/rtl"
sed -i "s/localparam int QUEUE_DEPTH = [0-9]*;/localparam int QUEUE_DEPTH = $depth;/" "$out/rtl/mgu_pkg.sv"
grep -q "localparam int QUEUE_DEPTH = $depth;" "$out/rtl/mgu_pkg.sv" || { echo "QUEUE_DEPTH not set in $out/rtl"; exit 1; }

# list the RTL in design.json's order
sources=$(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + path[len("rtl"):])
' "$src/design.json" "$out/rtl")

verilator --binary --timing --assert -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module "$top" -Mdir "$out/obj" -o bench $sources "$bench" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: build of $bench in $out"; exit 1; }
echo "built $out/obj/bench ($top, QUEUE_DEPTH $depth)"
