#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/directed
mkdir -p "$out"
rtl=rtl
if [ "${1:-}" = "--fault" ]; then
  # the append stage's rule-4 bin taken from the stage alone, as before the fix
  rtl="$out/fault_rtl"
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  sed -i 's/assign level0_raise = stage_fine < time_fine;/assign level0_raise = 1'"'"'b0;/' "$rtl/wfq_append.sv"
  grep -q "assign level0_raise = 1'b0;" "$rtl/wfq_append.sv"
fi

iverilog -g2012 -o "$out/late_fine.vvp" -s late_fine_tb tests/directed/late_fine_tb.sv \
  "$rtl"/*.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/late_fine.vvp" | tee "$out/late_fine.log"

if [ "${1:-}" = "--fault" ]; then
  grep -q "LATE FINE FAIL: answers" "$out/late_fine.log" && echo "fault caught" && exit 0
  echo "fault missed"
  exit 1
fi
grep -q "LATE FINE PASS" "$out/late_fine.log"
