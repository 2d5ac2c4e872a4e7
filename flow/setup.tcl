# Session set-up for every stage: settings, libraries and the stage hand-over

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

source $flow_dir/hierarchy.tcl
source $flow_dir/$level.tcl

# Runs repeat only with a fixed thread count
set_thread_count $::env(THREADS)

# Liberty of one corner
# The SRAMs have typical views only, so both corners read the same file and the
# constraints derate them.
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
foreach master $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach partition $partitions {
  read_liberty [file dirname $build]/$partition/${partition}_$corner.lib
}

# Netlist of the first stage
proc load_netlist {} {
  global platform level build partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::env(MACROS) {
    read_lef $platform/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef [file dirname $build]/$partition/$partition.lef
  }
  read_verilog $build/synth.v
  link_design $level
}

# Database of an earlier stage
proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Constraints at a core period in ps
# The flow leaves scan_en free, so that its buffer tree is built and the shift
# paths are timed. Reports keep the mode's case analysis.
proc read_constraints {period {mode flow}} {
  global level platform
  set ::env(CORE_PERIOD) $period
  read_sdc constraints/$level.sdc
  source $platform/setRC.tcl
  if {$mode eq "flow"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Scan twin of a plain flop, and whether its output must be inverted to keep Q
# ASAP7's scan flops all have QN only.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    return [list SDF${edge}x${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc by_name {insts} {
  set pairs [lmap inst $insts { list [plain_name $inst] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

proc insts_of {master_name} {
  set insts [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [by_name $insts]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
