# =============================================================================
# save_units.tcl  --  placed cells with units' registers highlighted
# =============================================================================
# IMAGE_UNITS lists instance name patterns, one highlight colour each, in the
# viewer's order of highlight groups.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units by highlight group
set block [ord::get_db_block]
set group 0
foreach pattern $::env(IMAGE_UNITS) {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      gui::highlight_inst [$inst getName] $group
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 17 "no instance matches $pattern"
  }
  puts "picture: group $group, $count instances matching $pattern"
  incr group
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 1600.0 }]
save_image -area $area -resolution $resolution $::env(IMAGE)
