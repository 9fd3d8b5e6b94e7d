#!/bin/sh
# ==========================================================================
# run.sh : build and run the issue bank unit testbench
# ==========================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
depth=${DEPTH:-24}
out=$root/build/bank/unit_$depth

rm -rf "$out"
mkdir -p "$(dirname "$out")"
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-UNUSEDPARAM \
  -GDEPTH="$depth" --top-module tb_viq_issue_bank --Mdir "$out" \
  "$root/rtl/viq_pkg.sv" \
  "$root/models/fakeregfile_32x46.v" \
  "$root/models/ICGx2_ASAP7_75t_L.v" \
  "$root/rtl/viq_clock_gate.sv" \
  "$root/rtl/viq_payload_ram.sv" \
  "$root/rtl/viq_issue_bank.sv" \
  "$root/tests/unit/bank/tb_viq_issue_bank.sv" > "$out.log" 2>&1 || { cat "$out.log"; exit 1; }

status=0
"$out/Vtb_viq_issue_bank" > "$out.run.log" 2>&1 || status=$?
cat "$out.run.log"
[ "$status" -eq 0 ] && grep -q "^PASS tb_viq_issue_bank" "$out.run.log"
