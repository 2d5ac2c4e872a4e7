# Picture of a routed level, from its DEF

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build [file dirname $::env(PICTURE_DEF)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(MACROS) {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros and the wires of M4 and above over the standard cells, which are too small
# to draw one by one. Macro blockages stay hidden, since the abstracts' full-area
# obstructions were drawn in some tiles of the image and not in others.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # A map of the cells named in PICTURE_HIGHLIGHT, such as the spare groups:
  # macros and the highlighted cells alone, without wires
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
