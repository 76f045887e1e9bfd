#!/bin/sh
# Builds and runs return_race_tb with Verilator.
# Usage: tests/unit/run_return_race.sh [rtl folder], from the repository root.
set -e
RTL_DIR=${1:-rtl}
BUILD_DIR=${BUILD_DIR:-build/unit/return_race}
JOBS=${JOBS:-3}

command -v verilator > /dev/null || { echo "return_race_tb: verilator not found"; exit 1; }
for file in cdeq_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv cdc_fifo.sv ahb_if.sv cfg_regs.sv; do
  [ -f "$RTL_DIR/$file" ] || { echo "return_race_tb: $RTL_DIR/$file not found"; exit 1; }
done
mkdir -p "$BUILD_DIR"

RTL="$RTL_DIR/cdeq_pkg.sv $RTL_DIR/sync_2ff.sv $RTL_DIR/reset_sync.sv $RTL_DIR/clock_gate.sv $RTL_DIR/cdc_fifo.sv
     $RTL_DIR/ahb_if.sv $RTL_DIR/cfg_regs.sv tests/unit/ICGx1_ASAP7_75t_L.sv"
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module return_race_tb -Mdir "$BUILD_DIR/obj" -o return_race_tb \
  $RTL tests/unit/return_race_tb.sv > "$BUILD_DIR/build.log" 2>&1 || {
    tail -n 20 "$BUILD_DIR/build.log"
    echo "return_race_tb: build failed, see $BUILD_DIR/build.log"
    exit 1
  }

log="$BUILD_DIR/return_race_tb.log"
status=0
timeout 300 "$BUILD_DIR/obj/return_race_tb" > "$log" 2>&1 || status=$?
grep -E "^reads|^flags|^retries|^test mode|^mission mode|^skew|^xdone view|^toggle view|^return_race_tb|^%Error|%Fatal" "$log" || true
if [ $status -ne 0 ] || ! grep -q "return_race_tb PASSED" "$log"; then
  echo "return_race_tb: FAILED (exit status $status), see $log"
  exit 1
fi
