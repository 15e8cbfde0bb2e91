# Scan stitching by location into equal chains
source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the tie or buffer cells behind it
proc remove_dead_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "a tied scan_out was driven by [$driver getName] ($master)"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

# The flops sorted by x fall into equal vertical strips, one per chain. A chain
# climbs the left half of its strip and comes back down the right half, so it
# starts and ends at the south edge next to its scan pins.
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]

  set previous [port_net $block scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out is tied low in the RTL: its tie and port buffer go, and the last
  # flop drives it.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    remove_dead_driver $tied
  }
  $port connect $previous
  puts "chain $chain: [llength $order] flops"
}

save_stage
