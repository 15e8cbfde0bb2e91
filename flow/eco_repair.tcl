# ECO on the routed database, first session: repair on extracted parasitics,
# global routes for the nets whose pins were touched and the nets of routing
# markers, and every signal and clock wire removed with the guides kept.
# flow/eco_route.tcl routes the block again inside those guides in a session
# of its own: detailed routing on the routed wires outgrew the machine's
# memory, in this session and in one of its own (runs: second and third full
# pass).
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_size.tcl]

# The constraints are read once the extracted parasitics are, so that the
# port budgets count from the register that sign-off would take.
open_stage_unconstrained $::env(INPUT_DB)
set_repair_dont_use
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the database has no global routes"
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [stage_path $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc violation_summary {label} {
  set handle [open [stage_path summary.txt] a]
  puts $handle "$label setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
  puts $handle "$label hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  puts $handle "$label slew_violations [sta::max_slew_violation_count]"
  puts $handle "$label cap_violations [sta::max_capacitance_violation_count]"
  close $handle
}

# Timing on extracted parasitics, as sign-off reads it
# The extractor's result is read back for each corner: extracted in a
# session of two corners, it left the first pass's report at +121 ps of
# setup and -39 ps of hold, where sign-off read -16.3 and -10.3.
define_process_corner -ext_model_index 0 X
extract before
read_constraints $::env(SDC)
report_port_reference
violation_summary before

# Cells as routed, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Legalisation moves new and resized cells only: the routed cells are locked
# for it and released after.
proc legalise_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Repair
# scan_en is freed for hold repair, as in the earlier stages, so that shift
# paths get their buffers too.
# The global router takes the layer capacities of the global-route stage.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# The repair estimates each net that it changes from the placement, as the
# stages before global routing do. Without a source of estimates it used wire
# load models for them (EST-0027 at each repair of run E's ECO), so that new
# buffers and moved cells were timed with no wire. Estimates from the global
# routes fail here: the routes read back from the database miss pins
# (EST-0026, then RSZ-0074 in the repair). The extracted parasitics are read
# again over the estimate: every net that the repair leaves alone keeps its
# extracted values.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path before.spef]
}
violation_summary reread
# Hold at the input ports
# Sign-off times each corner in a session of its own, so that its port
# budgets count from the register nearest the mean clock arrival at FF; this
# session holds both corners and takes the register nearest the mean at
# both. On run G's final database such a session read -1.0 ps on the port
# path s_axis_tdata[115], and sign-off -0.7 ps (runs: sixth pass). The
# registers that capture from an input port take ECO_PORT_HOLD_MARGIN_PS
# more hold uncertainty in this session, so that their hold is repaired that
# much further. In run G, with the constraints read before the parasitics,
# this margin did not cover the 40 ps by which the reference register stood
# late at FF.
proc port_capture_clock_pins {} {
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $text -> base]} {
    error "no hold uncertainty for clk in $::env(SDC)"
  }
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> setup]} {
    error "no setup uncertainty for clk in $::env(SDC)"
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set clock_pins [dict create]
  set ends [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set pin [[$end vertex] pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    set clock_pin ""
    foreach name {CLK clk} {
      set found [[$pin instance] find_pin $name]
      if {$found ne "NULL"} {
        set clock_pin $found
      }
    }
    if {$clock_pin eq ""} {
      error "$inst captures from an input port and has no clock pin"
    }
    dict set clock_pins $inst $clock_pin
  }
  if {![dict size $clock_pins]} {
    error "no register captures from an input port"
  }
  return [list $base $setup [dict values $clock_pins]]
}
# A pin's own hold uncertainty leaves it with no setup uncertainty: OpenSTA
# then takes neither the pin's nor the clock's for setup, so the setup
# uncertainty is set on the pins as well. Without it, run H's ECO timed the
# setup of the 344 registers that capture from input ports without the
# clock's 27 ps, and passed by m_axis_tready's paths, which sign-off read at
# -5.0 ps (runs:
# eighth pass; a two-cell design in a session of our own showed the 27 ps
# vanish when the pin's hold uncertainty was set).
lassign [port_capture_clock_pins] base_hold base_setup port_clock_pins
set_clock_uncertainty -hold [expr {$base_hold + $::env(ECO_PORT_HOLD_MARGIN_PS)}] $port_clock_pins
set_clock_uncertainty -setup $base_setup $port_clock_pins
puts "eco: [llength $port_clock_pins] registers capture from input ports, hold uncertainty [expr {$base_hold + $::env(ECO_PORT_HOLD_MARGIN_PS)}] ps there"

proc repair_design_and_hold {} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
}

