#!/bin/sh
# Four-state reset check of the pga netlist in Icarus Verilog
# Usage: scripts/reset_four_state.sh [netlist.v | stage.odb] [work folder]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/scripts/reset_four_state
input=${1:-$root/build/pga/final/pga.odb}
work=${2:-$root/build/checks/reset}
reset_lengths=${RESET_LENGTHS:-2 40}
idle_cycles=${IDLE_CYCLES:-300}
time_limit=${TIME_LIMIT:-1800}
lib_dir=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
export TMPDIR=/tmp

fail() {
  echo "reset_four_state: $*"
  echo "reset_four_state FAIL"
  exit 1
}

elapsed() {
  echo $(($(date +%s) - $1))
}

for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
for file in monitor_pkg.sv clock_gate_model.sv sram_models.sv reset_tb.sv model_probe_tb.sv write_netlist.tcl; do
  [ -f "$models/$file" ] || fail "model or testbench not found: $models/$file"
done
mkdir -p "$work"
start=$(date +%s)

# Netlist
case $input in
  *.odb)
    [ -f "$input" ] || fail "database not found: $input"
    command -v openroad >/dev/null 2>&1 || fail "openroad not found"
    raw=$work/written.v
    rm -f "$raw"
    env INPUT_DB="$input" OUTPUT_NETLIST="$raw" openroad -no_init -no_splash -exit "$models/write_netlist.tcl" \
      >"$work/write_netlist.log" 2>&1 || fail "write_verilog failed, see $work/write_netlist.log"
    [ -s "$raw" ] || fail "write_verilog wrote no netlist, see $work/write_netlist.log"
    ;;
  *)
    [ -f "$input" ] || fail "netlist not found: $input"
    raw=$input
    ;;
esac
grep -q '^module pga[ (]' "$raw" || fail "no module pga in $raw"

# Physical-only cells
# Taps, fillers and decaps have no function and no Liberty view.
netlist=$work/netlist.v
awk -v removed_file="$work/physical_cells" '
  skipping { if (/\);/) skipping = 0; next }
  $1 ~ /^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|R|SL)$/ {
    removed++
    if (!/\);/) skipping = 1
    next
  }
  { print }
  END { print removed + 0 > removed_file }
' "$raw" >"$netlist"
echo "reset_four_state: netlist $input, $(cat "$work/physical_cells") physical-only cells removed"

