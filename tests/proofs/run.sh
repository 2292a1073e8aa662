#!/bin/bash
# usage: tests/proofs/run.sh [--rtl DIR] [--miter10 FILE] WORK_DIR [reach]
# Each proof must pass and its control, a mutation that does change behaviour, must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/proofs
rtl=$root/rtl
miter10=$here/miter10.sv
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "${2:?}" && pwd) || exit 1; shift 2 ;;
    --miter10) miter10=$(realpath "${2:?}") || exit 1; shift 2 ;;
    *) break ;;
  esac
done
work=$1

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/{wfq_multiply,wfq_scrub,sram_flow_128x64,wfq_enqueue,wfq_migrate}.sv "$work/rtl/" || exit 1
cp "$here"/{miter97.sv,flow_macro_free.sv,mutant10.sby,mutant97.sby} "$work/"
cp "$miter10" "$work/miter10.sv" || exit 1
cd "$work"

# mutant and control copies, each one exact edit of the source
python3 - <<'PY' || exit 1
def edit(source, target, module, mutant, old, new):
    text = open(source).read()
    assert text.count(old) == 1, (source, old)
    text = text.replace(old, new).replace("module %s " % module, "module %s " % mutant, 1)
    open(target, "w").write(text)

hold = "      endcase\n    end\n  end\n"
edit("rtl/wfq_scrub.sv", "wfq_scrub_m10.sv", "wfq_scrub", "wfq_scrub_m10", hold,
     "      endcase\n    end else begin\n      kept_out[2] <= 1'b1;\n    end\n  end\n")
edit("rtl/wfq_scrub.sv", "wfq_scrub_c10.sv", "wfq_scrub", "wfq_scrub_m10", hold,
     "      endcase\n    end else begin\n      kept_out[4] <= 1'b1;\n    end\n  end\n")

term = "(write_valid_q && !write_level2_q);"
edit("rtl/wfq_migrate.sv", "wfq_migrate_m97.sv", "wfq_migrate", "wfq_migrate_m97", term, "(write_valid_q && 1'b0);")
edit("rtl/wfq_migrate.sv", "wfq_migrate_c97.sv", "wfq_migrate", "wfq_migrate_m97", term, "(write_valid_q && 1'b1);")
PY

status=0
for mutant in 10 97; do
  for task in prove control ${2:+reach}; do
    sby -f mutant$mutant.sby $task > mutant${mutant}_$task.log 2>&1
    verdict=$(grep -h 'DONE (' mutant${mutant}_$task.log | tail -1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
    case $task in
      prove) expected=PASS ;;
      control) expected=FAIL ;;
      reach) expected=PASS ;;
    esac
    if [ "$verdict" = "$expected" ]; then
      echo "mutant $mutant $task: $verdict, as expected"
    else
      echo "mutant $mutant $task: ${verdict:-no verdict}, expected $expected (see $work/mutant${mutant}_$task.log)"
      status=1
    fi
  done
done
exit $status
