#!/bin/sh
# Lays out the toggle clear repair of cfg_regs as an ECO on build/flow, a
# flow build of the RTL before that repair that has reached routed.odb, and
# then runs make TARGET (default signoff) on it.
# Usage: eco/toggle_clear.sh [TARGET], from the repository root.
set -e
out=build/flow
target=${1:-signoff}
for file in routed.odb routed.spef synth.v; do
  [ -f "$out/$file" ] || { echo "toggle_clear: $out/$file not found"; exit 1; }
done

# the synthesized netlist gets the same nine cells as the database, and
# keeps its time, so that make keeps the stages before the ECO
if [ ! -f "$out/synth.v.base" ]; then
  python3 eco/toggle_clear_netlist.py "$out/synth.v"
  touch -r "$out/synth.v.base" "$out/synth.v"
fi
grep -q toggle_clear_n "$out/synth.v" || { echo "toggle_clear: $out/synth.v is not patched"; exit 1; }

# make judges by time: the checkout's files are given the netlist's time,
# so that only the missing ECO stage and those after it run
git ls-files -z | xargs -0 touch -h -r "$out/synth.v.base"
if [ ! -f "$out/eco_patch.done" ]; then
  rm -rf "$out/eco.odb" "$out/final"
  touch "$out/eco_patch.done"
fi
FLOW_ECO_PATCH=eco/toggle_clear.tcl make "$target"
