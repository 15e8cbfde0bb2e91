# Hand-off trial at one corner: the block's abstract LEF and Liberty model in a
# small wrapper, timed by OpenSTA and compared with the block's own timing
source [file join [file dirname [info script]] trial_inputs.tcl]

set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_OUT)
set tolerance $::env(TRIAL_TOLERANCE_PS)
set pins $::env(HANDOFF_TRIAL_PINS)
file mkdir $out

# Abstract and model
# Every signal pin of the LEF must be a port of the model with the same
# direction, and the other way round. The model lists the supply pins as
# plain inputs, which is only noted.
set lef_records [lef_pins $::env(TRIAL_LEF) $::env(DESIGN)]
set lib_pins [liberty_pins $::env(TRIAL_LIB) $::env(DESIGN)]
set lef_pins [dict create]
set supplies {}
dict for {name record} $lef_records {
  lassign $record direction use
  if {$use in {power ground}} {
    lappend supplies $name
  } else {
    dict set lef_pins $name $direction
  }
}
set faults {}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend faults "LEF pin $name is not in the model"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend faults "pin $name is $direction in the LEF and [dict get $lib_pins $name] in the model"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name] && $name ni $supplies} {
    lappend faults "model pin $name is not in the LEF"
  }
}
foreach pin $pins {
  if {![dict exists $lef_pins $pin]} {
    lappend faults "trial pin $pin is not in the LEF"
  }
}
if {[liberty_pins $::env(TRIAL_EARLY_LIB) $::env(DESIGN)] ne $lib_pins} {
  lappend faults "the early model's pins differ from the late model's"
}
if {![llength $supplies]} {
  lappend faults "the LEF has no supply pins"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL views: $fault"
  }
  puts "hand-off trial $corner: the LEF and the model disagree"
  exit 1
}
puts "views: [dict size $lef_pins] signal pins agree between the LEF and the model"
set listed [lmap name $supplies {expr {[dict exists $lib_pins $name] ? $name : [continue]}}]
if {[llength $listed]} {
  puts "note: the model lists the supply pins [join $listed {, }] as signal inputs"
}

# Constraints and budgets of the functional mode
set sdc [sdc_figures $::env(SDC)]
set budgets [port_budgets $::env(LIMITS) func]

# Clock arrivals
# Each neighbour register is clocked at the mean arrival of the block's
# registers on its ports, counted from the clk pin: the table's arrivals
# include the driving cell's share, which the top's own tree replaces.
set arrivals [arrival_table $::env(TRIAL_ARRIVALS) $corner]
proc pin_arrival {group side} {
  set share [dict get $::arrivals "clk port net" $side]
  return [expr {[dict get $::arrivals $group $side] - $share}]
}
proc pin_group {pin} {
  foreach {pattern group} {
    s_axis_tready s_axis_tready
    s_axis_* {s_axis inputs}
    m_axis_tready m_axis_tready
    m_axis_* {m_axis outputs}
    done {done error}
    error {done error}
    rst_n rst_n
  } {
    if {[string match $pattern $pin]} {
      return $group
    }
  }
  error "no port group for $pin"
}

# Wrapper
# An input pin is driven by a neighbour register through the driving cell of
# the specification, an output pin drives a neighbour register and the rest
# of the specification's load.
set register DFFHQNx2_ASAP7_75t_R
set driver [dict get $sdc driving_cell]
set widths [dict create]
foreach name [dict keys $lef_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]
      && (![dict exists $widths $bus] || $bit >= [dict get $widths $bus])} {
    dict set widths $bus [expr {$bit + 1}]
  }
}
set ports {clk}
set declarations {}
set body {}
set connected [dict create clk clk]
set index 0
foreach pin $pins {
  set net [string map {[ _ ] {}} $pin]
  set clock clock_$index
  lappend ports $clock
  if {[dict get $lef_pins $pin] eq "input"} {
    lappend ports data_in_$index
    lappend declarations "  input data_in_$index;"
    lappend declarations "  wire launch_$index;"
    lappend body "  $register launch_register_$index (.CLK($clock), .D(data_in_$index), .QN(launch_$index));"
    lappend body "  $driver drive_$index (.A(launch_$index), .Y($net));"
  } else {
    lappend ports data_out_$index
    lappend declarations "  output data_out_$index;"
    lappend body "  $register capture_register_$index (.CLK($clock), .D($net), .QN(data_out_$index));"
  }
  lappend declarations "  input $clock;"
  lappend declarations "  wire $net;"
  regexp {^(\w+)(\[(\d+)\])?$} $pin -> base -> bit
  if {$bit ne ""} {
    dict set connected $base 1
  } else {
    dict set connected $base $net
  }
  incr index
}
set connections {}
dict for {base net} $connected {
  if {[dict exists $widths $base]} {
    set bits {}
    for {set bit [expr {[dict get $widths $base] - 1}]} {$bit >= 0} {incr bit -1} {
      set net_name [string map {[ _ ] {}} "$base\[$bit\]"]
      if {"$base\[$bit\]" in $pins} {
        lappend bits $net_name
      } else {
        lappend bits "unused_${base}_$bit"
        lappend declarations "  wire unused_${base}_$bit;"
      }
    }
    lappend connections ".$base\({[join $bits {, }]})"
  } else {
    lappend connections ".$base\($net)"
  }
}
set verilog $out/trial_$corner.v
set handle [open $verilog w]
puts $handle "module trial ([join $ports {, }]);"
puts $handle "  input clk;"
puts $handle [join $declarations \n]
puts $handle [join $body \n]
puts $handle "  $::env(DESIGN) block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

