# Gate sizing on the extracted parasitics, for the ECO (flow/eco_repair.tcl)
#
# The resizer's setup repair times each net that it changes with an estimate
# from the placement, and its rounds in run H's ECO stopped with 13.5 ps
# still failing in lane 0 on the extracted reading; this sizing took the
# same state to +8.8 ps with nine resizes (runs: eighth pass). A resize
# keeps every net's pins, so the extracted values stay valid for the nets
# around the cell and each trial here is timed as sign-off would time it:
# on run H's final database, its port buffer input1 as BUFx4f read +15.22 ps
# with the SPEF read over placement estimates, as here, and with the SPEF
# alone.
#
# For each endpoint below the target, worst first, each combinational cell on
# its worst path is tried at every larger or faster cell of its family that
# repair may use, smallest first. A trial is taken when it gains the endpoint
# at least ECO_SIZE_MIN_GAIN_PS over the cell taken before it, and the
# smallest cell that brings the endpoint to the target ends the trials. The
# endpoint's resizes are kept when the block then loses nothing on its worst
# setup slack and total negative slack, and its worst hold slack is no lower
# than it was or than the hold target, whichever is lower; otherwise they are
# undone. The block is timed once per endpoint, not per trial: on run H's
# final database a trial in a lane's datapath took 3.4 s with the block's
# slacks read each time, and 1.1 s with the endpoint's alone, so the passes
# stop at ECO_SIZE_SECONDS and say how many endpoints they did not try.

proc eco_size_vt_rank {name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    error "eco_size: no threshold voltage in the cell name $name"
  }
  return [dict get {R 0 L 1 SL 2} $vt]
}

proc eco_size_dont_use {name} {
  foreach pattern $::env(REPAIR_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_size_pin_names {cell} {
  set names {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    lappend names [get_name $pin]
  }
  return [lsort $names]
}

# Cells of the same family (the kit names a cell family, drive, then
# threshold voltage) with the same pins, larger in area or faster in
# threshold voltage and not barred from repair. A cell grows at most to four
# times its area, so that legalisation finds it room near where it stands.
proc eco_size_candidates {master} {
  if {[info exists ::eco_size_cache($master)]} {
    return $::eco_size_cache($master)
  }
  set candidates {}
  if {[regexp {^([A-Za-z0-9]+?)x([0-9p]+[a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> family]} {
    set current [lindex [get_lib_cells */$master] 0]
    set area [get_property $current area]
    set rank [eco_size_vt_rank $master]
    set pins [eco_size_pin_names $current]
    set seen {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_*] {
      set name [get_name $cell]
      if {$name eq $master || $name in $seen} {
        continue
      }
      lappend seen $name
      if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+[a-z]*)_ASAP7_75t_(R|L|SL)$} $name -> other]
          || $other ne $family || [eco_size_dont_use $name]} {
        continue
      }
      if {[eco_size_pin_names $cell] ne $pins} {
        continue
      }
      set other_rank [eco_size_vt_rank $name]
      if {$other_rank < $rank} {
        continue
      }
      set other_area [get_property $cell area]
      if {$other_area <= $area && $other_rank == $rank || $other_area > 4 * $area} {
        continue
      }
      lappend candidates [list $name $other_area $other_rank]
    }
  }
  # Smallest first: a larger cell replaces a smaller one in the trials only
  # when it gains ECO_SIZE_MIN_GAIN_PS more.
  set sorted {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 2 $candidates]] {
    lappend sorted [lindex $entry 0]
  }
  set candidates $sorted
  set ::eco_size_cache($master) $candidates
  return $candidates
}

