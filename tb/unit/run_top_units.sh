#!/bin/sh
# Top-level unit tests
set -e
cd "$(dirname "$0")/../.."
work=build/top_rtl/unit
mkdir -p "$work"

common="rtl/mgu_pkg.sv rtl/mgu_spine_stage.sv rtl/mgu_top_flag_stage.sv rtl/mgu_top_fifo.sv
  rtl/mgu_bank_alloc.sv rtl/mgu_dest_alloc.sv rtl/mgu_req_xbar.sv rtl/mgu_rsp_xbar.sv"
top="$common rtl/mgu_sync.sv rtl/mgu_reset_sync.sv rtl/mgu_reset_gate.sv rtl/mgu_list_dist.sv rtl/mgu_fill_dist.sv
  rtl/mgu_page_owner.sv rtl/mgu_top_query.sv rtl/mgu_result.sv rtl/mgu_cfg_handshake.sv rtl/mgu_ahb_regs.sv
  rtl/mgu_top_reset.sv rtl/mgu_top_broadcast.sv rtl/mgu_top.sv tb/unit/mgu_slice_stub.sv"
flags="--binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style"

# build and run the crossbar test
echo "building mgu_xbar_tb"
verilator $flags --top-module mgu_xbar_tb -Mdir "$work/xbar" -o xbar_tb $common tb/unit/mgu_xbar_tb.sv > "$work/xbar.log" 2>&1
echo "running mgu_xbar_tb"
"$work/xbar/xbar_tb" | tee "$work/xbar.out" | grep -v '^- '

# build and run the register-file test on the top with a quiet slice
echo "building mgu_regs_tb"
verilator $flags --top-module mgu_regs_tb -Mdir "$work/regs" -o regs_tb $top tb/unit/mgu_regs_tb.sv > "$work/regs.log" 2>&1
echo "running mgu_regs_tb"
"$work/regs/regs_tb" | tee "$work/regs.out" | grep -v '^- '

# both must pass
grep -q '^UNIT PASS' "$work/xbar.out"
grep -q '^UNIT PASS' "$work/regs.out"
echo "unit tests passed"
