# Floorplan: die, rows, tracks, macros, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_physical_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)

# Cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 10} {
  error "expected ten SRAM macros, found [llength $macros]"
}

# Die size
# The outline is fixed by the settings since RTL freeze, so that a change in
# synthesis or in the ECO cannot move it. The core is the die less the margin,
# on the 2.16 um grid of the power straps and rows. The utilization that the
# netlist gives is printed here, before the taps. The floorplan check judges
# the start, taps included, on this stage's database, and the utilization of
# the placed and finished block on theirs.
set grid 2.16
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [snap [expr {$die_width - 2 * $margin}] $grid]
set core_height [snap [expr {$die_height - 2 * $margin}] $grid]
if {abs($core_width + 2 * $margin - $die_width) > 1e-6
    || abs($core_height + 2 * $margin - $die_height) > 1e-6} {
  error "die $die_width x $die_height um less a margin of $margin um is off the $grid um grid"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% used before scan and repair" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro placement
# Banks sit in two rows around the centre band, pairs 0 and 1 north and pairs 2
# and 3 south. In a pair the even bank is mirrored so that both pin edges face
# the channel between them. North banks are flipped as well, because the clock
# pin sits at the top of the unflipped view and must face the centre band.
proc macro_index {inst} {
  if {![regexp {bank_ram\D*(\d+)} [$inst getName] -> index]} {
    error "no bank number in [$inst getName]"
  }
  return $index
}

proc place_at {inst x y orientation} {
  set name [$inst getName]
  # The macro pins are on M4, whose tracks repeat every 0.048 um. A flipped
  # view puts the pins 0.024 um off that grid, so we shift its origin.
  set y [snap $y 0.048]
  if {$orientation in {MX R180}} {
    set y [expr {$y + 0.024}]
  }
  place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core_x0 $margin
set core_y0 $margin
set centre_x [expr {$margin + $core_width / 2.0}]
set centre_y [expr {$margin + $core_height / 2.0}]
set bank_width 16.72
set bank_height 84.0
set channel $::env(PAIR_CHANNEL)
set band $::env(CENTRE_BAND)
set pair_width [expr {2 * $bank_width + $channel}]
set edge_gap [expr {($core_width - 2 * $pair_width) / 4.0}]
if {$edge_gap < 10.0 || 2 * $bank_height + $band + 20.0 > $core_height} {
  error "the core is too small for the bank rows"
}

set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
foreach inst $banks {
  set bank [macro_index $inst]
  set pair [expr {$bank / 2}]
  set north [expr {$pair < 2}]
  set west [expr {$pair % 2 == 0}]
  set pair_x [expr {$west ? $core_x0 + $edge_gap : $core_x0 + $core_width - $edge_gap - $pair_width}]
  set y [expr {$north ? $centre_y + $band / 2.0 : $centre_y - $band / 2.0 - $bank_height}]
  if {$bank % 2 == 0} {
    set x $pair_x
    set orientation [expr {$north ? "R180" : "MY"}]
  } else {
    set x [expr {$pair_x + $bank_width + $channel}]
    set orientation [expr {$north ? "MX" : "R0"}]
  }
  place_at $inst $x $y $orientation
}

# The accumulator and phase macros stack in the middle column below the centre
# band, clock pins up and pins facing west. A gap of one halo separates them:
# abutted, the accumulator's lowest read-data pin sat 48 nm above the phase
# macro's obstruction, and the router's one remaining marker in every full
# pass was the spacing between acc_rdata[0] and that obstruction.
set column_x [expr {$centre_x - 16.72 / 2.0}]
set top_y [expr {$centre_y - $band / 2.0}]
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      place_at $inst $column_x [expr {$top_y - 42.0}] R0
    }
    fakeram7_256x32 {
      place_at $inst $column_x [expr {$top_y - 84.0 - $::env(MACRO_HALO)}] R0
    }
  }
}

# Pins
# Stream pins spread over the middle 80% of their edges, data bits in order
# with the handshake in the middle. South pins sit at fixed places, each scan
# pair below the strip of its chain and clk at the middle.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    place_port $name $edge $along
    incr index
  }
}

proc place_port {name edge along} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  switch $edge {
    west {
      set y [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x0 $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
    }
    east {
      set y [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x1 $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
    }
    south {
      set x [expr {[snap [expr {$along - 0.012}] 0.048] + 0.012}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $y0] \
        -pin_size {0.024 0.24} -force_to_die_boundary
    }
  }
}

proc stream_order {prefix} {
  set data [port_names ${prefix}_tdata*]
  set handshake {}
  foreach name [port_names ${prefix}_t*] {
    if {$name ni $data} {
      lappend handshake $name
    }
  }
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] $handshake [lrange $data $half end]]
}

set low [expr {$core_y0 + 0.1 * $core_height}]
set high [expr {$core_y0 + 0.9 * $core_height}]
place_edge_pins [stream_order s_axis] west $low $high
place_edge_pins [stream_order m_axis] east $low $high

set chains $::env(SCAN_CHAINS)
set strip [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $strip}]
  place_port scan_in\[$chain\] south [expr {$x - 0.6}]
  place_port scan_out\[$chain\] south [expr {$x + 0.6}]
}
set offset 0
foreach name {clk rst_n scan_en done error} {
  place_port $name south [expr {$centre_x + $offset}]
  set offset [expr {$offset > 0 ? -$offset : 1.5 - $offset}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no edge in the floorplan"
  }
}

# Taps
# Rows stop MACRO_HALO short of each macro, which is also the macros' keep-out.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

report_design_area
save_stage
