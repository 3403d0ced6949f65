#!/usr/bin/env bash
# Flat timing runs by mode and corner

set -u

usage() {
  cat <<'EOF'
usage: flow/checks/flat_timing.sh [options]
  --slice-out DIR        slice sign-off output (build/signoff/mgu_slice)
  --top-out DIR          top sign-off output (build/signoff/mgu_top)
  --slice-netlist FILE   slice netlist (DIR/layout/final.v)
  --top-netlist FILE     top netlist (DIR/layout/final.v)
  --slice-spef FILE      slice SPEF, CORNER is replaced (DIR/parasitics/CORNER.spef)
  --top-spef FILE        top SPEF, CORNER is replaced (DIR/parasitics/CORNER.spef)
  --modes "LIST"         modes (func shift)
  --corners "LIST"       corners (SS FF)
  --no-spef              time without parasitics
  --ideal-clocks         keep clocks ideal, for netlists without a tree
  --max-unannotated N    nets allowed without parasitics (10)
  --reports DIR          reports (build/checks/flat_timing)
  --hier-views DIR       also time the top with the slices' timing views from
                         DIR (mgu_slice_slow.lib, _fast, _typical) and compare
                         the slack at every slice pin with the flat figure
  --pin-limit PS         largest difference allowed at a slice pin (5)
EOF
  exit 2
}

slice_out=build/signoff/mgu_slice
top_out=build/signoff/mgu_top
slice_netlist=
top_netlist=
slice_spef=
top_spef=
modes="func shift"
corners="SS FF"
spef=1
ideal=0
max_unannotated=10
reports=build/checks/flat_timing
hier_views=
pin_limit=5

while [ $# -gt 0 ]; do
  case "$1" in
    --slice-out) slice_out=$2; shift 2 ;;
    --top-out) top_out=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --hier-views) hier_views=$2; shift 2 ;;
    --pin-limit) pin_limit=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --no-spef) spef=0; shift ;;
    --ideal-clocks) ideal=1; shift ;;
    --max-unannotated) max_unannotated=$2; shift 2 ;;
    --reports) reports=$2; shift 2 ;;
    *) usage ;;
  esac
done

: "${slice_netlist:=$slice_out/layout/final.v}"
: "${top_netlist:=$top_out/layout/final.v}"
: "${slice_spef:=$slice_out/parasitics/CORNER.spef}"
: "${top_spef:=$top_out/parasitics/CORNER.spef}"
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

if ! command -v sta >/dev/null; then
  echo "flat_timing: FAIL no sta on the path"
  exit 1
fi
if [ "$spef" = 0 ]; then
  echo "flat_timing: note: --no-spef, so every wire is timed as ideal and the figures are not sign-off figures"
fi
if [ "$ideal" = 1 ]; then
  echo "flat_timing: note: --ideal-clocks, so clock skew and insertion delay are left out"
fi

mkdir -p "$reports"
script=$(dirname "$0")/flat_timing.tcl
status=0
summary=()

# one session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    log=$reports/${mode}_${corner}.log
    echo "flat_timing: $mode at $corner, log $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner \
      FLAT_SDC=flow/sdc/mgu_top_$mode.sdc \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_SLICE_SPEF=${slice_spef//CORNER/$corner} \
      FLAT_SPEF=$spef FLAT_IDEAL_CLOCKS=$ideal FLAT_MAX_UNANNOTATED=$max_unannotated \
      FLAT_REPORTS=$reports \
      sta -no_init -no_splash -exit "$script" > "$log" 2>&1
    result=$?
    grep "^flat_timing" "$log"
    if [ $result -ne 0 ]; then
      status=1
      summary+=("$mode $corner FAIL")
      if ! grep -q "^flat_timing .*FAIL" "$log"; then
        echo "flat_timing: FAIL $mode at $corner stopped with status $result:"
        tail -n 5 "$log"
      fi
    else
      summary+=("$mode $corner PASS")
    fi
    # the same mode and corner with the slices' timing views, and the
    # comparison at the slice pins
    if [ -n "$hier_views" ]; then
      case $corner in
        SS) view=slow ;;
        FF) view=fast ;;
        TT) view=typical ;;
        *) view=$corner ;;
      esac
      hier_log=$reports/${mode}_${corner}_hier.log
      echo "flat_timing: $mode at $corner with the slices' timing views, log $hier_log"
      FLAT_LEVEL=hier FLAT_SLICE_LIB=$hier_views/mgu_slice_$view.lib \
        FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_SDC=flow/sdc/mgu_top_$mode.sdc \
        FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
        FLAT_TOP_SPEF=${top_spef//CORNER/$corner} \
        FLAT_SPEF=$spef FLAT_IDEAL_CLOCKS=$ideal FLAT_MAX_UNANNOTATED=$max_unannotated \
        FLAT_REPORTS=$reports \
        sta -no_init -no_splash -exit "$script" > "$hier_log" 2>&1
      grep "^hier_timing" "$hier_log"
      if ! python3 "$(dirname "$0")/slice_pin_compare.py" --limit "$pin_limit" --label "slice pins $mode $corner" \
          --flat "$reports/${mode}_${corner}_slice_pins_flat.txt" \
          --hier "$reports/${mode}_${corner}_slice_pins_hier.txt"; then
        status=1
        summary+=("$mode $corner slice pins FAIL")
      else
        summary+=("$mode $corner slice pins PASS")
      fi
    fi
  done
done

# summary
printf 'flat_timing: %s\n' "${summary[@]}"
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
