#!/bin/sh
# The clock tree check must reject a database without a tree, a missing
# database and a design without clock sinks.
# Usage (from make, which exports the flow settings): check_clock_tree_selftest.sh [PLACED_DB]
set -eu

placed_db=${1:-$BUILD_DIR/place/$DESIGN.odb}
log_dir=build/checks/clock/selftest
mkdir -p "$log_dir"
status=0

expect_fault() {
  case_name=$1
  pattern=$2
  shift 2
  log="$log_dir/$case_name.log"
  if env CHECK_OUT="$log_dir/$case_name" "$@" openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl >"$log" 2>&1; then
    echo "selftest $case_name: the check passed a bad input"
    status=1
  elif ! grep -q "$pattern" "$log"; then
    echo "selftest $case_name: the check failed without '$pattern' (see $log)"
    status=1
  else
    echo "selftest $case_name: rejected as expected"
  fi
}

# Database of the no-sink netlist
no_sinks_db=$log_dir/no_sinks.odb
rm -f "$no_sinks_db"
cat >"$log_dir/no_sinks.tcl" <<TCL
read_lef -tech $TECH_LEF
foreach lef {$CELL_LEFS} { read_lef -library \$lef }
foreach lib {$SLOW_LIBS} { read_liberty \$lib }
read_verilog tests/cases/clock_no_sinks.v
link_design pga
write_db $no_sinks_db
TCL
if ! openroad -no_init -no_splash -exit "$log_dir/no_sinks.tcl" >"$log_dir/no_sinks_db.log" 2>&1; then
  echo "selftest no_sinks: could not build $no_sinks_db (see $log_dir/no_sinks_db.log)"
  status=1
fi

expect_fault no_tree "FAIL tree: no clock tree in $placed_db" CHECK_DB="$placed_db"
expect_fault missing_input "no database tests/cases/absent.odb" CHECK_DB=tests/cases/absent.odb
expect_fault no_sinks "no clock sinks in $no_sinks_db" CHECK_DB="$no_sinks_db"
exit $status
