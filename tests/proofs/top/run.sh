#!/bin/bash
# usage: tests/proofs/top/run.sh [--rtl DIR] WORK_DIR [reach]
# Each proof must pass, each control must fail, and the check without the configuration-port assumption must fail.
set -u
checkout=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$checkout/rtl
if [ "${1:-}" = --rtl ]; then
  rtl=$(cd "${2:?}" && pwd) || exit 1
  shift 2
fi
work=$1
shift
extras=" $* "
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/{wfq_multiply,wfq_scrub,sram_flow_128x64,wfq_enqueue}.sv "$work/rtl/" || exit 1
cp "$here"/{shadow91.sv,stale93.sv,flow_macro_box.v,shadow91.sby,stale93.sby} "$work/"
cd "$work"

# mutant and control copies, each from exact edits of its source
python3 - <<'PY' || exit 1
def edit(source, target, changes, module=None, mutant=None):
    text = open(source).read()
    for old, new in changes:
        assert text.count(old) == 1, (source, old)
        text = text.replace(old, new)
    if module:
        text = text.replace("module %s " % module, "module %s " % mutant, 1)
    open(target, "w").write(text)

# 91: the control moves the shadow's load behind the configuration block, where it overrides the other answers
shadow_load = "      mutant_rdata <= u_design.bank_read_data[u_design.config_bank][63:48];\n"
shadow_end = "          end\n        end\n      end\n    end\n  end\n\n  // one power-up"
edit("shadow91.sv", "shadow91_c91.sv",
     [(shadow_load, ""), (shadow_end, "          end\n        end\n      end\n" + shadow_load + "    end\n  end\n\n  // one power-up")])

# 93: the control stops the enqueue's read of bank 1 but still takes its word
enqueue_port = "    assign enqueue_read[b] = enqueue_read_request[b] && advance;\n"
edit("rtl/wfq_enqueue.sv", "wfq_enqueue_s93.sv", [(enqueue_port, enqueue_port.replace("advance;", "advance && b != 1;"))])
PY

run() {
  local check=$1 task=$2
  /usr/bin/time -f "%e" -o ${check}_$task.time sby -f $check.sby $task > ${check}_$task.log 2>&1
}

# one solver at a time: tasks of one .sby file started together have failed on sby's shared status database
jobs="shadow91:prove:PASS shadow91:control:FAIL stale93:prove:PASS stale93:control:FAIL stale93:open:FAIL"
[[ $extras == *" reach "* ]] && jobs="$jobs shadow91:reach:PASS stale93:reach:PASS"
for job in $jobs; do
  IFS=: read -r check task expected <<< "$job"
  run $check $task
done

status=0
for job in $jobs; do
  IFS=: read -r check task expected <<< "$job"
  verdict=$(grep -h 'DONE (' ${check}_$task.log | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
  seconds=$(tail -1 ${check}_$task.time 2>/dev/null)
  if [ "$verdict" = "$expected" ]; then
    echo "$check $task: $verdict, as expected (${seconds} s)"
  else
    echo "$check $task: ${verdict:-no verdict}, expected $expected (${seconds} s, see $work/${check}_$task.log)"
    status=1
  fi
done
exit $status
