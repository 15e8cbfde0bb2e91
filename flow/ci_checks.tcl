# CI checks on the globally placed database
# Constraints that match nothing already stop read_constraints in open_stage.
source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints and other timing setup faults
set report [stage_path check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup: see $report"
}

# Macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 10} {
  lappend failures "expected ten macros, found [llength $boxes]"
}

# Supplies: every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins off their nets"
}
# Cells off their rows after global placement read as unconnected to the
# rails, so the grid is checked on a legalised copy that is not saved.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  error "[llength $failures] CI checks failed"
}
puts "CI checks passed"
