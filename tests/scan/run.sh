#!/usr/bin/env bash
# Scan shift test
set -euo pipefail
cd "$(dirname "$0")/../.."
here=tests/scan

usage() {
  cat <<'EOF'
usage: tests/scan/run.sh --slice NETLIST [--top NETLIST] [options]

  --slice FILE         slice netlist (.v) or database (.odb)
  --top FILE           top netlist or database, run with eight copies of --slice
  --out DIR            work folder (default build/scan/<design>)
  --timeout SECONDS    limit for the whole run (default 3600)
  --chain-report FILE  stitch report (scan_chains.txt) to compare lengths with
  --break-chain N      swap one scan link of chain N in a copy of the netlist
                       and simulate that copy, which must fail
  --balance-limit PCT  how far the longest core chain may lie above the mean
                       of the core chains (default 15)
  --trace-only         trace and check the chains, but build and shift nothing
EOF
  exit 2
}

# Report a failure on the terminal, even from a step whose output is logged
exec 3>&1
fail() {
  echo "scan: FAIL, $*" >&3
  exit 1
}

# read the arguments
slice=""
top=""
out=""
limit=3600
report=""
break_chain=""
balance_limit=15
trace_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --slice) slice=${2:?}; shift 2 ;;
    --top) top=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --timeout) limit=${2:?}; shift 2 ;;
    --chain-report) report=${2:?}; shift 2 ;;
    --break-chain) break_chain=${2:?}; shift 2 ;;
    --balance-limit) balance_limit=${2:?}; shift 2 ;;
    --trace-only) trace_only=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$slice" ] || usage
if [ -n "$top" ]; then
  design=mgu_top
  chains=10
else
  design=mgu_slice
  chains=8
fi
if [ -n "$break_chain" ] && ! [[ "$break_chain" =~ ^[0-9]+$ && "$break_chain" -lt "$chains" ]]; then
  fail "--break-chain takes a chain from 0 to $((chains - 1))"
fi
out=${out:-build/scan/$design${break_chain:+_break$break_chain}}
mkdir -p "$out"
deadline=$(( $(date +%s) + limit ))
pin=()
if [ -n "${SCAN_CPUS:-}" ]; then
  pin=(taskset -c "$SCAN_CPUS")
fi
jobs=${SCAN_JOBS:-2}
export TMPDIR=${TMPDIR:-/tmp}

# Run one step within what is left of the time limit
step() {
  local name=$1
  shift
  local left=$(( deadline - $(date +%s) ))
  [ "$left" -gt 0 ] || fail "time limit of $limit s reached before $name"
  local status=0
  "${pin[@]}" timeout "$left" "$@" || status=$?
  if [ "$status" -eq 124 ]; then
    fail "$name timed out (limit $limit s for the run)"
  fi
  return "$status"
}

# check tools and inputs
for tool in python3 yosys verilator make c++ timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$slice" $top $report; do
  [ -f "$file" ] || fail "no file $file"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$lib_dir/asap7sc7p5t_$group")
  done
done
macros=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_64x64.lib")
for file in "${liberty[@]}" "${macros[@]}"; do
  [ -f "$file" ] || fail "no Liberty file $file"
done
echo "scan: $design, work folder $out"

# Write a netlist from a database
netlist_of() {
  local source=$1
  local name
  # Prefix the level, since both final databases are named 6_final.odb.
  name=$2_$(basename "${source%.*}")
  netlist=$source
  if [[ "$source" != *.odb ]]; then
    return
  fi
  command -v openroad >/dev/null || fail "openroad is not installed"
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/write_$name.tcl"
  echo "scan: writing $out/$name.v from $source"
  step "netlist writing" openroad -no_init -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
    || fail "openroad could not write $name.v (see $out/write_$name.log)"
  netlist=$out/$name.v
}
netlist_of "$slice" mgu_slice
slice_netlist=$netlist
top_netlist=""
if [ -n "$top" ]; then
  netlist_of "$top" mgu_top
  top_netlist=$netlist
fi

# build cell models from Liberty
# read_liberty leaves the clock gates out, so scan_chains.py writes their
# latch model after checking the state table, and the SRAMs become empty
# shells, since they are on no chain.
echo "scan: building cell models from ${#liberty[@]} Liberty files"
read_cells=""
for file in "${liberty[@]}"; do
  read_cells+="read_liberty -ignore_miss_func $file; "
done
step "cell models" yosys -q -p "${read_cells} write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty files (see $out/cells.log)"
step "macro shells" yosys -q -p "read_liberty -lib ${macros[0]}; read_liberty -lib ${macros[1]}; write_verilog -blackboxes -noattr $out/macros.v" \
  > "$out/macros.log" 2>&1 || fail "yosys could not read the SRAM views (see $out/macros.log)"