# Cell types
awk '
  /^[ \t]*module[ \t]/ { name = $2; sub(/\(.*/, "", name); defined[name] = 1; next }
  /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_]*)[ \t]*\(/ { used[$1]++ }
  END { for (cell in used) if (!(cell in defined)) print cell, used[cell] }
' "$netlist" | sort >"$work/cell_types"
[ -s "$work/cell_types" ] || fail "no cell instances found in $netlist"
echo "reset_four_state: $(wc -l <"$work/cell_types") cell types, $(awk '{ total += $2 } END { print total }' "$work/cell_types") instances"

# Cell models from the SS Liberty
# The clock gates have a statetable that read_liberty cannot turn into a
# model, so they are skipped here and come from clock_gate_model.sv.
read_commands=
for vt in LVT RVT SLVT; do
  for lib in asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$lib_dir/$lib" ] || fail "Liberty file not found: $lib_dir/$lib"
    read_commands="$read_commands read_liberty -ignore_miss_func $lib_dir/$lib;"
  done
done
cells=$work/cells.v
rm -f "$cells"
# CELL_MODELS replaces the written models, for the self-test only.
if [ -n "${CELL_MODELS:-}" ]; then
  [ -f "$CELL_MODELS" ] || fail "cell models not found: $CELL_MODELS"
  cp "$CELL_MODELS" "$cells"
else
  yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $cells" >/dev/null 2>&1 ||
    fail "read_liberty failed, see $work/cells.log"
fi

# Every cell has a model
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$cells" "$models/clock_gate_model.sv" "$models/sram_models.sv" |
  sort -u >"$work/modelled_cells"
missing=$(awk '{ print $1 }' "$work/cell_types" | sort | comm -23 - "$work/modelled_cells" | tr '\n' ' ')
[ -z "$missing" ] || fail "no simulation model for $missing"

# Flop models start at X
# A flop model that initialises its state would hide exactly the fault this
# check looks for, so the models are searched and every used flop is probed.
if grep -n -E '^[ \t]*initial|reg[ \t].*=' "$cells" >"$work/initialised_models"; then
  fail "cell models initialise state, see $work/initialised_models"
fi
awk '{ print $1 }' "$work/cell_types" >"$work/used_cells"
awk -v probes="$work/flop_probes.svh" '
  BEGIN { count = 0 }
  FNR == NR { used[$1] = 1; next }
  /^module / {
    name = $2
    sub(/\(.*/, "", name)
    inside = name in used
    inputs = ""
    outputs = ""
    clocked = 0
    other = 0
    next
  }
  inside && /always/ { if (/always @\(posedge CLK\)/) clocked = 1; else other = 1 }
  inside && /^  input / { pin = $2; sub(/;/, "", pin); inputs = inputs " " pin }
  inside && /^  output / { pin = $2; sub(/;/, "", pin); outputs = outputs " " pin }
  inside && /^endmodule/ {
    inside = 0
    if (other) { print "no X probe for the sequential cell " name; unsupported = 1; next }
    if (!clocked) next
    connections = ""
    split(inputs, input_pins, " ")
    for (i in input_pins) {
      pin = input_pins[i]
      level = pin == "CLK" ? "flop_clock" : (pin ~ /N$/ ? "1'\''b1" : "1'\''b0")
      connections = connections sprintf(".%s(%s), ", pin, level)
    }
    split(outputs, output_pins, " ")
    for (i in output_pins) {
      connections = connections sprintf(".%s(flop_outputs[%d]), ", output_pins[i], count)
      label[count] = name " " output_pins[i]
      count++
    }
    sub(/, $/, "", connections)
    instances = instances sprintf("  %s u_%s (%s);\n", name, name, connections)
  }
  END {
    if (unsupported) exit 1
    if (count == 0) { print "no flops in the netlist"; exit 1 }
    printf "// Written by reset_four_state.sh\n" > probes
    printf "  localparam int FlopOutputs = %d;\n  logic flop_clock = 1'\''b0;\n", count > probes
    printf "  wire [FlopOutputs-1:0] flop_outputs;\n\n%s\n", instances > probes
    printf "  function automatic string flop_output_name(int index);\n    case (index)\n" > probes
    for (i = 0; i < count; i++)
      printf "      %d: return \"%s\";\n", i, label[i] > probes
    printf "      default: return \"?\";\n    endcase\n  endfunction\n" > probes
  }
' "$work/used_cells" "$cells" >"$work/flop_probes.log" || fail "$(cat "$work/flop_probes.log")"

iverilog -g2012 -I "$work" -o "$work/probe.vvp" -s model_probe_tb "$models/monitor_pkg.sv" \
  "$models/clock_gate_model.sv" "$models/sram_models.sv" "$cells" "$models/model_probe_tb.sv" \
  >"$work/probe_compile.log" 2>&1 || fail "model probe does not compile, see $work/probe_compile.log"
if ! vvp -n "$work/probe.vvp" >"$work/probe.log" 2>&1 || ! grep -q '^model_probe PASS' "$work/probe.log"; then
  grep '^model_probe' "$work/probe.log" || true
  fail "the simulation models do not start at X or do not work, see $work/probe.log"
fi
grep '^model_probe PASS' "$work/probe.log" | sed 's/^/reset_four_state: /'

# Compile
compile_start=$(date +%s)
iverilog -g2012 -o "$work/reset.vvp" -s reset_four_state_tb "$models/monitor_pkg.sv" "$models/clock_gate_model.sv" \
  "$models/sram_models.sv" "$cells" "$netlist" "$models/reset_tb.sv" >"$work/compile.log" 2>&1 ||
  fail "Icarus compile failed, see $work/compile.log"
# A width mismatch or an unconnected port in the netlist shows only as a
# warning, and it could decide the result.
if grep -i -q 'warning' "$work/compile.log"; then
  grep -i 'warning' "$work/compile.log" | head -5
  fail "Icarus warnings, see $work/compile.log"
fi
echo "reset_four_state: compiled in $(elapsed "$compile_start") s"

# Simulate
sideband=
[ "${CHECK_IDLE_SIDEBAND:-0}" = 1 ] && sideband=+check_idle_sideband
failed=
for cycles in $reset_lengths; do
  log=$work/reset_$cycles.log
  run_start=$(date +%s)
  status=0
  timeout "$time_limit" vvp -n "$work/reset.vvp" +reset_cycles="$cycles" +idle_cycles="$idle_cycles" $sideband \
    >"$log" 2>&1 || status=$?
  grep '^reset_four_state' "$log" || true
  if [ $status -eq 124 ]; then
    echo "reset_four_state: reset of $cycles cycles stopped at the time limit of $time_limit s"
    failed="$failed $cycles"
  elif [ $status -ne 0 ] || ! grep -q '^reset_four_state PASS$' "$log"; then
    echo "reset_four_state: reset of $cycles cycles failed (exit $status), see $log"
    failed="$failed $cycles"
  fi
  echo "reset_four_state: reset of $cycles cycles simulated in $(elapsed "$run_start") s"
done

echo "reset_four_state: total $(elapsed "$start") s"
[ -z "$failed" ] || fail "failed for the resets of$failed cycles"
echo "reset_four_state PASS"
