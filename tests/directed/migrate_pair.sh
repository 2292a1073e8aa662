#!/usr/bin/env bash
# usage: migrate_pair.sh [--rtl DIR] [--out DIR] [--fault] [--replay] | --record
set -euo pipefail
cd "$(dirname "$0")/../.."

fault=0
replay=0
record=0
source_dir=rtl
out=build/directed_pair
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --replay) replay=1 ;;
    --record) record=1 ;;
    --rtl) source_dir=${2:?}; shift ;;
    --out) out=${2:?}; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
if [ ! -f "$source_dir/wfq_slice.sv" ]; then
  echo "migrate pair: FAIL, no RTL in $source_dir" >&2
  exit 1
fi

mkdir -p "$out"
rtl=$source_dir
if [ $fault = 1 ]; then
  # bank 1's migration lookup with the newer-hit term of entries 0 and 1 stuck at 0 for entry 3
  rtl="$out/fault_rtl"
  rm -rf "$rtl"
  cp -r "$source_dir" "$rtl"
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

# The replay bench drives only the slice's ports, from the events that the directed test records.
if [ $replay = 1 ]; then
  top=migrate_pair_replay_tb
  pass="BENCH PASS"
  miss="BENCH FAIL"
else
  top=migrate_pair_tb
  pass="MIGRATE PAIR PASS"
  miss="MIGRATE PAIR FAIL: answers"
fi
args=()
if [ $record = 1 ]; then
  args=(+record=tests/cases/migrate_pair_events.hex)
fi

iverilog -g2012 -o "$out/$top.vvp" -s $top tests/directed/$top.sv \
  "$rtl"/*.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/$top.vvp" "${args[@]}" | tee "$out/$top.log"

if [ $fault = 1 ]; then
  grep -q "$miss" "$out/$top.log" && echo "fault caught" && exit 0
  echo "fault missed"
  exit 1
fi
grep -q "$pass" "$out/$top.log"