netlists=("$slice_netlist" $top_netlist)
step "clock gate models" python3 $here/scan_chains.py models --netlists "${netlists[@]}" \
  --models "$out/cells.v" "$out/macros.v" --liberty "${liberty[@]}" --blocks mgu_slice --out "$out/extra_cells.v" \
  || fail "cell models are missing"
models=("$out/cells.v" "$out/macros.v" "$out/extra_cells.v")
design_args=(--design "$design" --slice "$slice_netlist" --models "${models[@]}" --chains "$chains")
if [ -n "$top_netlist" ]; then
  design_args+=(--top "$top_netlist")
fi

# trace the chains
echo "scan: tracing the chains in the netlist"
report_args=()
if [ -n "$report" ]; then
  report_args=(--chain-report "$report")
fi
trace_status=0
step "tracing" python3 $here/scan_chains.py trace "${design_args[@]}" "${report_args[@]}" \
  --balance-limit "$balance_limit" --expect "$out/chains.txt" --bench "$out/scan_bench.sv" | tee "$out/trace.log" || trace_status=$?
[ -s "$out/scan_bench.sv" ] || fail "the tracer wrote no bench"

# break one link in a copy
# The expected chains stay those of the intact netlist, so the simulation
# of the copy must miss on the broken chain.
if [ -n "$break_chain" ]; then
  [ "$trace_status" -eq 0 ] || fail "the intact netlist does not trace, so no link is broken"
  if [ -n "$top_netlist" ]; then
    broken=$out/$(basename "${top_netlist%.v}")_broken.v
    step "link breaking" python3 $here/scan_chains.py break "${design_args[@]}" --chain "$break_chain" --out "$broken" \
      || fail "no link could be broken on chain $break_chain"
    top_netlist=$broken
    design_args+=(--top "$broken")
  else
    broken=$out/$(basename "${slice_netlist%.v}")_broken.v
    step "link breaking" python3 $here/scan_chains.py break "${design_args[@]}" --chain "$break_chain" --out "$broken" \
      || fail "no link could be broken on chain $break_chain"
    slice_netlist=$broken
    design_args+=(--slice "$broken")
  fi
  echo "scan: tracing the broken copy"
  step "tracing" python3 $here/scan_chains.py trace "${design_args[@]}" | tee "$out/trace_broken.log" || trace_status=$?
fi
if [ "$trace_status" -ne 0 ] && [ ! -s "$out/chains.txt" ]; then
  fail "the chains could not be traced (see $out/trace.log)"
fi

# stop after the trace if asked
if [ "$trace_only" -eq 1 ]; then
  [ "$trace_status" -eq 0 ] || fail "the tracer found faults (see $out/trace*.log)"
  echo "scan: chains traced and checked, no shift simulated (--trace-only)"
  exit 0
fi

# build the simulator
# The slice is kept as one module, so the eight copies at the top compile
# once. The DFG pass is off, because on the top it took two thirds of a
# 12-minute verilation. At the top, -O0 saved 300 s of compilation and lost
# as much in simulation, so the evaluation code keeps -O1.
echo "scan: building the Verilator model"
printf '`verilator_config\nno_inline -module "mgu_slice"\n' > "$out/scan.vlt"
sources=("$out/scan.vlt" "${models[@]}" "$slice_netlist" $top_netlist "$out/scan_bench.sv" "$here/scan_main.cpp")
build_start=$(date +%s)
step "verilator build" verilator --cc --exe --build -j "$jobs" --top-module scan_bench \
  -Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-initial unique -Mdir "$out/obj" -o scan_sim \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "the Verilator build failed (see $out/build.log)"
echo "scan: model built in $(( $(date +%s) - build_start )) s"

# shift the patterns
# Flops start from random values, so nothing depends on the simulator's
# start state.
sim_status=0
step "simulation" "$out/obj/scan_sim" "$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 \
  | tee "$out/sim.log" || sim_status=$?
grep -q "^scan: [0-9]* passed, [0-9]* failed" "$out/sim.log" || fail "the simulation ended without a result"

# judge the run
misses=()
if [ "$trace_status" -ne 0 ]; then
  misses+=("the tracer found faults (see $out/trace*.log)")
fi
if [ "$sim_status" -ne 0 ]; then
  misses+=("$(grep -c '^chain .*, fail' "$out/sim.log") chains missed in simulation (see $out/sim.log)")
fi
if [ "${#misses[@]}" -gt 0 ]; then
  fail "$(IFS=';'; echo "${misses[*]}" | sed 's/;/, and /g')"
fi
echo "scan: PASS"
