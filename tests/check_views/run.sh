#!/bin/bash
# usage: run.sh VIEWS_FOLDER [PIN_ORDER_CSV]
set -euo pipefail
cd "$(dirname "$0")/../.."

views=$(realpath "${1:?usage: run.sh VIEWS_FOLDER [PIN_ORDER_CSV]}")
pin_order=${2:-flow/pin_order.csv}
build=${BUILD_DIR:-build/check_views_test}
python=${PYTHON_EXE:-python3}
pin=hready

rm -rf "$build"
mkdir -p "$build/intact" "$build/broken" "$build/slowfast"
for view in cdeq_slice.lef cdeq_slice.v cdeq_slice_SS.lib cdeq_slice_TT.lib cdeq_slice_FF.lib; do
  ln -s "$views/$view" "$build/intact/$view"
  ln -s "$views/$view" "$build/broken/$view"
  ln -s "$views/$view" "$build/slowfast/$view"
done

# the slowfast copy's fast view carries the slow delays, as a view written
# with several corners loaded does
rm "$build/slowfast/cdeq_slice_FF.lib"
ln -s "$views/cdeq_slice_SS.lib" "$build/slowfast/cdeq_slice_FF.lib"

# the broken copy's lef loses one pin
rm "$build/broken/cdeq_slice.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} skip && $1 == "END" && $2 == pin {skip = 0}' \
  "$views/cdeq_slice.lef" > "$build/broken/cdeq_slice.lef"
if grep -q "PIN $pin\$" "$build/broken/cdeq_slice.lef" || ! grep -q "PIN $pin\$" "$views/cdeq_slice.lef"; then
  echo "FAIL: could not take pin $pin out of the lef"
  exit 1
fi

# the intact copy may differ from the pin order, but must not miss the pin
set +e
$python flow/check_views.py "$build/intact" "$pin_order" > "$build/intact.log"
intact=$?
$python flow/check_views.py "$build/broken" "$pin_order" > "$build/broken.log"
broken=$?
$python flow/check_views.py "$build/slowfast" "$pin_order" > "$build/slowfast.log"
slowfast=$?
set -e
cat "$build/broken.log"

if [ "$intact" -gt 1 ]; then
  echo "FAIL: the check did not run on the intact copy (exit $intact), see $build/intact.log"
  exit 1
fi

# expect_finding COPY EXIT PATTERN WHAT: the intact copy must not show the
# finding, the broken copy must exit 1 with it
expect_finding() {
  if grep -q "$3" "$build/intact.log"; then
    echo "FAIL: the intact copy already shows: $4"
    exit 1
  fi
  if [ "$2" -ne 1 ] || ! grep -q "$3" "$build/$1.log"; then
    echo "FAIL: the check passed or missed $4 (exit $2)"
    exit 1
  fi
  echo "check-views-test: PASS, the check failed on $4 (exit $2)"
}

{ grep "^FAIL: corner order" "$build/slowfast.log" || true; } | head -3
expect_finding broken "$broken" "^FAIL: $pin: missing from the lef view\$" "the lef without $pin"
expect_finding slowfast "$slowfast" "^FAIL: corner order: [0-9]* output bits out of order\$" \
  "a fast view with the slow delays"
