# Hand-off views: abstract LEF, and the timing model of one corner
# Each corner is written in a session of its own, because with both corners
# loaded the fast model takes the slow corner's clock-to-output delays.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(STAGE_DIR)
if {$corner eq "slow"} {
  set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
} else {
  error "HANDOFF_CORNER must be slow or fast"
}

define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
# The views are written from the SDC without its set_driving_cell and its
# set_load. write_timing_model counts the clock port's driving cell into
# every arc, about 25 ps, which would make the top read hold at this block's
# pins too well; and it counts the port load into the output arcs, whose
# tables then add the top's load a second time. The integrator's own drivers
# and loads come in at the top.
set undriven_sdc $out/handoff.sdc
set source [open $::env(SDC)]
set target [open $undriven_sdc w]
set dropped 0
set derate_lines {}
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line] || [string match "set_load *" $line]} {
    incr dropped
    continue
  }
  if {[string match set_timing_derate* $line]} {
    lappend derate_lines $line
  }
  puts $target $line
}
close $source
close $target
if {$dropped != 2} {
  error "expected one set_driving_cell and one set_load line in $::env(SDC), found $dropped"
}
if {![llength $derate_lines]} {
  error "no set_timing_derate line in $::env(SDC)"
}
# The SDC is read after the SPEF, as in the ECO and final stages: its port
# budgets count from the register nearest the mean clock arrival when it is
# read, and that arrival is the extracted one only once the SPEF is in.
read_spef -corner $corner $::env(SPEF)
read_constraints $undriven_sdc

write_timing_model -library_name $::env(DESIGN)_$corner $out/raw_$corner.lib

# Derate shares and early arcs
# write_timing_model leaves the SDC's derates out of the model. On the
# clock-to-output arcs that is what the top wants: they are cell arcs, which
# the top's own derates scale as any cell's. On the setup and hold arcs the
# top's derates have no effect, so each input's derate share is measured
# here, as the difference between its derated and underated figures, and
# added to them. The model also gives each output one clock-to-output arc,
# the late one; the early arrival against the late one, underated and per
# transition, makes the early library's arcs. scripts/model_derates.py
# writes the late and the early library from these rows.
proc port_figure {port direction side} {
  set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set path [lindex $ends 0]
  if {$direction eq "-from"} {
    set start [[[$path path] start_path] arrival]
    if {$side eq "max"} {
      return [expr {$start + [$path slack]}]
    }
    return [expr {$start - [$path slack]}]
  }
  return [$path data_arrival_time]
}
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  } elseif {$direction in {power ground}} {
    continue
  } else {
    error "port $name is $direction"
  }
}
set rows {}
set derated {}
foreach port $inputs {
  dict set derated [get_full_name $port] [list [port_figure $port -from max] [port_figure $port -from min]]
}
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set late [port_figure $port -${rf}_to max]
    set early [port_figure $port -${rf}_to min]
    if {$late eq "" || $early eq ""} {
      error "no $rf path to output $name"
    }
    lappend rows [join [list $name early_$rf [ps [expr {$early - $late}]]] ,]
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  lassign [dict get $derated $name] setup hold
  set plain_setup [port_figure $port -from max]
  set plain_hold [port_figure $port -from min]
  if {$setup eq "" && $hold eq "" && $plain_setup eq "" && $plain_hold eq ""} {
    # No register takes this input in the mode (scan_en is held by a case
    # analysis); the model has no check on it either.
    continue
  }
  if {$setup eq "" || $hold eq "" || $plain_setup eq "" || $plain_hold eq ""} {
    error "input $name has a setup or hold figure only with or only without the derates"
  }
  # A setup figure is the latest arrival the registers take, so a later
  # derated data path makes the setup arc larger.
  lappend rows [join [list $name setup [ps [expr {$plain_setup - $setup}]]] ,]
  lappend rows [join [list $name hold [ps [expr {$hold - $plain_hold}]]] ,]
}
foreach line $derate_lines {
  eval $line
}
set handle [open $out/derate_shares_$corner.csv w]
puts $handle "pin,arc,shift_ps"
puts $handle [join $rows \n]
close $handle
puts "derate shares at $corner: [llength $inputs] inputs, [llength $outputs] outputs, [llength $rows] rows"
puts [exec python3 [file join [file dirname [info script]] .. scripts model_derates.py] \
  $out/raw_$corner.lib $out/derate_shares_$corner.csv $corner \
  $out/$::env(DESIGN)_$corner.lib $out/$::env(DESIGN)_${corner}_early.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
