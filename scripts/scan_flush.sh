#!/bin/sh
# Scan flush simulation of the pga netlist in shift mode
# Usage: scripts/scan_flush.sh [DATABASE.odb | NETLIST.v] [WORK_DIR]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
input=$(realpath -m "${1:-$root/build/pga/final/pga.odb}")
work=$(realpath -m "${2:-$root/build/checks/scan_flush}")
models=scripts/scan_flush
cd "$root"
begin=$(date +%s)
seeds="1 2"

fail() {
  echo "scan_flush FAIL: $*"
  exit 1
}

step() {
  name=$1
  shift
  log="$work/$name.log"
  start=$(date +%s)
  if ! "$@" >"$log" 2>&1; then
    tail -n 20 "$log"
    fail "$name failed, see $log"
  fi
  echo "$name: $(($(date +%s) - start)) s"
}

# Flow settings come from the environment under make, else from flow/config.mk.
setting() {
  eval "value=\${$1:-}"
  if [ -z "$value" ]; then
    value=$(printf 'show:\n\t@echo $(%s)\n' "$1" | make --no-print-directory -s -f flow/config.mk -f - show) ||
      fail "cannot read $1 from flow/config.mk" >&2
  fi
  [ -n "$value" ] || fail "no setting $1" >&2
  echo "$value"
}

# Inputs and tools
[ -f "$input" ] || fail "no input $input"
for tool in openroad yosys verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
chains=$(setting SCAN_CHAINS)
libraries=$(setting SLOW_LIBS)
for library in $libraries; do
  [ -f "$library" ] || fail "no Liberty file $library"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/pga.v" "$work/cells.v" "$work/chains.txt" "$work/order.txt"
export TMPDIR=/tmp

# Netlist
case $input in
  *.odb)
    step netlist env SCAN_FLUSH_DB="$input" SCAN_FLUSH_NETLIST="$work/pga.v" \
      openroad -no_init -no_splash -exit $models/write_netlist.tcl
    ;;
  *.v)
    cp "$input" "$work/pga.v"
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# Cell models
# read_liberty without -lib turns each cell's function into logic. Cells
# without a function, the clock gates among them, are left out and come from
# our own models.
for library in $libraries; do
  echo "read_liberty -ignore_miss_func $library"
done >"$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >>"$work/cells.ys"
step cells yosys -q -s "$work/cells.ys"
cell_models="$work/cells.v $models/icg_model.v $models/sram_models.v"

# Expected lengths and polarities
start=$(date +%s)
if ! python3 $models/trace_chains.py "$work/pga.v" "$work/chains.txt" "$work/order.txt" \
  --chains "$chains" --models $cell_models >"$work/trace.log" 2>&1; then
  grep "FAIL" "$work/trace.log" || tail -n 20 "$work/trace.log"
  fail "trace of the chains failed, see $work/trace.log"
fi
echo "trace: $(($(date +%s) - start)) s, $(tail -n 1 "$work/trace.log" | sed "s/^trace: //")"

# Simulation
step build timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_flush_tb -Mdir "$work/obj" \
  $models/scan_flush_tb.sv "$work/pga.v" $cell_models

# Verilator has no unknown value. Every flop and latch starts at a random
# value instead, and the shift must pass with two seeds, so a chain output
# that still depends on the initial state is caught.
verdict=PASS
for seed in $seeds; do
  log="$work/shift_seed$seed.log"
  if timeout 600 "$work/obj/Vscan_flush_tb" +chains="$work/chains.txt" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 >"$log" 2>&1 && grep -qx "scan_flush PASS" "$log"; then
    result=PASS
  else
    result=FAIL
    verdict=FAIL
  fi
  echo "seed $seed: $result"
  if [ "$seed" = "${seeds%% *}" ]; then
    grep "^chain\|FAIL" "$log" || tail -n 20 "$log"
  elif [ $result = FAIL ]; then
    grep "mismatches [1-9]\|FAIL" "$log" || tail -n 20 "$log"
  fi
done

if [ $verdict != PASS ]; then
  fail "shift mode simulation, see $work/shift_seed*.log"
fi
echo "total: $(($(date +%s) - begin)) s"
echo "scan_flush PASS"
