#!/usr/bin/env bash
# Project checks on bad inputs

set -u

slice_db=${BAD_SLICE_DB:-build/mgu_slice/results/asap7/mgu_slice/base/6_final.odb}
top_db=${BAD_TOP_DB:-build/mgu_top/results/asap7/mgu_top/base/6_final.odb}
# a top on which the scan-output proof passes (the base trial's scan_out
# gates fail it); each bad input below must then fail for its own reason
si_top_db=${BAD_SI_TOP_DB:-$top_db}
placed_top_db=${BAD_PLACED_TOP_DB:-build/mgu_top/results/asap7/mgu_top/base/3_4_place_resized.odb}
slice_lib=${BAD_SLICE_LIB:-build/mgu_top/slice_views/mgu_slice_slow.lib}
top_power=${BAD_TOP_POWER:-build/signoff/mgu_top/power/instances.tsv}
handoff=${BAD_HANDOFF:-build/handoff/mgu_slice/base}
work=${BAD_WORK:-build/checks/bad_inputs}
cpus=${CHECK_CPUS:-6-8}
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

checks=$(dirname "$0")
python_run="taskset -c $cpus openroad -python -no_splash -exit"
tcl_run="taskset -c $cpus openroad -no_init -no_splash -exit"
mkdir -p "$work"
misses=0

for needed in "$slice_db" "$top_db" "$placed_top_db" "$slice_lib" "$top_power" "$handoff/mgu_slice.lef"; do
  if [ ! -f "$needed" ]; then
    echo "bad_inputs: FAIL no good input at $needed"
    exit 1
  fi
done

# Run a check that must fail, and say how it failed.
expect_fail() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "bad_inputs: $name"
  "$@" > "$log" 2>&1
  local result=$?
  local reason
  reason=$(grep -m1 "FAIL" "$log")
  if [ $result -ne 0 ] && [ -n "$reason" ]; then
    echo "bad_inputs:   fails as it must: $reason"
  else
    echo "bad_inputs:   MISS status $result, log $log"
    misses=$((misses + 1))
  fi
}

mutate() {
  $python_run "$checks/mutate.py" --odb "$1" --out "$2" --change "$3" > "$2.log" 2>&1 \
    || { echo "bad_inputs: FAIL could not make $2"; exit 1; }
}

port_clocks() {
  env CHECK_SDC=flow/sdc/$1_func.sdc CHECK_CORNER=SS CHECK_CLOCK=clk_core \
    CHECK_SKEW_LIMIT=${LIMIT:-30} CHECK_EXTRA_LIBS=$slice_lib "${@:2}" \
    $tcl_run "$checks/port_clocks.tcl"
}

# proof of the scan-output false path: constraints without the case
# analysis, and a scan flop whose next state follows SI with SE at 0
sed '/set_case_analysis 0 \[get_ports scan_en\]/d' flow/sdc/mgu_top_func.sdc > "$work/no_scan_case.sdc"
expect_fail scan_si_no_case $python_run "$checks/scan_si_func.py" --odb "$si_top_db" --slice-odb "$slice_db" \
  --sdc "$work/no_scan_case.sdc" --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p "$work/si_lib"
printf 'library (bad) {\n  cell (SDFHx1_ASAP7_75t_L) {\n    ff (IQN,IQNN) {\n      next_state : "(!D * !SE) + (!SI * !SE) + (SE * !SI)";\n    }\n  }\n}\n' \
  > "$work/si_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_000000.lib"
expect_fail scan_si_bad_function $python_run "$checks/scan_si_func.py" --odb "$si_top_db" --slice-odb "$slice_db" \
  --sdc flow/sdc/mgu_top_func.sdc --liberty-dir "$work/si_lib"

# utilization
expect_fail utilization_missing $python_run "$checks/utilization.py" --odb "$work/missing.odb"
expect_fail utilization_wrong_design $python_run "$checks/utilization.py" --odb "$top_db"
expect_fail utilization_target $python_run "$checks/utilization.py" --odb "$slice_db" --target 40

# SLVT share
mutate "$slice_db" "$work/slvt.odb" slvt
expect_fail slvt_swapped $python_run "$checks/slvt_share.py" --odb "$work/slvt.odb" --design mgu_slice

