# ----------------------------------------------------------------------------
# eco_cone.tcl  Fan-in cones of the changed registers, new netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# Registers, clock gates and macros end a cone
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc base_name {name} {
  return [lindex [split $name {$}] 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ============================================================================
# Cones
# ============================================================================

set registers_by_base [dict create]
foreach inst [$block getInsts] {
  dict lappend registers_by_base [base_name [$inst getName]] $inst
}

set cells    [dict create]
set boundary [dict create]
set changed  {}

proc walk {net} {
  global cells boundary
  set name [$net getName]
  if {[dict exists $boundary $name]} {
    return
  }
  # An output port's net is followed to its driver like any other.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set boundary $name [list port [$bterm getName]]
      return
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net $name in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set boundary $name [list cell [base_name [$inst getName]] [[$driver getMTerm] getName]]
    return
  }
  dict set boundary $name [list internal]
  if {[dict exists $cells [$inst getName]]} {
    return
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal]} {
      walk $pin_net
    }
  }
}

foreach register $::env(ECO_REGISTERS) {
  if {![dict exists $registers_by_base $register]} {
    error "register $register is not in $::env(ECO_NETLIST)"
  }
  set inst [lindex [dict get $registers_by_base $register] 0]
  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set clock_driver [driver_of $clk_net]
  if {$clock_driver eq ""} {
    error "register $register has an undriven clock"
  }
  walk $d_net
  lappend changed [list $register [$d_net getName] \
    [base_name [[$clock_driver getInst] getName]] [[$clock_driver getMTerm] getName]]
}

# ============================================================================
# Output
# ============================================================================

set out [open $::env(ECO_CONE) w]
puts $out "# Written by flow/eco_cone.tcl from $::env(ECO_NETLIST)"
puts $out [list set eco_changed $changed]
puts $out [list set eco_cells $cells]
puts $out [list set eco_boundary $boundary]
close $out
puts "Cones: [llength $changed] registers, [dict size $cells] cells, [dict size $boundary] nets"
dict for {net kind} $boundary {
  if {[lindex $kind 0] ne "internal"} {
    puts "  input $net: $kind"
  }
}
