#!/bin/sh
# Self-test of the hand-off trial: a slow late model with one clock-to-output
# arc moved must fail the trial on that figure alone.
# Usage: handoff_trial_selftest.sh BUILD_DIR HANDOFF_DIR OUT
set -u

build=$1
views=$2
out=$3
pin='m_axis_tdata[0]'
shift_ps=20
rm -rf "$out"
mkdir -p "$out"

python3 scripts/shift_liberty_arc.py "$views/pga_slow.lib" "$out/pga_slow.lib" "$pin" "$shift_ps" || exit 1

# Both runs time the slow corner with the same inputs but the model.
run_trial() {
  env TRIAL_CORNER=slow TRIAL_LIB="$1" TRIAL_EARLY_LIB="$views/pga_slow_early.lib" TRIAL_LEF="$views/pga.lef" TRIAL_CELL_LIBS="$SLOW_LIBS" \
    TRIAL_ARRIVALS="$views/clock_arrivals.csv" TRIAL_REFERENCE="$build/port_timing_slow/ports.csv" \
    TRIAL_OUT="$2" LIMITS=signoff/pga.limits.toml TRIAL_TOLERANCE_PS="$TRIAL_TOLERANCE_PS" \
    sta -no_init -no_splash -exit scripts/handoff_trial.tcl > "$2.log" 2>&1
}
run_trial "$views/pga_slow.lib" "$out/clean"
clean_status=$?
run_trial "$out/pga_slow.lib" "$out/shifted"
shifted_status=$?

if [ ! -f "$out/clean/trial_slow.csv" ] || [ ! -f "$out/shifted/trial_slow.csv" ]; then
  echo "FAIL self-test: a trial wrote no table, see $out/clean.log and $out/shifted.log"
  exit 1
fi

# Figures that moved, with their verdict and change
# The arc is in the late model only, so only the late figure moves, by the
# shift times the late derate.
moved=$(paste -d, "$out/clean/trial_slow.csv" "$out/shifted/trial_slow.csv" | awk -F, '
  $2 != $8 || $3 != $9 { print "unmatched rows"; exit }
  { delta = $12 - $6; if (delta > 0.05 || delta < -0.05) printf "%s,%s,%s,%.1f\n", $8, $9, $7, delta }')
echo "$moved"
status=0
if [ "$shifted_status" -eq 0 ]; then
  echo "FAIL self-test: the trial passed the model with $pin moved by $shift_ps ps"
  status=1
fi
expected="$pin,clock to output late"
found=$(printf '%s\n' "$moved" | cut -d, -f1,2)
if [ "$found" != "$expected" ]; then
  echo "FAIL self-test: expected only the late clock-to-output figure of $pin to move"
  status=1
fi
if printf '%s\n' "$moved" | awk -F, -v shift="$shift_ps" '$3 != "FAIL" || $4 < 0.9 * shift || $4 > 1.1 * shift { bad = 1 } END { exit !bad }'; then
  echo "FAIL self-test: a moved figure passed or moved by other than about $shift_ps ps"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "hand-off trial self-test: the shifted arc failed the trial (exit $shifted_status; clean model exit $clean_status)"
fi
exit $status
