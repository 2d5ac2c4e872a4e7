# Scan stitch: chains by clock, ordered by location after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

# Logic left driving nothing once a port has moved to a chain
proc remove_dead_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan flops by clock; falling-edge ones go first in a chain, so no bit is lost
set flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq {}} {
    error "no clock port found for [plain_name $inst]"
  }
  set center [[$inst getBBox] getBox]
  set x [microns [expr {([$center xMin] + [$center xMax]) / 2}]]
  set y [microns [expr {([$center yMin] + [$center yMax]) / 2}]]
  set edge [string match SDFL* $master_name]
  dict lappend flops $clock [list $inst $x $y $edge]
}

# Chains of one clock share its flops west to east, each snaking through stripes
# from the north edge and back.
# The clock-tree stage orders each chain again from scan_chains_stitched.txt and writes
# scan_chains.txt anew; until then scan_chains.txt holds this order, that of the placed
# netlist.
set chain_file [open $build/scan_chains_stitched.txt w]
foreach clock [dict keys $flops] {
  set chains [lmap spec $scan_chains { expr {[lindex $spec 0] eq $clock ? [lindex $spec 1] : [continue]} }]
  if {[llength $chains] == 0} {
    error "flops on $clock have no chain"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set share [expr {int(ceil(double([llength $members]) / [llength $chains]))}]
  foreach chain $chains {
    set part [lrange $members 0 [expr {$share - 1}]]
    set members [lrange $members $share end]
    set west [lindex $part 0 1]
    set east [lindex $part end 1]
    set stripes [expr {max(2, 2 * round(($east - $west) / $scan_stripe_width / 2))}]
    set stripe_width [expr {max(($east - $west) / $stripes, 0.001)}]
    set keyed [lmap member $part {
      lassign $member inst x y edge
      set stripe [expr {min($stripes - 1, int(($x - $west) / $stripe_width))}]
      list [expr {1 - $edge}] $stripe [expr {$stripe % 2 ? $y : -$y}] $inst
    }]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] { lindex $entry 3 }]

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [matches_any [plain_name [lindex $order $last]] $scan_sync_first]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Each flop's QN to the next one's SI
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
      puts $chain_file "$chain [plain_name $inst]"
    }

    # Last flop to the scan output port through a buffer of its own, since the flop's
    # output may also be a functional port; the netlist ties the scan output low.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dead_logic $old
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    puts "scan chain $chain on $clock: [llength $order] flops, $stripes stripes"
  }
}
close $chain_file
file copy -force $build/scan_chains_stitched.txt $build/scan_chains.txt
global_connect
check_supply_pins

save_stage 5_scan_stitch
