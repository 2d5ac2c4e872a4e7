# Floorplan: outline, macros, pins and taps

source [file join [file dirname [info script]] setup.tcl]
load_netlist
set_dont_use $dont_use_cells

source $flow_dir/$outline_script
source $platform/openRoad/make_tracks.tcl
if {$macro_script ne {}} {
  source $flow_dir/$macro_script
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Pins by group, each bus least significant bit first
# A group spreads evenly over its stretch on its first layer, or alternates between
# its two layers where that would leave less than two tracks between pins.
set placed [dict create]
foreach group $pin_groups {
  lassign $group side anchor from to patterns
  set names [list]
  foreach pattern $patterns {
    set matches [list]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend matches $name
        dict set placed $name 1
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  if {[llength $names] == 0} {
    error "pin group $patterns matches no port"
  }

  # Stretch of the edge
  if {$side in {top bottom}} {
    set low [$die xMin]
    set high [$die xMax]
    set layers $pin_layers
  } else {
    set low [$die yMin]
    set high [$die yMax]
    set layers $side_pin_layers
  }
  if {[string is integer $anchor]} {
    set box [[lindex $row_insts $anchor] getBBox]
    set low [$box xMin]
    set high [$box xMax]
  } elseif {$anchor eq "band"} {
    set low [[$block getCoreArea] yMin]
  }
  set start [expr {$low + $from * ($high - $low)}]
  set end [expr {$low + $to * ($high - $low)}]

  # Evenly spread places, each on the nearest track of its layer
  set count [llength $names]
  set pitch [expr {($end - $start) / double($count)}]
  set tracks [dict create]
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set coordinates [expr {$side in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
    dict set tracks $layer_name [lmap c $coordinates { expr {$c >= $start && $c <= $end ? $c : [continue]} }]
  }
  set first [lindex $layers 0]
  set first_pitch [expr {[lindex [dict get $tracks $first] 1] - [lindex [dict get $tracks $first] 0]}]
  if {$pitch >= 2 * $first_pitch} {
    set used [list $first]
  } elseif {$pitch >= $first_pitch} {
    set used $layers
  } else {
    error "pin group $patterns: $count pins do not fit between [microns $start] and [microns $end] um"
  }
  set index 0
  foreach name $names {
    set layer_name [lindex $used [expr {$index % [llength $used]}]]
    set target [expr {$start + ($index + 0.5) * $pitch}]
    set layer_tracks [dict get $tracks $layer_name]
    set origin [lindex $layer_tracks 0]
    set step [expr {[lindex $layer_tracks 1] - $origin}]
    set nearest [expr {min([llength $layer_tracks] - 1, max(0, round(($target - $origin) / $step)))}]
    set coordinate [lindex $layer_tracks $nearest]
    switch $side {
      top { set location [list [microns $coordinate] [microns [$die yMax]]] }
      bottom { set location [list [microns $coordinate] [microns [$die yMin]]] }
      left { set location [list [microns [$die xMin]] [microns $coordinate]] }
      right { set location [list [microns [$die xMax]] [microns $coordinate]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins %s: %d on %s, %.2f to %.2f um" [lindex $patterns 0] $count $used [microns $start] [microns $end]]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is in no pin group"
  }
}

# Taps and end caps
# Row pieces under 14 um get no tap, so they are dropped: beside macros and in the
# top's channels.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width

check_macros
save_stage 1_floorplan
