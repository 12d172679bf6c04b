source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PNR_PICTURE_DEF)

# Cells, macros and blockages, and met2 and met3 for the pins. The supply grid is left out, since it
# would hide the placement. The image can only be drawn inside the viewer, which runs the script
# and closes again.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/li1" visible true
  gui::set_display_controls "Layers/met2" visible true
  gui::set_display_controls "Layers/met3" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 800 $::env(PNR_PICTURE)
}
gui::show $view false
