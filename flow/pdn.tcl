# Power grid: rails, straps, macro grids and supply pins

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top: M7 over the partitions down to their M6 pins, M8 and M9 for the bumps, all
# out to the die's edges since the core is only the band
# The bumps are 16 um pads on a 50 um pitch for each rail. M8 and M9 straps of
# each net at 10.8 um leave no pad without a crossing of its rail under it,
# wherever the bump grid falls. At 21.6 um a quarter of the pads had no strap
# under them, and the current ran along M9 (0.4 ohm a square) to the next M8
# strap, which read 4.1% of drop at the caches. The drop check draws a
# partition's current from the middle of each of its M6 pins, so current runs
# along the pin (1.3 ohm/um) from the nearest M7 strap, and with M7 at 10.8 um
# and then 5.4 um that run held 8 to 9 mV of the worst drop. M7 straps of each
# net at 2.7 um keep it short, at a cost of M7 tracks that the top barely uses
# (0.5% at global route).
# Vias at the default pitch break the cut spacing of V6 and the wire rules of V8.
if {"M7" in $grid_upper_layers} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAMs: supply pins on M4, joined by M5 straps of their own up to the core's M6
# The core's M5 pitch left the tag and queue macros, which are 6 um wide or tall,
# one or two straps each, and sign-off read 10.6 mV of drop at the queue macro.
# Straps at 1.08 um took that to 4.5 mV, and almost double width with its two-cut
# vias is meant to take it under the partition's 3.5 mV.
set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] && [string match fake* [$master getName]] ? [$master getName] : [continue]}
}]]
# The grid commands draw each M4-M5 via's M4 to the full height of the pin it
# lands on, 96 nm, with -fixed_vias VIA45, -max_rows 1, -min_width_layers M4 and
# -cut_pitch alike. The deck's M4.W.3 forbids an M4 width that is an even
# multiple of 24 nm, and only the SRAM's own pin, which sign-off draws from its
# LEF at the level that places it, covers these shapes: inside a partition's GDS
# at the top nothing does. So each such via is drawn again as single-cut VIA45s,
# whose M4 is 24 nm tall: two rows inside the pin and, across the 216 nm strap,
# three columns 86 nm apart, which keeps 40 nm between their M4 ends (M4.S.2)
# and 62 nm between cuts. A VIA45's M5 is 46 nm tall, so where a strap ends on
# the pin only the row that keeps it on the strap is drawn (M5 is rectangles only).
proc redraw_sram_supply_vias {masters report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via45 [$tech findVia VIA45]
  set cut_layer [$tech findLayer V4]
  set pitch_x 86
  set half_m4_x 23
  set half_m5_x 12
  set half_m5_y 23
  # M4 pin boxes of the SRAMs' supply pins, by net
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          set box [$geometry getBox]
          $transform apply $box
          dict lappend pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
      }
    }
  }
  set old_count [dict create]
  set new_count [dict create]
  set via_count [dict create]
  foreach net_name [dict keys $pins] {
    set net [$block findNet $net_name]
    set straps [list]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set cut_box ""
        set m4_box ""
        foreach shape [$sbox getViaBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "V4"} { set cut_box $shape }
          if {$layer eq "M4"} { set m4_box $shape }
        }
        if {$cut_box eq "" || $m4_box eq ""} continue
        set x0 [$m4_box xMin]; set y0 [$m4_box yMin]; set x1 [$m4_box xMax]; set y1 [$m4_box yMax]
        set pin ""
        foreach candidate [dict get $pins $net_name] {
          lassign $candidate px0 py0 px1 py1
          if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} { set pin $candidate; break }
        }
        if {$pin eq ""} continue
        lassign $pin px0 py0 px1 py1 owner
        set old_cuts [llength [lmap shape [$sbox getViaBoxes] {
          expr {[[$shape getTechLayer] getName] eq "V4" ? 1 : [continue]}
        }]]
        # rows: 24 nm M4 flush with the pin's edges, where the cut's M5 stays on the strap
        set strap ""
        foreach candidate $straps {
          lassign $candidate sx0 sy0 sx1 sy1
          if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y1 && $sy1 >= $y0} { set strap $candidate; break }
        }
        if {$strap eq ""} {
          error "no M5 strap under the via on $owner at ($x0 $y0 $x1 $y1)"
        }
        lassign $strap sx0 sy0 sx1 sy1
        set rows [list]
        foreach y [list [expr {$y0 + 12}] [expr {$y1 - 12}]] {
          if {$y - $half_m5_y >= $sy0 && $y + $half_m5_y <= $sy1} { lappend rows $y }
        }
        if {![llength $rows]} {
          set y [expr {($y0 + $y1) / 2}]
          if {$y - $half_m5_y >= $sy0 && $y + $half_m5_y <= $sy1 && $y - 12 >= $y0 && $y + 12 <= $y1} { lappend rows $y }
        }
        if {![llength $rows]} {
          error "no room for a VIA45 row on $owner at ($x0 $y0 $x1 $y1)"
        }
        # columns: centred on the strap, cuts and M5 inside it, M4 inside the pin
        set centre [expr {($x0 + $x1) / 2}]
        set columns [list]
        foreach k {-1 0 1} {
          set x [expr {$centre + $k * $pitch_x}]
          if {$x - $half_m5_x >= $x0 && $x + $half_m5_x <= $x1 && $x - $half_m4_x >= $px0 && $x + $half_m4_x <= $px1} {
            lappend columns $x
          }
        }
        if {![llength $columns]} {
          error "no room for a VIA45 on $owner at ($x0 $y0 $x1 $y1)"
        }
        set shape_type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        foreach y $rows {
          foreach x $columns {
            odb::dbSBox_create $swire $via45 $x $y $shape_type
          }
        }
        dict incr old_count $owner $old_cuts
        dict incr new_count $owner [expr {[llength $rows] * [llength $columns]}]
        dict incr via_count $owner
      }
    }
  }
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "# M4-M5 supply vias on each SRAM: pin crossings, V4 cuts as the grid commands drew them, V4 cuts redrawn as VIA45 (flow/pdn.tcl)"
  set total_old 0
  set total_new 0
  foreach inst [lsort [dict keys $via_count]] {
    puts $out [format "%-48s %5d %6d %6d" $inst [dict get $via_count $inst] [dict get $old_count $inst] [dict get $new_count $inst]]
    incr total_old [dict get $old_count $inst]
    incr total_new [dict get $new_count $inst]
  }
  puts $out [format "%-48s %5s %6d %6d" total "" $total_old $total_new]
  close $out
  puts "SRAM supply vias: $total_old cuts drawn by the grid commands, $total_new VIA45 cuts in their place"
}

if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo $macro_row_halo
  add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Partitions: supply pins on M6, joined by the M7 straps that cross them. The
# core grid's M8 straps lie only in the band, so over a partition M7 and M9 ran
# side by side with no via between them and each partition drew its current up
# M7 into the band (33.9% static drop at the caches). Each partition gets M8
# straps of its own, joined to the core grid's M7 and M9 straps above it.
if {[llength $partitions]} {
  define_pdn_grid -name partition -macro -cells $partitions -voltage_domains CORE -halo 0
  add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition -layers {M7 M8}
  add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen
if {[llength $srams]} {
  redraw_sram_supply_vias $srams $build/reports/sram_supply_vias.txt
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
