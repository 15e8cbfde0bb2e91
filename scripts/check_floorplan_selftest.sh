#!/bin/sh
# The floorplan check must reject known bad inputs, each for its own rule.
# Usage (from make, which exports the flow settings): check_floorplan_selftest.sh
set -eu

bad_def=tests/cases/floorplan_pin_side.def
log_dir=build/flow/check_floorplan_selftest
mkdir -p "$log_dir"
status=0

# Floorplans for the start rule
# The SLVT case, whose cells, taps and macros fill 46.45% of its core, is the
# floorplan of the cases of other rules. The released outline is floorplanned
# again from the synthesised netlist.
start_db="$log_dir/floorplan_46.odb"
cat >"$log_dir/write_db.tcl" <<'END'
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_def tests/cases/floorplan_slvt.def
write_db $::env(START_DB)
END
rm -f "$start_db"
if ! env START_DB="$start_db" openroad -no_init -no_splash -exit "$log_dir/write_db.tcl" >"$log_dir/write_db.log" 2>&1; then
  echo "selftest: no database from tests/cases/floorplan_slvt.def (see $log_dir/write_db.log)"
  status=1
fi

released="$log_dir/released"
if ! flow/stage.sh "$released" flow/common.tcl "$SDC" flow/floorplan.tcl "$SYNTH_NETLIST" -- \
  env DIE_WIDTH=235.44 DIE_HEIGHT=293.76 openroad -no_init -no_splash -exit flow/floorplan.tcl; then
  echo "selftest: no floorplan of the released outline"
  status=1
fi

reject() {
  case_name=$1
  pattern=$2
  shift 2
  log="$log_dir/$case_name.log"
  if env FLOORPLAN_DB="$start_db" "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >"$log" 2>&1; then
    echo "selftest $case_name: the check passed a bad input"
    return 1
  fi
  if ! grep -qF "$pattern" "$log"; then
    echo "selftest $case_name: the check failed without '$pattern' (see $log)"
    return 1
  fi
}

expect_fault() {
  if reject "$@"; then
    echo "selftest $1: rejected as expected"
  else
    status=1
  fi
}

# The generated cases break one rule of an otherwise clean floorplan, so a
# second failing rule means the case no longer tests the rule it is named for.
expect_only_fault() {
  case_name=$1
  def=$2
  rule=$3
  text=$4
  shift 4
  if ! reject "$case_name" "FAIL $rule: $text" CHECK_DEF="tests/cases/floorplan_$def.def" "$@"; then
    status=1
  elif grep '^FAIL ' "$log" | grep -qv "^FAIL $rule: "; then
    echo "selftest $case_name: rules other than $rule failed as well (see $log)"
    status=1
  else
    echo "selftest $case_name: rejected as expected"
  fi
}

expect_fault pin_side "FAIL pins: s_axis_tvalid is on east, expected west" CHECK_DEF=$bad_def
expect_fault signal_layers "FAIL layers: signal layers M2-M9" CHECK_DEF=$bad_def SIGNAL_LAYERS=M2-M9
expect_fault missing_setting "missing setting SCAN_CHAINS" CHECK_DEF=$bad_def SCAN_CHAINS=
expect_fault missing_input "no DEF" CHECK_DEF=tests/cases/absent.def
expect_fault missing_floorplan "no floorplan database" CHECK_DEF=$bad_def FLOORPLAN_DB=tests/cases/absent.odb
expect_fault unreadable_floorplan "unreadable floorplan database" CHECK_DEF=$bad_def FLOORPLAN_DB=$bad_def

# Generated cases
generated="$log_dir/generated"
mkdir -p "$generated"
python3 tests/cases/gen_floorplan_cases.py "$generated"
for def in utilization slvt scan_balance; do
  if ! cmp -s "$generated/floorplan_$def.def" "tests/cases/floorplan_$def.def"; then
    echo "selftest $def: tests/cases/floorplan_$def.def differs from its generator"
    status=1
  fi
done
# The generated dies are smaller than the block's, so each case gives its own
# outline.
expect_only_fault utilization utilization utilization "36.1% is outside 46% +- 5" DIE_WIDTH=187.92 DIE_HEIGHT=190.08
expect_only_fault slvt slvt vt "SLVT is 37.5% of the cells, over 35%" DIE_WIDTH=146.88 DIE_HEIGHT=190.08
expect_only_fault scan_balance scan_balance scan "chain lengths 2 to 3 differ by more than 5%" DIE_WIDTH=146.88 DIE_HEIGHT=190.08
# The SLVT case with its share allowed breaks the outline alone.
expect_only_fault outline slvt outline "die 146.88 x 190.08 um, expected 235.44 x 293.76" \
  SLVT_MAX_PCT=40 DIE_WIDTH=235.44 DIE_HEIGHT=293.76
# The same case with the released floorplan breaks the start alone. That
# start moves with the netlist, so only its whole points are matched.
expect_only_fault start slvt start "42." \
  SLVT_MAX_PCT=40 DIE_WIDTH=146.88 DIE_HEIGHT=190.08 FLOORPLAN_DB="$released/pga.odb"
exit $status
