# Floorplan and scan rule check of a placed pga database (CHECK_DB) or DEF (CHECK_DEF),
# with the starting utilization from the floorplan stage's database (FLOORPLAN_DB)

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "missing setting $name"
  }
  return $::env($name)
}

proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    error "setting $name is not a number: $value"
  }
  return $value
}

# Design
if {[info exists ::env(CHECK_DB)]} {
  if {![file exists $::env(CHECK_DB)]} {
    error "no database $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)]} {
  if {![file exists $::env(CHECK_DEF)]} {
    error "no DEF $::env(CHECK_DEF)"
  }
  read_lef -tech [setting TECH_LEF]
  foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef -library $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  error "set CHECK_DB or CHECK_DEF"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in the input"
}

# Floorplan stage
# Its database goes into a database object of its own, as the session
# already holds the checked design.
set floorplan_path [setting FLOORPLAN_DB]
if {![file exists $floorplan_path]} {
  error "no floorplan database $floorplan_path"
}
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan_path} message]} {
  error "unreadable floorplan database $floorplan_path: $message"
}
set floorplan_chip [$floorplan_db getChip]
if {$floorplan_chip eq "NULL" || [$floorplan_chip getBlock] eq "NULL"} {
  error "no block in the floorplan database $floorplan_path"
}
set floorplan_block [$floorplan_chip getBlock]

set utilization [number_setting UTILIZATION_PCT]
set band [number_setting UTILIZATION_BAND_PCT]
set start_band [number_setting UTILIZATION_START_BAND_PCT]
set halo [number_setting MACRO_HALO]
set chains [number_setting SCAN_CHAINS]
set balance [number_setting SCAN_BALANCE_PCT]
set signal_layers [setting SIGNAL_LAYERS]
set slvt_limit [number_setting SLVT_MAX_PCT]
set outline_width [number_setting DIE_WIDTH]
set outline_height [number_setting DIE_HEIGHT]

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set faults {}

proc fault {rule text} {
  lappend ::faults [list $rule $text]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline: the die is the one that the settings fix, to the database unit
set dbu [[$block getTech] getDbUnitsPerMicron]
set width_um [expr {double($die_width) / $dbu}]
set height_um [expr {double($die_height) / $dbu}]
puts [format "die %.3f x %.3f um, %.1f um2" $width_um $height_um [expr {$width_um * $height_um}]]
if {abs($width_um - $outline_width) * $dbu > 0.5 || abs($height_um - $outline_height) * $dbu > 0.5} {
  fault outline [format "die %.2f x %.2f um, expected %.2f x %.2f" \
    $width_um $height_um $outline_width $outline_height]
}

# Utilization: cells, taps and macros over the core
# Filler cells of a finished block are left out, as they fill every row.
proc areas {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $taps $macros $core_area]
}

lassign [areas $block] cells taps macro_area core_area
set percent [expr {$core_area > 0 ? 100.0 * ($cells + $taps + $macro_area) / $core_area : 0}]
puts [format "utilization %.1f%%" $percent]
if {abs($percent - $utilization) > $band} {
  fault utilization [format "%.1f%% is outside %.0f%% +- %.0f" $percent $utilization $band]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Starting utilization, on the floorplan stage's database
lassign [areas $floorplan_block] cells taps macro_area core_area
if {$core_area <= 0} {
  error "no core in the floorplan database $floorplan_path"
}
set start [expr {100.0 * ($cells + $taps + $macro_area) / $core_area}]
puts [format "start utilization %.2f%%, cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $start $cells $taps $macro_area $core_area]
if {abs($start - $utilization) > $start_band} {
  fault start [format "%.2f%% is outside %.0f%% +- %s" $start $utilization $start_band]
}

# Keep-outs: no row and no cell within the halo of a macro
set halo_dbu [ord::microns_to_dbu $halo]
set margin [expr {$halo_dbu - 1}]
foreach macro $macros {
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach row [$block getRows] {
    if {[overlaps $keepout [box_list [$row getBBox]]]} {
      fault keepout "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps $keepout [box_list [$inst getBBox]]]} {
      fault keepout "[$inst getName] sits in the keep-out of [$macro getName]"
      break
    }
  }
}

# Pins on their edges
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_axis_* $name]} {
    set expected west
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } else {
    set expected south
  }
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) > 0.1 * $die_width} {
        fault pins "clk is not near the middle of the south edge"
      }
    }
  }
  if {[lsort -unique $sides] ne $expected} {
    fault pins "$name is on [expr {$sides eq {} ? {no edge} : [lsort -unique $sides]}], expected $expected"
  }
}

