#!/usr/bin/env bash
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/xcheck"
source_dir="$root/rtl"
mode=normal
while [ "$#" -gt 0 ]; do
  case "$1" in
    --fault) mode=fault ;;
    --rtl) source_dir=${2:?}; shift ;;
    --out) build=${2:?}; shift ;;
    *) echo "usage: $0 [--fault] [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
  shift
done
case "$source_dir" in /*) ;; *) source_dir="$root/$source_dir" ;; esac
case "$build" in /*) ;; *) build="$root/$build" ;; esac
if [ ! -f "$source_dir/wfq_top.sv" ]; then
  echo "xcheck: FAIL, no RTL in $source_dir" >&2
  exit 1
fi

mkdir -p "$build"
rtl_dir="$source_dir"

# fault: the egress valid flop loses its reset in a copy of the RTL
if [ "$mode" = fault ]; then
  rtl_dir="$build/fault_rtl"
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  cp "$source_dir"/*.sv "$rtl_dir/"
  sed -i -f "$root/tests/cases/xcheck_egress_valid_reset.sed" "$rtl_dir/wfq_dequeue.sv"
  if cmp -s "$source_dir/wfq_dequeue.sv" "$rtl_dir/wfq_dequeue.sv"; then
    echo "xcheck: FAIL, the fault could not be placed in wfq_dequeue.sv" >&2
    exit 1
  fi
fi

# compile
image="$build/$mode.vvp"
compile_log="$build/$mode.compile.log"
rm -f "$image"
if ! iverilog -g2012 -s wfq_xcheck_tb -o "$image" \
    "$root/scripts/xcheck/wfq_xcheck_tb.sv" \
    "$root/scripts/xcheck/ICGx1_ASAP7_75t_R.v" \
    "$rtl_dir"/*.sv \
    "$root"/tb/macros/*.v > "$compile_log" 2>&1; then
  # Icarus notes every constant part-select in an always_comb, which is harmless here
  grep -v 'sorry: constant selects in always_\* processes' "$compile_log" >&2 || true
  echo "xcheck: FAIL, compile error ($mode)" >&2
  exit 1
fi

# simulate
sim_log="$build/$mode.sim.log"
vvp -n "$image" > "$sim_log" 2>&1 || true
cat "$sim_log"

ended=0
stuck=0
count=0
if grep -q '^xcheck: end at core cycle' "$sim_log"; then
  ended=1
  count=$(sed -n 's/^xcheck: end at core cycle [0-9-]*, \([0-9]*\) unknown control outputs$/\1/p' "$sim_log")
fi
if [ -z "$count" ]; then
  ended=0
fi
if grep -q '^xcheck: an AHB transfer did not end' "$sim_log"; then
  stuck=1
fi

if [ "$mode" = normal ]; then
  if [ "$ended" -ne 1 ]; then
    echo "xcheck: FAIL, the simulation did not reach its end"
    exit 1
  fi
  if [ "$count" -ne 0 ] || [ "$stuck" -ne 0 ]; then
    echo "xcheck: FAIL, $count unknown control outputs"
    exit 1
  fi
  echo "xcheck: PASS, no control output unknown after reset"
  exit 0
fi

# the fault run passes only when the check names the egress valid outputs
if [ "$ended" -eq 1 ] && grep -q '^xcheck: egress[0-7]_valid = ' "$sim_log"; then
  echo "xcheck: fault caught, $count unknown control outputs with the egress valid reset removed"
  exit 0
fi
echo "xcheck: FAIL, the check missed the removed egress valid reset"
exit 1
