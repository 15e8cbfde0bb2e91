# Setup: elaborate the RTL of design.json against the kit's cells
yosys -import

set out $::env(STAGE_DIR)

# Kit cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The assertions are for simulation only, so the elaborated design drops them.
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

tee -o $out/hierarchy.rpt ls
write_rtlil $out/$::env(DESIGN).rtlil