# The extracted parasitics over the repair's estimates
# Each net that the repair changes is timed from then on with its estimate
# from the placement, and the estimate of a net that was routed with a detour
# is well under its extracted value. In run F's ECO the setup repair resized
# u_lane[0]/part_ir[12] and the gate after it, their nets' wire capacitance
# fell from 14.97 and 15.16 fF extracted to 5.06 and 4.96 fF estimated, and
# the repair stopped at +2.5 ps on its estimate; the same database with the
# extracted values read again over the estimate read -75.9 ps, against
# -83.3 ps before the repair (runs: sixth pass, ECO on run F). So the
# extracted values are read again after each round: every net that has kept
# its pins takes its extracted value back, and only new nets keep an
# estimate. A net that a buffer split keeps its whole extracted network on
# the driver's side, which overstates it until it is routed again.
proc reread_extracted {label} {
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_path before.spef]
  }
  violation_summary $label
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

repair_design_and_hold
# Buffer removal, pin swaps and gate cloning rewire cells that stay where
# they are, which the reroute below would not see, so setup repair only
# sizes cells and adds buffers here.
# On run F's database three rounds read -75.9, -48.1 and -39.1 ps with
# the extracted values (runs: sixth pass). The rounds end when setup is met
# on that reading, or, from the third round on, when a round gains less than
# ECO_SETUP_ROUND_GAIN_PS: the first round gained 0.5 ps on the trial's
# database and the second 27.8 ps.
set wns [reread_extracted design_and_hold]
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  legalise_new_cells $before
  set previous $wns
  set wns [reread_extracted "setup_round_$round"]
  puts "eco: setup round $round, [format %.1f $wns] ps on the extracted values"
  if {$wns >= 0 || ($round >= 3 && $wns - $previous < $::env(ECO_SETUP_ROUND_GAIN_PS))} {
    break
  }
}
# What the rounds leave is sized on the extracted values (flow/eco_size.tcl),
# before the electrical and hold repair below, which reads its result.
size_on_extracted $::env(ECO_SETUP_MARGIN_PS)
legalise_new_cells $before
reread_extracted sized
# A second electrical and hold repair, on the legalised cells: the setup
# repair resizes cells after the first, legalisation moves them, and the
# nets on them take new global routes. In
# run E a scan flop that it had resized moved, and the net into it came back
# with a detour, at 25.6 fF for 13.0 fF before the ECO and 352 ps of
# transition at sign-off (u_network/_04722_; runs: fourth full pass).
# The hold repair, too, reads its own changes on estimates: on run F's
# database it left +10.0 ps on its estimate and +4.1 ps with the extracted
# values read again (runs: sixth pass). So it runs once more on that reading.
repair_design_and_hold
legalise_new_cells $before
reread_extracted repaired_once
repair_design_and_hold
legalise_new_cells $before
reread_extracted repaired
# A hold buffer takes setup from the paths through it: in run H the one that
# the first hold repair put between m_axis_tready and its input buffer took
# 29.8 ps, and the rounds, which then timed those registers with no setup
# uncertainty, left it (runs: eighth pass). The repairs above add hold
# buffers again, so a last sizing pass, which keeps hold, follows them.
size_on_extracted $::env(ECO_SETUP_MARGIN_PS)
legalise_new_cells $before
reread_extracted sized_again

# Nets to reroute: every net on a cell that is new, resized or moved
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A new buffer splits a net: both halves are on the buffer and so above.
# The nets of the router's remaining markers are rerouted as well.
set markers 0
set report [open $::env(ROUTE_DRC)]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    dict set touched [$net getName] $net
    incr markers
  }
}
close $report
puts "eco: $markers nets of routing markers"
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file [stage_path congestion.rpt]

# Every rerouted net must leave this session with guides, or the detailed
# router of the next session would route it without them.
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] rerouted nets have no guides, first [lindex $unguided 0]"
}
# The detailed router, run on a routed database, outgrew the machine's
# memory at 47.5 GB (runs: third full pass), where routing from guides alone
# peaks at 46 to 47 GB and finishes. So every other wire goes too, and the
# next session routes the whole block again inside its unchanged guides.
# The clock tree's wires go as well. Kept, so that the tree that the hold
# repair read would be the tree signed off, they raised the router's first
# iteration from 16,933 violations to 114,883 at 80% of the block, on run
# E's database (runs: fifth full pass).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared further nets removed, guides kept"
set handle [open [stage_path rerouted.txt] w]
puts $handle [join [dict keys $touched] \n]
close $handle

report_timing_summary [stage_path timing.txt]
report_checks -path_delay max -fields {fanout capacitance slew} > [stage_path worst_path.rpt]
report_checks -path_delay min -fields {fanout capacitance slew} > [stage_path worst_hold_path.rpt]
puts "vt mix: [vt_mix]"
save_stage
