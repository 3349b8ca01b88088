# =============================================================================
# save_image.tcl  --  layout picture of a saved stage
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Cells, macros, pins and the top straps; rails and wires would hide the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# A routed stage shows its signal and clock wires. A placed one shows the
# density map, since at the top's scale cells fall below a pixel.
if { [string index $::env(STAGE) 0] >= 5 } {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Die area at about 1,600 pixels across
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 1600.0 }]
save_image -area $area -resolution $resolution $::env(IMAGE)
