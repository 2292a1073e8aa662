#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# rtl/ goes with tests/directed/misses, the ECO's patched copy with a misses list of its own
fault=0
rtl_dir=rtl
misses=tests/directed/misses
out=build/directed
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --rtl) rtl_dir=${2:?}; shift ;;
    --misses) misses=${2:?}; shift ;;
    --out) out=${2:?}; shift ;;
    *) echo "usage: $0 [--fault] [--rtl DIR] [--misses FILE] [--out DIR]" >&2; exit 2 ;;
  esac
  shift
done
if [ ! -f "$rtl_dir/wfq_slice.sv" ] || [ ! -f "$misses" ]; then
  echo "directed: FAIL, no RTL in $rtl_dir or no misses list $misses" >&2
  exit 1
fi
mkdir -p "$out"

# plant: test, file, line as built, line as planted
plant() {
  local rtl="$out/fault_$1"
  rm -rf "$rtl"
  cp -r "$rtl_dir" "$rtl"
  sed -i "s/$3/$4/" "$rtl/$2"
  if cmp -s "$rtl_dir/$2" "$rtl/$2" || ! grep -qF "$(echo "$4" | sed 's/\\//g')" "$rtl/$2"; then
    echo "$1: FAIL, the fault could not be planted in $rtl_dir/$2" >&2
    return 1
  fi
  echo "$rtl"
}

