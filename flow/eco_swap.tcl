# Threshold voltage swaps on the routed database, after the ECO's routing
#
# The ECO times the nets that it touches on placement estimates, and the
# reroute then costs what it costs: in run N of the thirteenth pass it took
# 25.9 ps from the paths of m_axis_tready, where runs I to M had lost at most
# 4.7 ps. A cell and its faster threshold-voltage twin have the same outline
# and pins, so a swap needs no new wire, and the extracted values stay valid
# around it. The stage runs twice: ECO_SWAP_STEP=choose extracts, sizes with
# flow/eco_size.tcl restricted to those twins and writes the swaps, and
# ECO_SWAP_STEP=apply makes them on a database that was never extracted,
# because a database written after extraction loses the router's patches
# (runs: analysis after the tenth pass).
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_size.tcl]

set swaps_file [stage_path swaps.txt]
open_stage_unconstrained $::env(INPUT_DB)
set block [ord::get_db_block]

if {$::env(ECO_SWAP_STEP) eq "choose"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [stage_path routed.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_path routed.spef]
  }
  read_constraints $::env(SDC)
  report_port_reference
  lassign [eco_size_state] wns tns whs
  puts [format "eco swap: before, setup %.1f ps, total %.1f ps, hold %.1f ps" $wns $tns $whs]

  # Twins only
  rename eco_size_candidates eco_size_all_candidates
  proc eco_size_candidates {master} {
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base
    set twins {}
    foreach candidate [eco_size_all_candidates $master] {
      if {[string match ${base}_ASAP7_75t_* $candidate]} {
        lappend twins $candidate
      }
    }
    return $twins
  }

  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  size_on_extracted $::env(ECO_SWAP_TARGET_PS)

  set handle [open $swaps_file w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $before([$inst getName])} {
      puts $handle "[$inst getName] $master"
      incr count
    }
  }
  close $handle
  lassign [eco_size_state] wns tns whs
  puts [format "eco swap: %d swaps, setup %.1f ps, total %.1f ps, hold %.1f ps" $count $wns $tns $whs]
  exit
}

# Apply
set db [ord::get_db]
set handle [open $swaps_file r]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco swap: $name does not take $master_name"
  }
  incr count
}
close $handle
puts "eco swap: $count swaps applied"
puts "vt mix: [vt_mix]"
write_db [stage_path $::env(DESIGN).odb]
