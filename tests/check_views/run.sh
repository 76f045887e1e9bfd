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
mkdir -p "$build/intact" "$build/broken"
for view in cdeq_slice.lef cdeq_slice.v cdeq_slice_SS.lib cdeq_slice_TT.lib cdeq_slice_FF.lib; do
  ln -s "$views/$view" "$build/intact/$view"
  ln -s "$views/$view" "$build/broken/$view"
done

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
set -e
cat "$build/broken.log"

expected="FAIL: $pin: missing from the lef view"
if [ "$intact" -gt 1 ]; then
  echo "FAIL: the check did not run on the intact copy (exit $intact), see $build/intact.log"
  exit 1
fi
if grep -qxF "$expected" "$build/intact.log"; then
  echo "FAIL: the intact copy already misses $pin"
  exit 1
fi
if [ "$broken" -ne 1 ] || ! grep -qxF "$expected" "$build/broken.log"; then
  echo "FAIL: the check passed or missed the removed pin $pin (exit $broken)"
  exit 1
fi
echo "check-views-test: PASS, the check failed on the lef without $pin (exit $broken)"