# run: test, top module, pass and fail words, rtl folder
run() {
  iverilog -g2012 -o "$out/$1.vvp" -s "$2" "tests/directed/$1_tb.sv" \
    "$4"/*.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v 2> "$out/$1_compile.log" || { cat "$out/$1_compile.log"; exit 1; }
  vvp -n "$out/$1.vvp" | tee "$out/$1.log"
  grep -q "$3 PASS" "$out/$1.log"
}

# A test listed in the misses list (name, then the reason) is known to fail on this RTL. It still runs, and its
# failure is reported without failing the command, but a pass fails it until the row is removed.
listed() {
  awk -v name="$1" '$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; found = 1 } END { exit !found }' "$misses"
}

# fault: name as printed, caught or missed. A planted fault listed in the misses list (its name with spaces as
# underscores and _fault added, then the reason) is known to be missed on this RTL, and a catch fails the command
# until the row is removed.
fault() {
  local reason
  if reason=$(listed "${1// /_}_fault"); then
    if [ "$2" = caught ]; then
      echo "$1: fault caught but listed in $misses, remove its row"
      return 1
    fi
    echo "$1: fault missed, listed ($reason)"
    return 0
  fi
  echo "$1: fault $2"
  [ "$2" = caught ]
}

# check: test, top module, pass and fail words
check() {
  local reason
  if reason=$(listed "$1"); then
    if run "$1" "$2" "$3" "$rtl_dir"; then
      echo "$1: passes but is listed in $misses, remove its row"
      return 1
    fi
    echo "$1: listed miss ($reason)"
    return 0
  fi
  run "$1" "$2" "$3" "$rtl_dir"
}

status=0
if [ $fault = 0 ]; then
  check late_fine late_fine_tb "LATE FINE" || status=1
  check stale_head stale_head_tb "STALE HEAD" || status=1
  check stage_compare stage_compare_tb "STAGE COMPARE" || status=1
  check level1_serve level1_serve_tb "LEVEL1 SERVE" || status=1
  check bank_pair bank_pair_tb "BANK PAIR" || status=1
  check weight_write weight_write_tb "WEIGHT WRITE" || status=1
  check weight_hold weight_hold_tb "WEIGHT HOLD" || status=1
  check weight_sweep weight_sweep_tb "WEIGHT SWEEP" || status=1
  exit $status
fi

# the append stage's rule-4 bin taken from the stage alone, as before the fix
rtl=$(plant late_fine wfq_append.sv "assign level0_raise = stage_passed || (stage_fine < time_fine);" "assign level0_raise = 1'b0;")
if run late_fine late_fine_tb "LATE FINE" "$rtl"; then echo "late_fine: fault missed"; status=1; else echo "late_fine: fault caught"; fi

# the engine's level-1 load waits only for a serve chosen in the same cycle, not for one in flight
rtl=$(plant stale_head wfq_migrate.sv "assign level1_free = !dequeue_level1_take \&\& !dequeue_level1_busy;" "assign level1_free = !dequeue_level1_take;")
if run stale_head stale_head_tb "STALE HEAD" "$rtl"; then echo "stale_head: fault missed"; status=1; else echo "stale_head: fault caught"; fi

# the waiting tag's flag for V's level-1 bin inverted, as top mutant 106 (107 on the ECO's patched copy)
rtl=$(plant stage_compare wfq_append.sv "stage_in_due1 <= stage_in_due2 \&\& (stage_level1 <= time_level1);" "stage_in_due1 <= stage_in_due2 \&\& !(stage_level1 <= time_level1);")
if run stage_compare stage_compare_tb "STAGE COMPARE" "$rtl"; then echo "stage_compare: fault missed"; status=1; else echo "stage_compare: fault caught"; fi

# the dequeue never sees the engine free of level 1, as slice mutant 9
rtl=$(plant level1_serve wfq_slice.sv "assign level1_ready = !level1_active;" "assign level1_ready = !1'b1;")
if run level1_serve level1_serve_tb "LEVEL1 SERVE" "$rtl"; then echo "level1_serve ready: fault missed"; status=1; else echo "level1_serve ready: fault caught"; fi

# bit 0 of the level-1 bin that a serve gives V inverted, as slice mutant 31
rtl=$(plant level1_serve wfq_dequeue.sv "assign level1_bin    = any1 ? lowest1_bin : serve_bin1;" "assign level1_bin    = (any1 ? lowest1_bin : serve_bin1) ^ BIN_BITS'(1);")
if run level1_serve level1_serve_tb "LEVEL1 SERVE" "$rtl"; then echo "level1_serve bin: fault missed"; status=1; else echo "level1_serve bin: fault caught"; fi

# a level-1 serve from a later bin leaves V, as slice mutant 103 (104 on the ECO's patched copy)
rtl=$(plant level1_serve wfq_dequeue.sv "assign level1_update = (take \&\& pass \&\& (lowest1_bin > time_level1) \&\& !keep_time)" "assign level1_update = (1'b0 \&\& !keep_time)")
if run level1_serve level1_serve_tb "LEVEL1 SERVE" "$rtl"; then echo "level1_serve update: fault missed"; status=1; else echo "level1_serve update: fault caught"; fi

# a descriptor two behind one of its flow reads the flow state, as slice mutant 98
rtl=$(plant bank_pair wfq_enqueue.sv "port_follows2 <= port_load_flow == stage1_desc\[44:36\];" "port_follows2 <= 1'b0;")
if run bank_pair bank_pair_tb "BANK PAIR" "$rtl"; then fault "bank_pair" missed || status=1; else fault "bank_pair" caught || status=1; fi

# a weight write's block on reuse ends while the next descriptor still waits in c0, so a held one reuses the old weight
rtl=$(plant weight_hold wfq_enqueue.sv "end else if (port_valid \&\& advance) begin" "end else if (port_valid) begin")
if run weight_hold weight_hold_tb "WEIGHT HOLD" "$rtl"; then echo "weight_hold: fault missed"; status=1; else echo "weight_hold: fault caught"; fi

# The faults below undo or break the weight-write fix, which RTL with weight_write as a listed miss does not have.
if reason=$(listed weight_write); then
  echo "weight_write: no fault planted, a listed miss on $rtl_dir ($reason)"
  exit $status
fi

# release 1.0's weight reuse: the two-place reuse allowed again once one descriptor has left c0 after a weight write
rtl=$(plant weight_write wfq_enqueue.sv "assign port_chain2 = stage2_valid \&\& port_follows2 \&\& !port_chain \&\& !chain2_blocked;" "assign port_chain2 = stage2_valid \&\& port_follows2 \&\& !port_chain \&\& !chain_blocked;")
if run weight_write weight_write_tb "WEIGHT WRITE" "$rtl"; then echo "weight_write: fault missed"; status=1; else echo "weight_write: fault caught"; fi
rtl=$(plant weight_sweep wfq_enqueue.sv "assign port_chain2 = stage2_valid \&\& port_follows2 \&\& !port_chain \&\& !chain2_blocked;" "assign port_chain2 = stage2_valid \&\& port_follows2 \&\& !port_chain \&\& !chain_blocked;")
if run weight_sweep weight_sweep_tb "WEIGHT SWEEP" "$rtl"; then echo "weight_sweep: fault missed"; status=1; else echo "weight_sweep: fault caught"; fi

# The second block inverted on each advance, as slice mutant 103 of the ECO's patched copy. It clears one descriptor
# early after a weight write and then blocks the two-place reuse for good, which weight_write and bank_pair each see.
rtl=$(plant weight_write wfq_enqueue.sv "chain2_blocked <= chain_blocked;" "chain2_blocked <= !chain_blocked;")
if run weight_write weight_write_tb "WEIGHT WRITE" "$rtl"; then echo "weight_write second block: fault missed"; status=1; else echo "weight_write second block: fault caught"; fi
rtl=$(plant bank_pair wfq_enqueue.sv "chain2_blocked <= chain_blocked;" "chain2_blocked <= !chain_blocked;")
if run bank_pair bank_pair_tb "BANK PAIR" "$rtl"; then fault "bank_pair second block" missed || status=1; else fault "bank_pair second block" caught || status=1; fi
exit $status
