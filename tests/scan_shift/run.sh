#!/bin/sh
# Usage: tests/scan_shift/run.sh NETLIST CHAINS
# NETLIST is a gate netlist written from a stitched database, CHAINS the chain
# list written next to it.
set -u

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/scan_shift/run.sh NETLIST CHAINS"
NETLIST=$(realpath -e "$1") || fail "missing netlist $1"
CHAINS=$(realpath -e "$2") || fail "missing chain list $2"

cd "$(dirname "$0")/../.." || exit 1
HERE=tests/scan_shift
BUILD_DIR=${BUILD_DIR:-build/scan_shift}
TIMEOUT=${TIMEOUT:-2400}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_MODELS="$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $CELLS/asap7sc7p5t_OA_RVT_TT_201020.v $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $CELLS/empty.v"
MACROS="models/fakeregfile_128x64.v models/fakeram_256x128.v"
BENCH="$HERE/scan_shift_tb.sv $HERE/delayed_scan_flop.v"

for file in $CELL_MODELS $MACROS $BENCH $HERE/chain_list.py; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$BUILD_DIR" || fail "cannot create $BUILD_DIR"
rm -f "$BUILD_DIR/netlist.v" "$BUILD_DIR/sim.vvp" "$BUILD_DIR/sim.log"

# chain list against the netlist
PLUSARGS=$(python3 $HERE/chain_list.py "$NETLIST" "$CHAINS") || {
  echo "$PLUSARGS"
  exit 1
}

# The kit has models of its R cells only, and an L or SL cell has the function
# of the R cell of the same name.  Scan flops go into the delay wrapper.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  -e 's/^( *)SDFHx([1-4])_ASAP7_75t_R /\1delayed_scan_flop #(\2) /' \
  "$NETLIST" > "$BUILD_DIR/netlist.v" || fail "cannot copy $NETLIST"

echo "compiling $NETLIST"
timeout "$TIMEOUT" iverilog -g2012 -s scan_shift_tb -o "$BUILD_DIR/sim.vvp" \
  $BENCH "$BUILD_DIR/netlist.v" $MACROS $CELL_MODELS > "$BUILD_DIR/compile.log" 2>&1 || {
  grep -i -m 20 "error" "$BUILD_DIR/compile.log"
  fail "iverilog did not compile, see $BUILD_DIR/compile.log"
}

echo "shifting every chain of $CHAINS"
timeout "$TIMEOUT" vvp -n "$BUILD_DIR/sim.vvp" $PLUSARGS > "$BUILD_DIR/sim.log" 2>&1
status=$?
grep -E "^(chain|SCAN-SHIFT)" "$BUILD_DIR/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out after $TIMEOUT s"
[ $status -eq 0 ] || fail "vvp ended with status $status, see $BUILD_DIR/sim.log"
grep -q "^SCAN-SHIFT FAIL" "$BUILD_DIR/sim.log" && exit 1
[ "$(grep -c "^chain .* PASS$" "$BUILD_DIR/sim.log")" -eq 8 ] ||
  fail "fewer than 8 chains passed, see $BUILD_DIR/sim.log"
grep -qx "SCAN-SHIFT PASS" "$BUILD_DIR/sim.log" ||
  fail "the simulation did not report SCAN-SHIFT PASS, see $BUILD_DIR/sim.log"
exit 0
