#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/directed_pair
mkdir -p "$out"
rtl=rtl
if [ "${1:-}" = "--fault" ]; then
  # bank 1's migration lookup with the newer-hit term of entries 0 and 1 stuck at 0 for entry 3
  rtl="$out/fault_rtl"
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  python3 - "$rtl" <<'PY'
import sys

def edit(path, old, new):
    text = open(path).read()
    assert text.count(old) == 1, (path, old)
    open(path, "w").write(text.replace(old, new))

queue = sys.argv[1] + "/wfq_write_queue.sv"
store = sys.argv[1] + "/wfq_store.sv"
edit(queue, "module wfq_write_queue (", "module wfq_write_queue #(parameter bit MUTATED = 1'b0) (")
edit(queue, "  assign lookup_b_select = newest(entry_hit_b, entry_age);\n",
     "  assign lookup_b_select = newest(entry_hit_b, entry_age)\n"
     "                         | {MUTATED && entry_hit_b[3] && !(entry_hit_b[2] && (entry_age[2] > entry_age[3])), 3'b000};\n")
edit(store, "    wfq_write_queue u_queue (", "    wfq_write_queue #(.MUTATED(k == 1)) u_queue (")
PY
fi

iverilog -g2012 -o "$out/migrate_pair.vvp" -s migrate_pair_tb tests/directed/migrate_pair_tb.sv \
  "$rtl"/*.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/migrate_pair.vvp" | tee "$out/migrate_pair.log"

if [ "${1:-}" = "--fault" ]; then
  grep -q "MIGRATE PAIR FAIL: answers" "$out/migrate_pair.log" && echo "fault caught" && exit 0
  echo "fault missed"
  exit 1
fi
grep -q "MIGRATE PAIR PASS" "$out/migrate_pair.log"