# slice row and strip
mutate "$top_db" "$work/channel.odb" channel
expect_fail slice_row_channel $python_run "$checks/slice_row.py" --odb "$work/channel.odb"
mutate "$top_db" "$work/order.odb" order
expect_fail slice_row_order $python_run "$checks/slice_row.py" --odb "$work/order.odb"
mutate "$top_db" "$work/aspect.odb" aspect
expect_fail strip_aspect_tall $python_run "$checks/strip_aspect.py" --odb "$work/aspect.odb"

# result pins
mutate "$top_db" "$work/result_pin.odb" result_pin
expect_fail result_pin_moved $python_run "$checks/result_pins.py" --odb "$work/result_pin.odb"
expect_fail result_pins_eco_window $python_run "$checks/result_pins.py" --odb "$top_db" --revision eco
expect_fail result_pins_eco_unmoved $python_run "$checks/result_pins.py" --odb "$top_db" --revision eco \
  --base "$top_db"

# clocks at the port registers
expect_fail port_clocks_missing_spef port_clocks mgu_slice CHECK_ODB="$slice_db" CHECK_SPEF="$work/missing.spef"
LIMIT=1 expect_fail port_clocks_limit port_clocks mgu_slice CHECK_ODB="$slice_db" CHECK_SPEF=
expect_fail port_clocks_no_tree port_clocks mgu_top CHECK_ODB="$placed_top_db" CHECK_SPEF=

# top drop with the slices' current spread
printf '# profile with a bad line\n0 0.001\n1 x\n' > "$work/bad_profile.txt"
expect_fail ir_spread_bad_profile taskset -c "$cpus" "$checks/ir_spread.sh" --top-db "$top_db" \
  --top-power "$top_power" --slice-mw 65 --profile "$work/bad_profile.txt" --out "$work/ir_spread" \
  --modes spread --nets VDD
expect_fail ir_spread_missing_power taskset -c "$cpus" "$checks/ir_spread.sh" --top-db "$top_db" \
  --top-power "$work/missing.tsv" --slice-mw 65 --profile "$work/bad_profile.txt" --out "$work/ir_spread"

# flat timing
expect_fail flat_missing_netlist taskset -c "$cpus" "$checks/flat_timing.sh" \
  --slice-out "$work/missing" --top-out "$work/missing" --modes func --corners SS --reports "$work/flat"

# scan chain balance, with no room above the mean
expect_fail scan_balance_limit taskset -c "$cpus" tests/scan/run.sh --slice "$slice_db" --top "$top_db" \
  --trace-only --balance-limit 0 --out "$work/scan_balance"

# Make netlists and estimated SPEF of the good databases, then break them.
env VIEW_ODB="$slice_db" VIEW_OUT="$work/slice" $tcl_run "$checks/placed_views.tcl" > "$work/slice_views.log" 2>&1 \
  || { echo "bad_inputs: FAIL no slice netlist, see $work/slice_views.log"; exit 1; }
env VIEW_ODB="$top_db" VIEW_OUT="$work/top" VIEW_EXTRA_LIBS="$slice_lib" $tcl_run "$checks/placed_views.tcl" \
  > "$work/top_views.log" 2>&1 || { echo "bad_inputs: FAIL no top netlist, see $work/top_views.log"; exit 1; }
sed 's/^module mgu_slice /module mgu_slice_renamed /' "$work/slice.v" > "$work/slice_renamed.v"
awk '/^\*D_NET/ { count++; skip = (count <= 100) } !skip { print } /^\*END/ { skip = 0 }' \
  "$work/slice.spef" > "$work/slice_stripped.spef"
expect_fail port_clocks_unannotated port_clocks mgu_slice CHECK_ODB="$slice_db" CHECK_SPEF="$work/slice_stripped.spef"
expect_fail flat_unlinked_slice taskset -c "$cpus" "$checks/flat_timing.sh" \
  --slice-netlist "$work/slice_renamed.v" --top-netlist "$work/top.v" --no-spef --ideal-clocks \
  --modes func --corners SS --reports "$work/flat"
expect_fail flat_unannotated taskset -c "$cpus" "$checks/flat_timing.sh" \
  --slice-netlist "$work/slice.v" --top-netlist "$work/top.v" \
  --slice-spef "$work/slice_stripped.spef" --top-spef "$work/top.spef" --ideal-clocks \
  --modes func --corners SS --reports "$work/flat"

