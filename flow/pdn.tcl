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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
