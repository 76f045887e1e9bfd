#!/bin/sh
# Four-state power-on simulation of cdeq_slice in Icarus Verilog.
# Usage: tests/four_state/run.sh [rtl.sv ... | netlist.v], by default the RTL of design.json.
set -u

cd "$(dirname "$0")/../.." || exit 1
BUILD_DIR=${BUILD_DIR:-build/four_state}
TIMEOUT=${TIMEOUT:-3600}
CYCLES=${CYCLES:-1000}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
SEQ_LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
BENCH=tests/four_state/four_state_tb.sv
MACROS="models/fakeregfile_128x64.v models/fakeram_256x128.v"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# runs a tool under the time limit, its output to the log given first
run_tool() {
  log=$1
  shift
  timeout "$TIMEOUT" "$@" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$1 timed out after $TIMEOUT s, see $log"
  return $status
}

if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list of design.json"
fi
[ $# -gt 0 ] || fail "no Verilog to simulate"

mkdir -p "$BUILD_DIR" || fail "cannot create $BUILD_DIR"
rm -f "$BUILD_DIR"/design_*.v "$BUILD_DIR/elaborated.v" "$BUILD_DIR/sim.vvp" "$BUILD_DIR/sim.log"

# kit cell models and macro models
for file in $BENCH $MACROS $SEQ_LIBERTY $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v \
  $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v $CELLS/asap7sc7p5t_OA_RVT_TT_201020.v \
  $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $CELLS/empty.v; do
  [ -f "$file" ] || fail "missing file $file"
done
CELL_MODELS="$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $CELLS/asap7sc7p5t_OA_RVT_TT_201020.v $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $CELLS/empty.v"

# SystemVerilog and plain Verilog apart
SOURCES=""
NETLISTS=""
for file in "$@"; do
  [ -f "$file" ] || fail "missing file $file"
  case "$file" in
    *.sv) SOURCES="$SOURCES $file" ;;
    *.v) NETLISTS="$NETLISTS $file" ;;
    *) fail "$file is neither .sv nor .v" ;;
  esac
done

# Icarus cannot parse the RTL (unpacked array parameters, '{default: ...} patterns),
# so the SystemVerilog is elaborated by read_slang and written back as plain Verilog
# with the macros and the clock gate cell left as instances.
if [ -n "$SOURCES" ]; then
  echo "elaborating$SOURCES"
  run_tool "$BUILD_DIR/elaborate.log" yosys -p "
    read_verilog -lib $MACROS
    read_liberty -lib $SEQ_LIBERTY
    read_slang -j 1 --top cdeq_slice $SOURCES
    hierarchy -top cdeq_slice
    write_verilog -noattr $BUILD_DIR/elaborated.v" ||
    fail "read_slang did not elaborate the RTL, see $BUILD_DIR/elaborate.log"
  NETLISTS="$NETLISTS $BUILD_DIR/elaborated.v"
fi

# The kit ships Verilog models of its R cells only.  An L or SL cell has the function
# of the R cell of the same name, so each design file is simulated with both renamed to R.
count=0
DESIGN=""
for file in $NETLISTS; do
  count=$((count + 1))
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$BUILD_DIR/design_$count.v" ||
    fail "cannot copy $file"
  DESIGN="$DESIGN $BUILD_DIR/design_$count.v"
done

echo "compiling$NETLISTS"
run_tool "$BUILD_DIR/compile.log" iverilog -g2012 -s four_state_tb -o "$BUILD_DIR/sim.vvp" \
  $BENCH $DESIGN $MACROS $CELL_MODELS || {
  grep -v "out of bounds" "$BUILD_DIR/compile.log" | grep -i -m 20 "error"
  fail "iverilog did not compile, see $BUILD_DIR/compile.log"
}

echo "simulating $CYCLES clk cycles after reset"
run_tool "$BUILD_DIR/sim.log" vvp -n "$BUILD_DIR/sim.vvp" +cycles="$CYCLES"
status=$?
grep -E "^(PASS|FAIL|FOUR-STATE)" "$BUILD_DIR/sim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status, see $BUILD_DIR/sim.log"
grep -q "^FAIL" "$BUILD_DIR/sim.log" && exit 1
grep -q "^FOUR-STATE PASS$" "$BUILD_DIR/sim.log" ||
  fail "the simulation printed no FOUR-STATE PASS, see $BUILD_DIR/sim.log"
exit 0
