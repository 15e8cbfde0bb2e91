#!/bin/sh
# Self-test of the views comparison: committed views with one figure of the
# fast model changed must fail it on that view alone.
# Usage: handoff_views_selftest.sh HANDOFF_DIR OUT
set -u

views=$1
out=$2
rm -rf "$out"
mkdir -p "$out/committed"
cp "$views"/pga.lef "$views"/pga_slow.lib "$views"/pga_slow_early.lib "$views"/pga_fast.lib \
  "$views"/pga_fast_early.lib "$views"/func.sdc "$views"/shift.sdc \
  "$views"/clock_arrivals.csv "$out/committed/" || exit 1

# The first table value of the fast model, one digit longer
awk '!done && /values\("/ { sub(/values\("[0-9.]+/, "&1"); done = 1 } { print }' "$views/pga_fast.lib" \
  > "$out/committed/pga_fast.lib"
if cmp -s "$views/pga_fast.lib" "$out/committed/pga_fast.lib"; then
  echo "FAIL self-test: no figure of the fast model was changed"
  exit 1
fi

make --no-print-directory handoff-views-compare HANDOFF_COMMITTED="$out/committed" HANDOFF_DIR="$views" \
  > "$out/compare.log" 2>&1
compare_status=$?
failed=$(grep '^FAIL view' "$out/compare.log" | cut -d' ' -f3 | tr -d :)
if [ "$compare_status" -ne 0 ] && [ "$failed" = "pga_fast.lib" ]; then
  echo "hand-off views self-test: the changed fast model failed the comparison"
  exit 0
fi
echo "FAIL self-test: the comparison exited $compare_status and named '$failed'"
cat "$out/compare.log"
exit 1
