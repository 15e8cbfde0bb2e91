#!/bin/sh
# The floorplan check must reject known bad inputs, each for its own rule.
# Usage (from make, which exports the flow settings): check_floorplan_selftest.sh
set -u

bad_def=tests/cases/floorplan_pin_side.def
log_dir=build/flow/check_floorplan_selftest
mkdir -p "$log_dir"
status=0

expect_fault() {
  case_name=$1
  pattern=$2
  shift 2
  log="$log_dir/$case_name.log"
  if env "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >"$log" 2>&1; then
    echo "selftest $case_name: the check passed a bad input"
    status=1
  elif ! grep -q "$pattern" "$log"; then
    echo "selftest $case_name: the check failed without '$pattern' (see $log)"
    status=1
  else
    echo "selftest $case_name: rejected as expected"
  fi
}

expect_fault pin_side "FAIL pins: s_axis_tvalid is on east, expected west" CHECK_DEF=$bad_def
expect_fault signal_layers "FAIL layers: signal layers M2-M9" CHECK_DEF=$bad_def SIGNAL_LAYERS=M2-M9
expect_fault missing_setting "missing setting SCAN_CHAINS" CHECK_DEF=$bad_def SCAN_CHAINS=
expect_fault missing_input "no DEF" CHECK_DEF=tests/cases/absent.def
exit $status
