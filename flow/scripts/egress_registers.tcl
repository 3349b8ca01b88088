# =============================================================================
# egress_registers.tcl  --  registers behind the egr_* output ports
# =============================================================================

# Register that drives a net, through buffers and inverters
proc port_register { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr { [$iterm isInputSignal] && [$iterm getNet] != "NULL" ? $iterm : [continue] }
    }]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc egress_registers { block } {
  set registers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match egr_* [$bterm getName]] } {
      set register [port_register [$bterm getNet]]
      if { $register == "" } {
        utl::error FLW 20 "no register behind [$bterm getName]"
      }
      lappend registers $register
    }
  }
  return [lsort -unique $registers]
}
