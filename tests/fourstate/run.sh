#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

# build from the design's RTL list
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "fourstate: compiling ${#files[@]} files"
iverilog -g2012 -gsupported-assertions -o "$out/fourstate.vvp" -s fourstate_tb "${files[@]}" tests/fourstate/fourstate_tb.sv

# run and require the pass line
echo "fourstate: running"
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
