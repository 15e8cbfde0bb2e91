#!/bin/sh
# The four-state reset check must reject known bad inputs, each with its own message.
# Usage: scripts/reset_four_state_selftest.sh [work folder]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
check=$root/scripts/reset_four_state.sh
work=${1:-$root/build/checks/reset/selftest}
mkdir -p "$work"
status=0

# A case passes when the check fails with the expected line and reports no
# fault other than those matching its own pattern. Settings for the check
# follow the pattern.
faults='is unknown at|is high at|rises .* later than|never rises|clock gate enables are unknown|no simulation model'

expect_failure() {
  case_name=$1
  netlist=$2
  expected=$3
  own_faults=$4
  shift 4
  log=$work/$case_name.log
  if env IDLE_CYCLES=40 "$@" "$check" "$netlist" "$work/$case_name" >"$log" 2>&1; then
    echo "selftest $case_name: the check passed a bad input (see $log)"
    status=1
  elif ! grep -q '^reset_four_state FAIL$' "$log"; then
    echo "selftest $case_name: the check failed without its FAIL line (see $log)"
    status=1
  elif ! grep -qF "$expected" "$log"; then
    echo "selftest $case_name: the check failed without '$expected' (see $log)"
    status=1
  elif grep -E "$faults" "$log" | grep -vE "$own_faults" | grep -q .; then
    echo "selftest $case_name: the check reported other faults as well (see $log)"
    status=1
  else
    echo "selftest $case_name: rejected as expected"
  fi
}

cases=$root/tests/cases

expect_failure x_output "$cases/reset_x_output.v" \
  "reset_four_state: done is unknown at 40 edges from edge 4 on" "done is unknown at"
expect_failure late_ready "$cases/reset_late_ready.v" \
  "reset_four_state: s_axis_tready rises 6 cycles after release, later than 4" "s_axis_tready rises"
expect_failure missing_netlist "$cases/absent.v" \
  "reset_four_state: netlist not found: $cases/absent.v" "^$"

# Flop models that start at 0
# The first edit is found in the model text, the second one only by the probe.
models=$work/x_output/cells.v
if [ -f "$models" ]; then
  sed "s/^  reg IQN;/  reg IQN = 1'b0;/" "$models" >"$work/initialised_cells.v"
  sed "s/^  assign QN = IQN;/  assign QN = IQN === 1'bx ? 1'b0 : IQN;/" "$models" >"$work/masked_cells.v"
  expect_failure initialised_model "$cases/reset_late_ready.v" \
    "reset_four_state: cell models initialise state" "^$" CELL_MODELS="$work/initialised_cells.v"
  expect_failure masked_model "$cases/reset_late_ready.v" \
    "model_probe: DFFHQNx1_ASAP7_75t_L QN starts at 0 instead of X" "^$" CELL_MODELS="$work/masked_cells.v"
else
  echo "selftest: no cell models from the first case in $models"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "reset_four_state_selftest PASS"
else
  echo "reset_four_state_selftest FAIL"
fi
exit $status
