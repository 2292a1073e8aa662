#!/bin/bash
# usage: run.sh WORK_DIR
# The proof must pass and its control, a mutation that does change behaviour, must fail. The open task drops the
# single-hit assumption and must fail, because the store alone does not rule out two queued writes of one node.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$(cd "$(dirname "$0")" && pwd)
work=$1

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/{wfq_write_queue,wfq_store,sram_desc_256x64}.sv "$work/rtl/"
cp "$here"/{miter30.sv,bank_macro_free.sv,mutant30.sby} "$work/"
cd "$work"

# mutant and control copies, each one exact edit of the source
python3 - <<'PY' || exit 1
def edit(source, target, pairs):
    text = open(source).read()
    for old, new in pairs:
        assert text.count(old) == 1, (source, old)
        text = text.replace(old, new)
    open(target, "w").write(text)

header = ("module wfq_write_queue (", "module wfq_write_queue_m30 #(parameter bit MUTATED = 1'b0) (")
select = "  assign lookup_b_select = newest(entry_hit_b, entry_age);\n"

# bank 1, lookup b, entry 3: the newer-hit term of entries 0 and 1 stuck at 0
edit("rtl/wfq_write_queue.sv", "wfq_write_queue_m30.sv", [header, (select,
     "  assign lookup_b_select = newest(entry_hit_b, entry_age)\n"
     "                         | {MUTATED && entry_hit_b[3] && !(entry_hit_b[2] && (entry_age[2] > entry_age[3])), 3'b000};\n")])

# control: the same term stuck at 1, so entry 3 is never chosen
edit("rtl/wfq_write_queue.sv", "wfq_write_queue_c30.sv", [header, (select,
     "  assign lookup_b_select = newest(entry_hit_b, entry_age) & ~{MUTATED, 3'b000};\n")])

edit("rtl/wfq_store.sv", "wfq_store_m30.sv", [("module wfq_store (", "module wfq_store_m30 ("),
     ("    wfq_write_queue u_queue (", "    wfq_write_queue_m30 #(.MUTATED(k == 1)) u_queue (")])
PY

status=0
for task in prove control open; do
  sby -f mutant30.sby $task > mutant30_$task.log 2>&1
  verdict=$(grep -h 'DONE (' mutant30_$task.log | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
  case $task in
    prove) expected=PASS ;;
    control) expected=FAIL ;;
    open) expected=FAIL ;;
  esac
  if [ "$verdict" = "$expected" ]; then
    echo "mutant 30 $task: $verdict, as expected"
  else
    echo "mutant 30 $task: ${verdict:-no verdict}, expected $expected (see $work/mutant30_$task.log)"
    status=1
  fi
done
exit $status
