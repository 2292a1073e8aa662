#!/usr/bin/env bash
set -euo pipefail

level=$1
results=$2
signoff_out=$3
out=$4
logs=$(dirname "$out")/logs
mkdir -p "$out" "$logs"

# Parasitics and constraints are taken from sign-off's own run, so that run must have read this very layout.
if ! cmp -s "$results/6_final.odb" "$signoff_out/layout/final.odb"; then
  echo "handoff: $signoff_out is not a sign-off run on $results/6_final.odb" >&2
  exit 1
fi

# layout
cp "$results/6_final.gds" "$out/$level.gds"

# netlists
cp "$results/6_final.v" "$out/$level.v"
HANDOFF_ODB="$results/6_final.odb" HANDOFF_NETLIST="$out/${level}_physical.v" \
  openroad -no_init -no_splash -exit -threads 4 scripts/handoff/physical_netlist.tcl > "$logs/${level}_physical.log" 2>&1

# parasitics, one extraction for each corner
for corner in SS TT FF; do
  cp "$signoff_out/parasitics/$corner.spef" "$out/${level}_$corner.spef"
done

# The project's SDC takes its mode from SIGNOFF_MODE and its port budgets from the mean clock arrival at each corner,
# so the constraints are handed off as the timer read them back in each mode and corner.
for mode in func shift; do
  for corner in SS TT FF; do
    cp "$signoff_out/timing/$mode/$corner/effective.sdc" "$out/${level}_${mode}_$corner.sdc"
  done
done
