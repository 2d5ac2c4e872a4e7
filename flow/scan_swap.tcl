# Scan swap: every plain flop becomes its scan twin, with SE on scan_en

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  set name [$inst getName]
  if {$twin eq {}} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [plain_name $inst]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr kept $master_name
    continue
  }

  # New cell beside the old one, on the same nets
  lassign $twin twin_name inverted
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch $pin {
      Q { [$scan findITerm QN] connect $net }
      D {
        if {$inverted} {
          # The twin has QN only, so D is inverted to keep the register's value
          regexp {_ASAP7_75t_(\w+)$} $twin_name -> vt
          set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_scan_d]
          set inverted_net [odb::dbNet_create $block ${name}_scan_d]
          [$inverter findITerm A] connect $net
          [$inverter findITerm Y] connect $inverted_net
          [$scan findITerm D] connect $inverted_net
        } else {
          [$scan findITerm D] connect $net
        }
      }
      default { [$scan findITerm $pin] connect $net }
    }
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
check_supply_pins

puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan swap: $count $master kept off the chains"
}

save_stage 3_scan
