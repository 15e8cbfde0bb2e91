# Scan replacement: every DFFHQN becomes its SDFH twin
source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The stock scan_replace crashes on this kit, and swapMaster refuses masters
# with more pins, so each flop is rebuilt in place under its own name. SDFH
# and DFFHQN both drive QN only, with QN the inverse of the captured bit, so
# the functional netlist is unchanged.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
      set iterm [$flop findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$twin has no pin $pin"
      }
      $iterm connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    # Until the chains are stitched after placement, SI shares the D net, so
    # it is timed like D and pulls on no other cell.
    [$flop findITerm SI] connect [[$flop findITerm D] getNet]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}
if {$swapped == 0} {
  error "no flops to replace"
}
puts "scan flops: $swapped"

save_stage
