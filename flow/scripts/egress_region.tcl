# =============================================================================
# egress_region.tcl  --  egress output registers at the east edge
# =============================================================================

# The egr_* registers must stand beside their pins, so that clock to output
# and the port buffer fit what the port leaves inside the top. A region at
# the east end of the spine holds them; other cells may share it.
source [file join [file dirname [info script]] egress_registers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr { round(16.0 * $dbu) }]

set low  ""
set high ""
set east ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set low  [expr { $low == "" ? [$box yMin] : min($low, [$box yMin]) }]
  set high [expr { $high == "" ? [$box yMax] : max($high, [$box yMax]) }]
  set east [expr { $east == "" ? [$box xMax] : max($east, [$box xMax]) }]
}

set region [odb::dbRegion_create $block egress_out]
odb::dbBox_create $region [expr { $east - $width }] $low $east $high
set group [odb::dbGroup_create $region egress_out]
set registers [egress_registers $block]
foreach register $registers {
  $group addInst $register
}
puts [format "egress region: %d registers in %.1f %.1f %.1f %.1f" [llength $registers] \
  [expr { double($east - $width) / $dbu }] [expr { double($low) / $dbu }] \
  [expr { double($east) / $dbu }] [expr { double($high) / $dbu }]]
