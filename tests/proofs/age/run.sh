#!/bin/bash
# usage: tests/proofs/age/run.sh --rtl DIR WORK_DIR [reach]
# Slice mutant 97 of release 1.3 (96 in release 1.4's draw) and top mutant 91, on a copy without a scrub, with the
# miters of tests/proofs and tests/proofs/top. Each proof must pass and its control must fail.
set -u
checkout=$(cd "$(dirname "$0")/../../.." && pwd)
if [ "${1:-}" != --rtl ] || [ -z "${3:-}" ]; then
  echo "usage: $0 --rtl DIR WORK_DIR [reach]" >&2
  exit 2
fi
rtl=$(cd "$2" && pwd) || exit 1
work=$3
shift 3
extras=" $* "
here=$(cd "$(dirname "$0")" && pwd)
slice=$checkout/tests/proofs
top=$checkout/tests/proofs/top

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/{wfq_multiply,sram_flow_128x64,wfq_enqueue,wfq_migrate}.sv "$work/rtl/" || exit 1
cp "$slice"/{miter97.sv,mutant97.sby} "$top"/{shadow91.sv,flow_macro_box.v} "$here/shadow91.sby" "$work/"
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

term = "(write_valid_q && !write_level2_q);"
edit("rtl/wfq_migrate.sv", "wfq_migrate_m97.sv", [(term, "(write_valid_q && 1'b0);")], "wfq_migrate", "wfq_migrate_m97")
edit("rtl/wfq_migrate.sv", "wfq_migrate_c97.sv", [(term, "(write_valid_q && 1'b1);")], "wfq_migrate", "wfq_migrate_m97")

# the control moves the shadow's load behind the configuration block, where it overrides the other answers
load = "      mutant_rdata <= u_design.bank_read_data[u_design.config_bank][63:48];\n"
end = "          end\n        end\n      end\n    end\n  end\n\n  // one power-up"
edit("shadow91.sv", "shadow91_c91.sv",
     [(load, ""), (end, "          end\n        end\n      end\n" + load + "    end\n  end\n\n  // one power-up")])
PY

jobs="mutant97:prove:PASS mutant97:control:FAIL shadow91:prove:PASS shadow91:control:FAIL"
[[ $extras == *" reach "* ]] && jobs="$jobs mutant97:reach:PASS shadow91:reach:PASS"
status=0
for job in $jobs; do
  IFS=: read -r check task expected <<< "$job"
  /usr/bin/time -f "%e" -o ${check}_$task.time sby -f $check.sby $task > ${check}_$task.log 2>&1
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
