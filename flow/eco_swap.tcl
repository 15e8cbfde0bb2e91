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
#
# The choose step first mends transition: the reroute of run N left one net
# over the 320 ps limit at SS, u_network/_04269_ (73 um from the QN of an
# SDFHx1 in LVT to three NOR2 gates, 349.8 ps), and the same flop in SLVT
# drives it about 14% faster by the kit's tables. The driver of each net
# with a pin over its limit is tried at its faster twins, slowest first, and
# the first twin that brings every pin of the net within its limit is kept
# when the block loses nothing on setup and its hold, with scan_en held low
# and with it free (so that shift paths count), stays at or above the lower
# of its value before and the hold target. Then the setup sizing runs.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_size.tcl]

# Pins over their transition limit at any corner, from the timer's report
# Every line of the report is read: a line that is neither the report's
# frame nor a violation stops the stage, and so does a count that differs
# from the timer's own.
proc slew_violators {} {
  set file [stage_path slew_checks.txt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set handle [open $file r]
  set pins {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    close $handle
    error "eco swap: unparsed line in the transition report: $line"
  }
  close $handle
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "eco swap: the transition report lists [llength $pins] pins, the timer counts $count"
  }
  return $pins
}

# Worst hold slack in ps with scan_en free, so that shift paths count
proc hold_with_scan_free {} {
  unset_case_analysis [get_ports scan_en]
  set whs [expr {[sta::worst_slack_cmd min] * 1e12}]
  set_case_analysis 0 [get_ports scan_en]
  return $whs
}

proc swap_for_transition {} {
  set violators [slew_violators]
  puts "eco swap: [llength $violators] pins over their transition limit: $violators"
  set drivers {}
  foreach name $violators {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
      if {$driver ni $drivers} {
        lappend drivers $driver [get_full_name $net]
      }
    }
  }
  foreach {driver net_name} $drivers {
    set inst [get_cells $driver]
    set master [get_property [get_property $inst liberty_cell] name]
    lassign [eco_size_state] wns tns whs
    set hold_target $::env(HOLD_MARGIN_PS)
    set hold_floor [expr {min($whs, $hold_target)}]
    set shift_floor [expr {min([hold_with_scan_free], $hold_target)}]
    set kept ""
    foreach candidate [eco_size_candidates $master] {
      replace_cell $inst $candidate
      set left 0
      foreach name [slew_violators] {
        if {[get_full_name [get_nets -of_objects [get_pins $name]]] eq $net_name} {
          incr left
        }
      }
      lassign [eco_size_state] new_wns new_tns new_whs
      set new_shift [hold_with_scan_free]
      set outcome [format "%s: %d pins over, setup %.1f ps for %.1f, total %.1f for %.1f,\
        hold %.1f for a floor of %.1f, with scan_en free %.1f for %.1f" $candidate $left \
        $new_wns $wns $new_tns $tns $new_whs $hold_floor $new_shift $shift_floor]
      if {!$left && $new_wns >= $wns - 0.001 && $new_tns >= $tns - 0.001
          && $new_whs >= $hold_floor && $new_shift >= $shift_floor} {
        puts "eco swap: transition, $driver $master -> $outcome; kept"
        set kept $candidate
        break
      }
      puts "eco swap: transition, $driver $master -> $outcome; undone"
      replace_cell $inst $master
    }
    if {$kept eq ""} {
      puts "eco swap: transition, $driver ($net_name) has no twin that mends it"
    }
  }
  puts "eco swap: [sta::max_slew_violation_count] pins over their transition limit after the swaps"
}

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
  swap_for_transition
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
  # The names are the database's, with its escapes, so the line is split
  # on its space and not read as a Tcl list, which would drop them.
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco swap: unparsed line in $swaps_file: $line"
  }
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