# Worst setup slack, total negative setup slack and worst hold slack, in ps
proc eco_size_state {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The combinational cells on a path, endpoint first
proc eco_size_path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set master [get_property [get_property $inst liberty_cell] name]
    if {[regexp {^(S?DFF|SDF|DLL|DHL|ICG)} $master]} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# The endpoint's setup slack in ps (the SDC's time unit)
proc eco_size_endpoint_slack {pin} {
  return [get_property $pin slack_max]
}

# Returns the number of cells resized; writes one line per resize to the log.
# Slacks are in ps throughout.
proc size_on_extracted {target} {
  set min_gain $::env(ECO_SIZE_MIN_GAIN_PS)
  set hold_target $::env(HOLD_MARGIN_PS)
  set resized 0
  set trials 0
  set start [clock seconds]
  for {set pass 1} {$pass <= $::env(ECO_SIZE_PASSES)} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $target -sort_by_slack \
      -group_path_count $::env(ECO_SIZE_ENDPOINTS) -endpoint_path_count 1]
    puts "eco size: pass $pass, [llength $ends] endpoints below [format %.1f $target] ps"
    set pass_resized 0
    set endpoints {}
    foreach end $ends {
      lappend endpoints [[$end vertex] pin]
    }
    set left 0
    foreach endpoint $endpoints {
      if {[eco_size_endpoint_slack $endpoint] >= $target} {
        continue
      }
      if {[clock seconds] - $start > $::env(ECO_SIZE_SECONDS)} {
        incr left
        continue
      }
      set ends [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set endpoint_start [clock milliseconds]
      set endpoint_trials $trials
      set cells [eco_size_path_cells [lindex $ends 0]]
      set slack [eco_size_endpoint_slack $endpoint]
      lassign [eco_size_state] wns tns whs
      set hold_floor [expr {min($whs, $hold_target)}]
      set changes {}
      foreach inst_name $cells {
        set inst [get_cells $inst_name]
        set master [get_property [get_property $inst liberty_cell] name]
        set candidates [eco_size_candidates $master]
        if {![llength $candidates]} {
          continue
        }
        set best $master
        set best_slack [expr {[eco_size_endpoint_slack $endpoint] + $min_gain}]
        foreach candidate $candidates {
          replace_cell $inst $candidate
          incr trials
          set trial [eco_size_endpoint_slack $endpoint]
          if {$trial >= $best_slack} {
            set best $candidate
            set best_slack [expr {$trial + $min_gain}]
            if {$trial >= $target} {
              break
            }
          }
        }
        replace_cell $inst $best
        if {$best ne $master} {
          lappend changes $inst_name $master $best
        }
        if {[eco_size_endpoint_slack $endpoint] >= $target} {
          break
        }
      }
      # The block as a whole, once for the endpoint's resizes
      set outcome "no resize"
      if {[llength $changes]} {
        lassign [eco_size_state] new_wns new_tns new_whs
        if {$new_wns >= $wns - 0.001 && $new_tns >= $tns - 0.001 && $new_whs >= $hold_floor} {
          set outcome "kept [expr {[llength $changes] / 3}] resizes"
          foreach {inst_name master best} $changes {
            puts "eco size: $inst_name $master -> $best"
            incr resized
            incr pass_resized
          }
        } else {
          set outcome "undone: setup [format %.1f $new_wns] ps for [format %.1f $wns],\
            total [format %.1f $new_tns] for [format %.1f $tns], hold [format %.1f $new_whs]\
            for a floor of [format %.1f $hold_floor]"
          for {set i [expr {[llength $changes] - 3}]} {$i >= 0} {incr i -3} {
            lassign [lrange $changes $i [expr {$i + 2}]] inst_name master best
            replace_cell [get_cells $inst_name] $master
          }
        }
      }
      puts "eco size: [get_full_name $endpoint] [format %.1f $slack] -> [format %.1f [eco_size_endpoint_slack $endpoint]] ps,\
        [llength $cells] cells on its path, [expr {$trials - $endpoint_trials}] trials in\
        [expr {[clock milliseconds] - $endpoint_start}] ms; $outcome"
    }
    if {$left} {
      puts "eco size: time limit of $::env(ECO_SIZE_SECONDS) s reached, $left endpoints below\
        [format %.1f $target] ps not tried"
    }
    lassign [eco_size_state] wns tns whs
    puts "eco size: pass $pass resized $pass_resized cells; setup [format %.1f $wns] ps,\
      total [format %.1f $tns] ps, hold [format %.1f $whs] ps;\
      $trials trials in [expr {[clock seconds] - $start}] s"
    if {!$pass_resized || $left} {
      break
    }
  }
  return $resized
}