# Macros in their planned places and orientations
set banks 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  set orientation [$macro getOrient]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {bank_ram\D*(\d+)} $name -> bank]} {
      fault macros "no bank number in $name"
      continue
    }
    incr banks
    set north [expr {$bank / 2 < 2}]
    set west [expr {($bank / 2) % 2 == 0}]
    if {$bank % 2 == 0} {
      set expected [expr {$north ? "R180" : "MY"}]
    } else {
      set expected [expr {$north ? "MX" : "R0"}]
    }
    if {$north && $y0 < $centre_y || !$north && $y1 > $centre_y} {
      fault macros "$name is in the wrong row"
    }
    if {$west && $x1 > $centre_x || !$west && $x0 < $centre_x} {
      fault macros "$name is on the wrong side of the centre"
    }
  } else {
    set expected R0
    if {$y1 > $centre_y} {
      fault macros "$name is not south of the centre"
    }
  }
  if {$orientation ne $expected} {
    fault macros "$name is $orientation, planned $expected"
  }
}
if {$banks != 8 || [llength $macros] != 10} {
  fault macros "found $banks banks and [llength $macros] macros, planned 8 and 10"
}

# Scan chains: traced from scan_in through buffers and inverters to scan_out,
# with both ends in the south half of the die
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    fault scan "[$inst getName] ($master) is not a scan flop"
  }
}
set lengths {}
set chained 0
set south_limit $centre_y
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault scan "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set ends {}
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {$length == 0 || [llength $ends] < 2} {
        set ends [list $inst $inst]
      } else {
        lset ends 1 $inst
      }
      incr length
      if {$length > $scan_flops} {
        fault scan "chain $chain loops"
        break
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault scan "chain $chain stops at [$inst getName]"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1
              && [[lindex $ports 0 1] getName] eq "scan_out\[$chain\]"} {
      break
    } else {
      fault scan "chain $chain forks or ends away from scan_out\[$chain\] after $length flops"
      break
    }
  }
  lappend lengths $length
  incr chained $length
  foreach inst $ends {
    set box [$inst getBBox]
    if {[$box yMax] > $south_limit} {
      fault scan "chain $chain begins or ends at [$inst getName], away from the south edge"
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: $lengths"
if {$longest == 0 || 100.0 * ($longest - $shortest) / $longest > $balance} {
  fault scan "chain lengths $shortest to $longest differ by more than $balance%"
}
if {$chained != $scan_flops} {
  fault scan "$chained of $scan_flops scan flops are on chains"
}

# Routing layers: signals on M1 to M7 only
if {![regexp {^M(\d)-M(\d)$} $signal_layers -> lowest highest]} {
  fault layers "SIGNAL_LAYERS '$signal_layers' is not of the form Mn-Mm"
} elseif {$lowest < 1 || $highest > 7 || $lowest > $highest} {
  fault layers "signal layers $signal_layers reach beyond M1 to M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} {
        fault layers "[$bterm getName] has a pin on $layer"
      }
    }
  }
}
# Vt mix: SLVT on at most SLVT_MAX_PCT of the cells, taps and fillers left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]
      || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "SLVT %.1f%% of %d cells" $share $cells]
if {$share > $slvt_limit} {
  fault vt [format "SLVT is %.1f%% of the cells, over %s%%" $share $slvt_limit]
}

# Verdict
set rules {outline utilization start keepout pins macros scan layers vt}
foreach rule $rules {
  set found [lsearch -all -inline -index 0 $faults $rule]
  if {[llength $found]} {
    foreach item [lrange $found 0 9] {
      puts "FAIL $rule: [lindex $item 1]"
    }
    if {[llength $found] > 10} {
      puts "FAIL $rule: [expr {[llength $found] - 10}] more"
    }
  } else {
    puts "PASS $rule"
  }
}
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