# hand-off views of the slice
views_sta="taskset -c $cpus sta -no_init -no_splash -exit"
mkdir -p "$work/views"
awk '/^  PIN lin_valid$/ { skip = 1 } !skip { print } /^  END lin_valid$/ { skip = 0 }' \
  "$handoff/mgu_slice.lef" > "$work/views/no_pin.lef"
expect_fail views_lef_missing_pin env VIEW_DESIGN=mgu_slice VIEW_ODB="$slice_db" VIEW_LEF="$work/views/no_pin.lef" \
  VIEW_SUPPLY_LAYER=M6 $tcl_run flow/scripts/views_check_lef.tcl
grep -v "clock : true" "$handoff/mgu_slice_SS.lib" > "$work/views/no_clock.lib"
expect_fail views_liberty_no_clock env VIEW_DESIGN=mgu_slice VIEW_CORNER=SS VIEW_LIB="$work/views/no_clock.lib" \
  VIEW_NETLIST="$handoff/mgu_slice.v" VIEW_CLOCKS=clk_core $views_sta flow/scripts/views_check_liberty.tcl
check_views_sdc() {
  env VIEW_DESIGN=mgu_slice VIEW_MODE=func VIEW_CORNER=SS VIEW_OUT_SDC="$1" VIEW_NETLIST="$handoff/mgu_slice.v" \
    VIEW_SPEF="$handoff/mgu_slice_SS.spef" VIEW_EXTRA_LIBS= VIEW_SLACKS="$handoff/checks/sdc_func_SS.slack" \
    VIEW_TOLERANCE=2.0 $views_sta flow/scripts/views_check_sdc.tcl
}
{ echo "source /opt/signoff/sdc.tcl"; cat "$handoff/mgu_slice_func_SS.sdc"; } > "$work/views/sources.sdc"
expect_fail views_sdc_sources check_views_sdc "$work/views/sources.sdc"
awk '/^set_output_delay .* -max / { for (i = 1; i < NF; i++) if ($i == "-max") $(i + 1) += 100 } { print }' \
  "$handoff/mgu_slice_func_SS.sdc" > "$work/views/shifted.sdc"
expect_fail views_sdc_shifted check_views_sdc "$work/views/shifted.sdc"
sed -e '/^source \/opt\/signoff\/sdc.tcl/d' -e 's/\[at_mean_arrival clk_core\]/{-clock clk_core}/' \
  flow/sdc/mgu_slice_func.sdc > "$work/views/no_reference.sdc"
expect_fail views_sdc_no_reference env VIEW_DESIGN=mgu_slice VIEW_MODE=func VIEW_CORNER=SS VIEW_ODB="$slice_db" \
  VIEW_SPEF="$handoff/mgu_slice_SS.spef" VIEW_SDC="$work/views/no_reference.sdc" VIEW_EXTRA_LIBS= \
  VIEW_OUT_SDC="$work/views/no_reference_out.sdc" VIEW_SLACKS="$work/views/no_reference.slack" \
  $tcl_run flow/scripts/views_sdc.tcl

# slice-pin comparison of flat and hierarchical timing: one slack moved by
# 10 ps, and a table that is not there
mkdir -p "$work/pins"
printf 'u_slice_0 lin_data[0] input 120.0 30.0\nu_slice_0 ret_data[0] output 80.0 25.0\n' > "$work/pins/flat.txt"
printf 'u_slice_0 lin_data[0] input 120.0 30.0\nu_slice_0 ret_data[0] output 90.0 25.0\n' > "$work/pins/moved.txt"
expect_fail slice_pins_moved python3 "$checks/slice_pin_compare.py" --flat "$work/pins/flat.txt" --hier "$work/pins/moved.txt"
expect_fail slice_pins_missing python3 "$checks/slice_pin_compare.py" --flat "$work/pins/flat.txt" --hier "$work/pins/missing.txt"

if [ $misses -ne 0 ]; then
  echo "bad_inputs: FAIL $misses checks passed a bad input"
  exit 1
fi
echo "bad_inputs: PASS every check failed on its bad input"