foreach lib $::env(TRIAL_CELL_LIBS) {
  read_liberty $lib
}
# The late library times the maximum paths and the early one the minimum
# paths, as an integrator reads them.
read_liberty -max $::env(TRIAL_LIB)
read_liberty -min $::env(TRIAL_EARLY_LIB)
read_verilog $verilog
link_design trial

create_clock -name clk -period [dict get $sdc period] [get_ports {clk clock_*}]
set_clock_uncertainty -setup [dict get $sdc setup_uncertainty] [get_clocks clk]
set_clock_uncertainty -hold [dict get $sdc hold_uncertainty] [get_clocks clk]
foreach line [dict get $sdc derates] {
  eval $line
}
set_propagated_clock [get_clocks clk]
set register_cap [get_property [get_lib_pins */$register/D] capacitance]
set index 0
foreach pin $pins {
  set group [pin_group $pin]
  set_clock_latency -source -clock clk -late [pin_arrival $group late] [get_ports clock_$index]
  set_clock_latency -source -clock clk -early [pin_arrival $group early] [get_ports clock_$index]
  if {[dict get $lef_pins $pin] eq "output"} {
    set_load [expr {[dict get $sdc load] - $register_cap}] [get_nets [string map {[ _ ] {}} $pin]]
  }
  incr index
}

# {required arrival slack} of the worst path through a pin with each
# transition there, read at once: the timer frees a path when it searches
# again.
proc worst {pin side} {
  set found {}
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_through [get_pins block/$pin] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "no $side path with a $transition through block/$pin"
    }
    set end [lindex $ends 0]
    lappend found [lmap value [list [$end data_required_time] [$end data_arrival_time] [$end slack]] {expr {$value * 1e12}}]
  }
  return $found
}
proc extreme {function paths column} {
  return [tcl::mathfunc::$function {*}[lmap path $paths {lindex $path $column}]]
}

# Figures at the block's pins
# The model's figure is read where the block's was: the required time at an
# input pin, the arrival at an output pin, counted from the clock edge at the
# clk pin, which the wrapper clocks without delay. The budget margins count
# from the table's budget reference, less the driving cell's share.
set reference [reference_figures $::env(TRIAL_REFERENCE) $corner]
set reference_late [pin_arrival "budget reference" late]
set reference_early [pin_arrival "budget reference" early]
set period [dict get $sdc period]
set setup_uncertainty [dict get $sdc setup_uncertainty]
set hold_uncertainty [dict get $sdc hold_uncertainty]
set rows {}
set failures 0
foreach pin $pins {
  if {[dict get $lef_pins $pin] eq "input"} {
    lassign [budget $budgets $pin input] budget_min budget_max
    set setup [worst $pin max]
    set hold [worst $pin min]
    set figures [list \
      setup [extreme min $setup 0] [extreme min $setup 2] \
      hold [extreme max $hold 0] [extreme min $hold 2]]
  } else {
    lassign [budget $budgets $pin output] budget_min budget_max
    set late [worst $pin max]
    set early [worst $pin min]
    set figures [list \
      "clock to output late" [extreme max $late 1] [extreme min $late 2] \
      "clock to output early" [extreme min $early 1] [extreme min $early 2]]
  }
  foreach {figure model slack} $figures {
    foreach condition {undriven {undriven underated}} {
      if {![dict exists $reference $condition $pin $figure]} {
        error "no block figure '$figure' for $pin ($condition) at $corner"
      }
    }
    set block [dict get $reference undriven $pin $figure]
    set underated [dict get $reference "undriven underated" $pin $figure]
    switch $figure {
      setup {set margin [list [expr {$model - $reference_late - $budget_max}] [expr {$block - $reference_late - $budget_max}]]}
      hold {set margin [list [expr {$reference_early + $budget_min - $model}] [expr {$reference_early + $budget_min - $block}]]}
      "clock to output late" {
        set required [expr {$period + $reference_early - $budget_max - $setup_uncertainty}]
        set margin [list [expr {$required - $model}] [expr {$required - $block}]]
      }
      "clock to output early" {
        set required [expr {$reference_late - $budget_min + $hold_uncertainty}]
        set margin [list [expr {$model - $required}] [expr {$block - $required}]]
      }
    }
    set difference [expr {$model - $block}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend rows [list $verdict $pin $figure $block $model $difference $underated {*}$margin $slack]
  }
}

set report [open $out/trial_$corner.txt w]
puts $report "# Generated by scripts/handoff_trial.tcl at $corner from $::env(TRIAL_LIB) and $::env(TRIAL_LEF)"
puts $report "# Figures in ps from the clock edge at the clk pin; 'underated' is the block without the SDC's derates;"
puts $report "# budget columns are the margins to the specification's port budget; wrapper is the neighbour path's slack."
set format "%-4s  %-18s  %-21s  %7s  %7s  %6s  %9s  %13s  %13s  %7s"
puts $report [format $format verdict pin figure block model diff underated "budget, model" "budget, block" wrapper]
foreach row $rows {
  set line [format $format {*}[lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]]
  puts $report $line
  puts $line
}
close $report
set table [open $out/trial_$corner.csv w]
foreach row $rows {
  lassign $row verdict pin figure block model difference
  puts $table [join [list $verdict $pin $figure [format %.1f $block] [format %.1f $model] [format %.1f $difference]] ,]
}
close $table
puts "hand-off trial $corner: [expr {[llength $rows] - $failures}] of [llength $rows] figures within $tolerance ps of the block"
if {$failures} {
  exit 1
}
