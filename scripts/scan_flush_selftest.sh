#!/bin/sh
# The scan flush check must reject netlists with a broken chain.
# Usage: scripts/scan_flush_selftest.sh [DATABASE.odb] [WORK_DIR]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$root/build/pga/final/pga.odb}")
work=$(realpath -m "${2:-$root/build/checks/scan_flush/selftest}")
cd "$root"
mkdir -p "$work"
status=0

# Good netlist
if [ ! -f "$database" ]; then
  echo "selftest: no database $database"
  exit 1
fi
if ! env SCAN_FLUSH_DB="$database" SCAN_FLUSH_NETLIST="$work/pga.v" \
  openroad -no_init -no_splash -exit scripts/scan_flush/write_netlist.tcl >"$work/netlist.log" 2>&1; then
  echo "selftest: no netlist from $database (see $work/netlist.log)"
  exit 1
fi

# Runs the check on one bad netlist, which must fail with every pattern given
expect_fault() {
  fault=$1
  shift
  log="$work/$fault.log"
  if ! instance=$(python3 tests/cases/scan_flush_faults.py "$fault" "$work/pga.v" "$work/$fault.v"); then
    echo "selftest $fault: no bad netlist: $instance"
    status=1
    return
  fi
  echo "selftest $fault: edited $instance"
  if scripts/scan_flush.sh "$work/$fault.v" "$work/$fault" >"$log" 2>&1; then
    echo "selftest $fault: the check passed a bad netlist"
    status=1
    return
  fi
  for pattern in "$@"; do
    if ! grep -Eq "$pattern" "$log"; then
      echo "selftest $fault: the check failed without '$pattern' (see $log)"
      status=1
      return
    fi
  done
  echo "selftest $fault: rejected as expected"
}

# A flop that ignores scan_en breaks only its own chain in the simulation,
# because its SI still lies on the chain and the trace accepts it.
expect_fault scan_enable_low "scan_flush FAIL: shift mode simulation"
chain=$(awk -v name="$instance" '$3 == name { print $1 }' "$work/scan_enable_low/order.txt" 2>/dev/null || true)
if [ -z "$chain" ]; then
  echo "selftest scan_enable_low: $instance is on no traced chain"
  status=1
else
  broken=$(grep -E "^chain +[0-9]+: .*mismatches [1-9]" "$work/scan_enable_low/shift_seed1.log" | sed 's/:.*//' | tr -s ' ' | sort -u)
  if [ "$broken" != "chain $chain" ]; then
    echo "selftest scan_enable_low: expected mismatches on chain $chain only, found: ${broken:-none}"
    status=1
  else
    echo "selftest scan_enable_low: mismatches on chain $chain only"
  fi
fi

# A flop whose SI sits on its D net leaves the chain ahead of it open.
expect_fault scan_input_moved "trace FAIL: chain [0-9]+: net .* after [0-9]+ flops reaches no scan input and no scan_out" \
  "scan_flush FAIL: trace of the chains failed"

exit $status
