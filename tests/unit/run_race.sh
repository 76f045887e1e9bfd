#!/bin/sh
# Builds and runs race_tb with Verilator.
# Usage: tests/unit/run_race.sh [rtl folder], from the repository root.
set -e
RTL_DIR=${1:-rtl}
BUILD_DIR=${BUILD_DIR:-build/unit/race}
JOBS=${JOBS:-3}

command -v verilator > /dev/null || { echo "race_tb: verilator not found"; exit 1; }
for file in sync_2ff.sv reset_sync.sv clock_gate.sv cdc_fifo.sv ahb_if.sv; do
  [ -f "$RTL_DIR/$file" ] || { echo "race_tb: $RTL_DIR/$file not found"; exit 1; }
done
mkdir -p "$BUILD_DIR"

# late view of main_copy for the set_broken register alone
late="$BUILD_DIR/ahb_if_late.sv"
{
  echo '`timescale 1ns/1ps'
  awk '
    /^[ \t]*logic[ \t]+main_copy;[ \t]*$/ {
      declarations++
      print
      print "  logic        main_copy_late;"
      print "  assign #0.05 main_copy_late = main_copy;"
      next
    }
    /else if \(!main_copy && !xreq\) begin/ {
      conditions++
      sub(/!main_copy /, "!main_copy_late ")
      print
      if ((getline line) <= 0 || line !~ /set_broken <= 1.b1;/) misplaced++
      print line
      next
    }
    { print }
    END {
      if (declarations != 1 || conditions != 1 || misplaced) {
        printf "race_tb: expected one main_copy declaration and one set_broken condition, found %d and %d%s\n", \
          declarations, conditions, misplaced ? ", condition not followed by the set of set_broken" : "" > "/dev/stderr"
        exit 1
      }
    }
  ' "$RTL_DIR/ahb_if.sv"
} > "$late" || { echo "race_tb: $RTL_DIR/ahb_if.sv does not match the late view edit"; exit 1; }

RTL="$RTL_DIR/sync_2ff.sv $RTL_DIR/reset_sync.sv $RTL_DIR/clock_gate.sv $RTL_DIR/cdc_fifo.sv $late
     tests/unit/ICGx1_ASAP7_75t_L.sv"
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module race_tb -Mdir "$BUILD_DIR/obj" -o race_tb \
  $RTL tests/unit/race_tb.sv > "$BUILD_DIR/build.log" 2>&1 || {
    tail -n 20 "$BUILD_DIR/build.log"
    echo "race_tb: build failed, see $BUILD_DIR/build.log"
    exit 1
  }

log="$BUILD_DIR/race_tb.log"
status=0
timeout 120 "$BUILD_DIR/obj/race_tb" > "$log" 2>&1 || status=$?
grep -E "^offset|^late view|^race_tb|^%Error|%Fatal" "$log" || true
if [ $status -ne 0 ] || ! grep -q "race_tb PASSED" "$log"; then
  echo "race_tb: FAILED (exit status $status), see $log"
  exit 1
fi
