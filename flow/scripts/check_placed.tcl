# =============================================================================
# check_placed.tcl  --  constraints, macros and supplies of a placed stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints that match nothing
# The flow's own SDC copies drop such commands, so the source file is read.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    fail "SDC: $line"
  }
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_messages -> _ count] } {
  fail "$count unconstrained endpoints"
  puts $setup_messages
}

# Macros: placed and fixed, inside the core, on the grid, apart, legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    fail "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set needs_x [expr { $orient in {MX R180 MXR90 R270} }]
  set needs_y [expr { $orient in {MY R180 MYR90 R270} }]
  set needs_r90 [expr { $orient in {R90 R270 MXR90 MYR90} }]
  if { ($needs_x && ![$master getSymmetryX]) || ($needs_y && ![$master getSymmetryY]) ||
       ($needs_r90 && ![$master getSymmetryR90]) } {
    fail "macro $name in $orient, which [$master getName] does not allow"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# Supplies: every supply pin on a supply net, every supply net one grid
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
if { [llength $supply_nets] == 0 } {
  fail "no supply nets"
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != [[$iterm getMTerm] getSigType] } {
      if { $loose < 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr loose
    }
  }
}
if { $loose > 10 } {
  fail "[expr { $loose - 10 }] more supply pins not connected"
}
foreach net $supply_nets {
  sta::redirect_string_begin
  set error [catch { check_power_grid -net [$net getName] } result]
  set grid_messages [sta::redirect_string_end]
  if { $error || $result == 0 || [regexp -nocase {unconnected|not connected} $grid_messages] } {
    fail "supply net [$net getName] is not one grid: $result"
    puts $grid_messages
  }
}

if { $failures > 0 } {
  puts "check_placed: $failures failures in $::env(STAGE)"
  exit 1
}
puts "check_placed: $::env(STAGE) passes"
