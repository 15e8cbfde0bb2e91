#!/bin/sh
# GDS of the final DEF, with the cells' layouts merged in
set -eu

out=$STAGE_DIR
cp "$TECH_LEF" "$out/tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" \
  --lef-files "$out/tech.lef" $CELL_LEFS $MACRO_LEFS \
  --reference-dir "$(dirname "$DEF")"

# The fakeram views come without a layout, so their cells may stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$DESIGN" \
  -rd in_def="$DEF" \
  -rd in_files="$CELL_GDS" \
  -rd seal_file="" \
  -rd out_file="$out/$DESIGN.gds" \
  -rd tech_file="$out/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

test -s "$out/$DESIGN.gds"
