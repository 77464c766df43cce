# ----------------------------------------------------------------------------
# eco.tcl  Functional ECO and spare cells on the routed database
# ----------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
source flow/corners.tcl

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)
set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

source $::env(ECO_CONE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

set added {}
set removed {}

# ============================================================================
# Start of the incremental route
# ============================================================================

remove_fillers
global_route -start_incremental

# ============================================================================
# Fan-in cones of the changed registers
# ============================================================================

set by_base [dict create]
foreach inst [$block getInsts] {
  dict set by_base [base_name [$inst getName]] $inst
}

# A cone input from a port is taken behind the port's buffer, which stays
# the port's only load.
proc boundary_net {kind} {
  global block by_base
  switch [lindex $kind 0] {
    cell {
      lassign $kind - name pin
      if {![dict exists $by_base $name]} {
        error "cone input $name is not in the start database"
      }
      set net [[[dict get $by_base $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $kind 1]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
    }
    default {
      error "cone input of unknown kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "cone input $kind has no net in the start database"
  }
  return $net
}

set net_map [dict create]
set net_index 0
dict for {name kind} $eco_boundary {
  if {[lindex $kind 0] eq "internal"} {
    dict set net_map $name [odb::dbNet_create $block "eco_net_$net_index"]
    incr net_index
  } else {
    dict set net_map $name [boundary_net $kind]
  }
}

set cell_index 0
set cone_insts {}
dict for {name cell} $eco_cells {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "eco_cell_$cell_index"]
  incr cell_index
  foreach {pin net_name} $pins {
    set net [dict get $net_map $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend cone_insts $inst
  lappend added [$inst getName]
}

# Each changed register takes its new cone, and the old cone is swept back
# from the register as far as its gates drive nothing else.
proc sweep {net} {
  global block removed touched
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      sweep $input
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# The clock leaves of a root: nets reached from it through buffers alone
proc clock_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [base_name [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set moved_registers {}
foreach change $eco_changed {
  lassign $change register d_net clock_driver clock_pin
  set inst [dict get $by_base $register]

  set old_d [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect [dict get $net_map $d_net]
  touch $old_d
  sweep $old_d

  # A register that changes clock branch goes on the nearest leaf of its new
  # root, which keeps the tree's buffers as built.
  set clock_iterm [$inst findITerm CLK]
  set old_clock [$clock_iterm getNet]
  if {[clock_root_of $old_clock] ne $clock_driver} {
    set root_net [[[dict get $by_base $clock_driver] findITerm $clock_pin] getNet]
    lassign [inst_center $inst] x y
    set best ""
    foreach leaf [clock_leaves $root_net] {
      lassign [inst_center [[driver_of $leaf] getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock leaf under $clock_driver for $register"
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    touch $old_clock
    touch $best
    lappend moved_registers [$inst getName]
    puts [format "Clock of %s: %s to %s (driver %.1f um away)" $register [$old_clock getName] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# New cone cells start at the centre of what they connect to, in a few
# rounds, and are legalized with the spares below.
foreach inst $cone_insts {
  $inst setLocation {*}[inst_center [dict get $by_base [lindex [lindex $eco_changed 0] 0]]]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $cone_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [inst_center [$other getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

puts "Cone cells added: [llength $cone_insts]"
puts "Cells removed: [llength $removed]"
foreach name $removed {
  puts "  removed $name"
}

# ============================================================================
# Spare cells
# ============================================================================

source flow/eco_spares.tcl

# ============================================================================
# Legalization
# ============================================================================

# Every start cell is locked, so that only new cells find sites.
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to route: $rerouted"

# The router writes no report when nothing overflows, so an old one goes first.
file delete $::env(ECO_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
if {[file exists $::env(ECO_DIR)/congestion.rpt]} {
  error "global route overflows after the ECO: $::env(ECO_DIR)/congestion.rpt"
}

set route_args [list \
  -output_drc            $::env(ECO_DIR)/route_drc.rpt \
  -bottom_routing_layer  $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer     $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter       $::env(ROUTE_END_ITERATION)]
# The router takes up the wires of port nets near the changed ones, and can't
# reach pins that stand past the die's edge again outside a whole route. Port
# nets that keep their pins are held as special nets while it routes.
set held_nets {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 && ![dict exists $touched [$net getName]]
      && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}
detailed_route {*}$route_args
foreach net $held_nets {
  $net clearSpecial
}
if {[file size $::env(ECO_DIR)/route_drc.rpt] > 0} {
  error "the ECO route leaves violations: $::env(ECO_DIR)/route_drc.rpt"
}

check_antennas

# ============================================================================
# Fill and views
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db      $::env(ECO_DIR)/final.odb
write_def     $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

set out [open $::env(ECO_DIR)/changes.txt w]
foreach name $added {
  puts $out "added $name"
}
foreach name $removed {
  puts $out "removed $name"
}
foreach name $moved_registers {
  puts $out "clock $name"
}
close $out

source flow/extract.tcl
extract_layout $::env(ECO_DIR)/final.spef

puts "ECO layout, extracted (both modes and corners, derated)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_cell_*]] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_cell_*]] -format full_clock_expanded -digits 1
