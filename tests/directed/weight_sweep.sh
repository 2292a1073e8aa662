#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/weight_sweep
rm -rf "$out"
mkdir -p "$out"

# rtl/ with every patch of eco/ applied, exactly
cp -r rtl "$out/"
for patch in eco/*.patch; do
  patch -p1 --batch --forward --fuzz=0 --quiet -d "$out" < "$patch"
done

iverilog -g2012 -o "$out/weight_sweep.vvp" -s weight_sweep_tb tests/directed/weight_sweep_tb.sv \
  "$out"/rtl/*.sv tb/macros/*.v scripts/xcheck/ICGx1_ASAP7_75t_R.v

# sweep: log name, then plusargs
status=0
sweep() {
  local log="$out/$1.log"
  local start=$SECONDS
  shift
  vvp -n "$out/weight_sweep.vvp" "$@" > "$log" || true
  grep -E "^(sweep|throughput|WEIGHT SWEEP)" "$log" || true
  echo "$*: $((SECONDS - start)) s"
  grep -q "^WEIGHT SWEEP PASS" "$log" || { echo "$*: no pass, see $log"; status=1; }
}

# writes, then resets at the grant
sweep single +sweep=1
sweep double +sweep=2
sweep reset +sweep=3

# random traffic at 0, 20 and 50% store stall
sweep random_0_1 +sweep=4 +stall=0 +seed=1
sweep random_0_2 +sweep=4 +stall=0 +seed=2
for seed in 1 2 3; do
  sweep "random_20_$seed" +sweep=4 +stall=20 +seed=$seed
  sweep "random_50_$seed" +sweep=4 +stall=50 +seed=$seed
done

# A B alternating with a write to A requested a fixed period after each cfg_done, so that grants come period + 2
# cycles apart (every 2 cycles is the fastest the configuration port allows), then A B C in turn with no write
for period in -1 48 5 1 0; do
  sweep "throughput_$period" +sweep=5 +period=$period
done
sweep throughput_rotation +sweep=5 +pattern=11 +period=-1
exit $status
