# ----------------------------------------------------------------------------
# eco_metal.tcl  Metal-only ECO from spare cells on the routed database
# ----------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
source flow/corners.tcl
source flow/route_usage.tcl

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# The new netlist's cone of each changed register (flow/eco_cone.tcl)
source $::env(ECO_CONE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every cell as placed, to prove at the end that none was added, removed,
# moved or resized
proc cell_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [cell_snapshot]

# ============================================================================
# Logic functions
# ============================================================================

# A function is a truth table over the cone inputs, held as one integer with
# a bit per input combination.
proc liberty_function {master pin} {
  global function_of
  set key $master/$pin
  if {![info exists function_of($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    set text [get_property $lib_pin function]
    if {$text eq "" || ![regexp {^[A-Za-z0-9_*+!^() ]+$} $text]} {
      error "function of $key not read: '$text'"
    }
    set function_of($key) $text
  }
  return $function_of($key)
}

proc evaluate {master pin values} {
  global all_ones
  set text [liberty_function $master $pin]
  set expression [string map {* & + | ! ~} $text]
  foreach name [lsort -decreasing [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]] {
    if {![dict exists $values $name]} {
      error "input $name of $master has no value"
    }
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
  return [expr "([subst $expression]) & $all_ones"]
}

# Cone inputs are named by their source: a register's output pin or a port.
proc source_key {kind} {
  switch [lindex $kind 0] {
    cell    { return "[lindex $kind 1]/[lindex $kind 2]" }
    port    { return "port [lindex $kind 1]" }
    default { error "unknown cone input $kind" }
  }
}

# ============================================================================
# The new netlist's cone
# ============================================================================

set new_driver [dict create]
dict for {name cell} $eco_cells {
  lassign $cell master pins
  foreach {pin net} $pins {
    if {[get_property [lindex [get_lib_pins */$master/$pin] 0] direction] eq "output"} {
      dict set new_driver $net [list $master $pin $pins]
    }
  }
}

set input_keys {}
dict for {net kind} $eco_boundary {
  if {[lindex $kind 0] ne "internal"} {
    lappend input_keys [source_key $kind]
  }
}

# ============================================================================
# The start database's cone
# ============================================================================

proc db_source_key {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net [$net getName] in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    return "[base_name [$inst getName]]/[[$driver getMTerm] getName]"
  }
  return ""
}

# Cells of the cone behind a net, and its inputs by source
proc db_cone {net} {
  set cells [dict create]
  set inputs [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set key [db_source_key $net]
    if {$key ne ""} {
      dict set inputs $key $net
      continue
    }
    set inst [[driver_of $net] getInst]
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list $cells $inputs]
}

set by_base [dict create]
foreach inst [$block getInsts] {
  dict set by_base [base_name [$inst getName]] $inst
}

if {[llength $eco_changed] != 1} {
  error "the metal-only ECO takes one changed register, not [llength $eco_changed]"
}
lassign [lindex $eco_changed 0] register new_d_net
set register_inst [dict get $by_base $register]
set d_iterm [$register_inst findITerm D]
lassign [db_cone [$d_iterm getNet]] old_cells old_inputs

dict for {key net} $old_inputs {
  if {$key ni $input_keys} {
    lappend input_keys $key
  }
}
set input_keys [lsort $input_keys]
set input_count [llength $input_keys]
if {$input_count > 16} {
  error "cone of $register has $input_count inputs, too many for its truth table"
}

# Input i toggles every 2^i combinations.
set size [expr {1 << $input_count}]
set all_ones [expr {(1 << $size) - 1}]
set input_values [dict create]
set index 0
foreach key $input_keys {
  set span [expr {1 << $index}]
  set block_bits [expr {((1 << $span) - 1) << $span}]
  set value 0
  for {set offset 0} {$offset < $size} {incr offset [expr {2 * $span}]} {
    set value [expr {$value | ($block_bits << $offset)}]
  }
  dict set input_values $key $value
  incr index
}

# ============================================================================
# Functions of both cones
# ============================================================================

proc new_value {net} {
  global eco_boundary new_driver input_values new_memo
  if {[info exists new_memo($net)]} {
    return $new_memo($net)
  }
  set kind [dict get $eco_boundary $net]
  if {[lindex $kind 0] ne "internal"} {
    set value [dict get $input_values [source_key $kind]]
  } else {
    lassign [dict get $new_driver $net] master out_pin pins
    set values [dict create]
    foreach {pin pin_net} $pins {
      if {$pin ne $out_pin} {
        dict set values $pin [new_value $pin_net]
      }
    }
    set value [evaluate $master $out_pin $values]
  }
  set new_memo($net) $value
  return $value
}

# A pin may be overridden by a trial function, which stands for a patch gate.
proc old_value {net {override {}}} {
  global input_values
  set key [db_source_key $net]
  if {$key ne ""} {
    return [dict get $input_values $key]
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set values [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set pin_key "[$inst getName]/$pin"
    if {[dict exists $override $pin_key]} {
      dict set values $pin [dict get $override $pin_key]
    } else {
      dict set values $pin [old_value [$iterm getNet] $override]
    }
  }
  return [evaluate [[$inst getMaster] getName] [[$driver getMTerm] getName] $values]
}

proc d_value {override} {
  global d_iterm register_inst
  set key "[$register_inst getName]/D"
  if {[dict exists $override $key]} {
    return [dict get $override $key]
  }
  return [old_value [$d_iterm getNet] $override]
}

set target [new_value $new_d_net]
set start_function [d_value {}]
if {$target == $start_function} {
  error "the new netlist gives $register the function that it already has"
}

# ============================================================================
# Patch
# ============================================================================

# A patch is one two-input gate on one pin of the cone: the pin's net
# combined with a cone input that the start database's cone lacks. Pins are
# taken only on cells whose output stays inside the cone, so that no other
# register sees the change. Each kind of gate is built from spare cells.
set patch_kinds {
  and     {{ao0 AO22 {A1 net A2 input} out}}
  and_not {{inv0 INV {A input} t} {ao0 AO22 {A1 net A2 t} out}}
  or_not  {{inv0 INV {A net} t} {nand0 NAND2 {A t B input} out}}
  or      {{nor0 NOR2 {A net B input} t} {inv0 INV {A t} out}}
}

proc patch_value {kind net_value input_value} {
  global all_ones
  switch $kind {
    and     { return [expr {$net_value & $input_value}] }
    and_not { return [expr {$net_value & ~$input_value & $all_ones}] }
    or_not  { return [expr {($net_value | ~$input_value) & $all_ones}] }
    or      { return [expr {$net_value | $input_value}] }
  }
}

set exclusive [dict create]
dict for {name inst} $old_cells {
  set only_cone 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set only_cone 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      if {$load_inst ne $register_inst && ![dict exists $old_cells [$load_inst getName]]} {
        set only_cone 0
      }
    }
  }
  if {$only_cone} {
    dict set exclusive $name $inst
  }
}

set candidate_pins [list [list $register_inst D]]
foreach name [lsort [dict keys $exclusive]] {
  set inst [dict get $exclusive $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidate_pins [list $inst [[$iterm getMTerm] getName]]
    }
  }
}

set new_inputs {}
foreach key $input_keys {
  if {![dict exists $old_inputs $key]} {
    lappend new_inputs $key
  }
}
if {[llength $new_inputs] == 0} {
  error "the new cone of $register has no input that the start cone lacks"
}
puts "Cone of $register: [dict size $old_cells] cells in the start database, $input_count inputs, new: $new_inputs"

set patch ""
foreach kind {and and_not or_not or} {
  foreach candidate $candidate_pins {
    lassign $candidate inst pin
    set pin_key "[$inst getName]/$pin"
    set net [[$inst findITerm $pin] getNet]
    set net_value [old_value $net]
    foreach input $new_inputs {
      set trial [patch_value $kind $net_value [dict get $input_values $input]]
      if {[d_value [dict create $pin_key $trial]] == $target} {
        set patch [list $kind $inst $pin $input]
        break
      }
    }
    if {$patch ne ""} {
      break
    }
  }
  if {$patch ne ""} {
    break
  }
}
if {$patch eq ""} {
  error "no two-input gate on one pin of the cone gives $register its new function"
}
lassign $patch patch_kind patch_inst patch_pin patch_input
puts "Patch: $patch_kind of [$patch_inst getName]/$patch_pin with $patch_input"

# ============================================================================
# Spare cells
# ============================================================================

# A spare is free while its output is open. Clusters are ranked by their
# distance to the patched pin, its net's driver and the new input's driver.
set patch_net [[$patch_inst findITerm $patch_pin] getNet]
set input_net ""
foreach {net kind} $eco_boundary {
  if {[lindex $kind 0] ne "internal" && [source_key $kind] eq $patch_input} {
    lassign $kind type name pin
    if {$type eq "port"} {
      set input_net [[$block findBTerm $name] getNet]
    } else {
      set input_net [[[dict get $by_base $name] findITerm $pin] getNet]
    }
  }
}
if {$input_net eq "" || $input_net eq "NULL"} {
  error "new cone input $patch_input has no net in the start database"
}

set points [list [inst_center $patch_inst] [inst_center [[driver_of $patch_net] getInst]] \
                 [inst_center [[driver_of $input_net] getInst]]]
set sum_x 0
set sum_y 0
foreach point $points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z_]+_[0-9]+)_([a-z]+[0-9]+)$} [$inst getName] -> cluster slot]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      dict set clusters $cluster $slot $inst
    }
  }
}

set gates [dict get $patch_kinds $patch_kind]
set best ""
foreach cluster [lsort [dict keys $clusters]] {
  set free [dict get $clusters $cluster]
  set ready 1
  foreach gate $gates {
    if {![dict exists $free [lindex $gate 0]]} {
      set ready 0
    }
  }
  if {!$ready} {
    continue
  }
  lassign [inst_center [dict get $free [lindex [lindex $gates 0] 0]]] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no spare cluster holds the cells of a $patch_kind gate"
}
puts [format "Spare cluster %s, %.1f um from the cone" $best [expr {double($best_distance) / $dbu}]]

# ============================================================================
# Connections
# ============================================================================

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

set local_nets [dict create net $patch_net input $input_net]
set used {}
set index 0
foreach gate $gates {
  lassign $gate slot cell_kind connections output
  set inst [dict get $clusters $best $slot]
  if {![regexp "^${cell_kind}x" [[$inst getMaster] getName]]} {
    error "spare [$inst getName] is not a $cell_kind cell"
  }
  $inst setDoNotTouch 0
  foreach {pin role} $connections {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $iterm disconnect
      touch $tie
    }
    $iterm connect [dict get $local_nets $role]
    touch [dict get $local_nets $role]
  }
  set net [odb::dbNet_create $block "eco_1_2_net_$index"]
  incr index
  [$inst findITerm Y] connect $net
  touch $net
  dict set local_nets $output $net
  lappend used [$inst getName]
  puts "  [$inst getName] ([[$inst getMaster] getName]): $connections -> [$net getName]"
}

set patch_iterm [$patch_inst findITerm $patch_pin]
$patch_iterm disconnect
$patch_iterm connect [dict get $local_nets out]
touch $patch_net

# The patched cone must now give the new function, and no cell may differ.
if {[d_value {}] != $target} {
  error "the patched cone of $register does not give the new function"
}
puts "Patched cone of $register: equal to the new netlist's over all $size input combinations"

set end_cells [cell_snapshot]
if {$end_cells ne $start_cells} {
  error "cells differ from the start database after the patch"
}

# ============================================================================
# Routing
# ============================================================================

global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to route: $rerouted"

file delete $::env(ECO_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
if {[file exists $::env(ECO_DIR)/congestion.rpt]} {
  error "global route overflows after the ECO: $::env(ECO_DIR)/congestion.rpt"
}
write_route_usage $::env(ECO_DIR)/route_usage.csv

# Every net whose pins are unchanged is held as a special net while the
# router works, so that only the patched nets get new wires.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}
detailed_route \
  -output_drc            $::env(ECO_DIR)/route_drc.rpt \
  -bottom_routing_layer  $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer     $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter       $::env(ROUTE_END_ITERATION)
foreach net $held_nets {
  $net clearSpecial
}
if {[file size $::env(ECO_DIR)/route_drc.rpt] > 0} {
  error "the ECO route leaves violations: $::env(ECO_DIR)/route_drc.rpt"
}
check_antennas

if {[cell_snapshot] ne $start_cells} {
  error "cells differ from the start database after routing"
}

# ============================================================================
# Views
# ============================================================================

write_db      $::env(ECO_DIR)/final.odb
write_def     $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

set out [open $::env(ECO_DIR)/changes.txt w]
puts $out "patch $patch_kind [$patch_inst getName]/$patch_pin $patch_input"
foreach name $used {
  puts $out "spare $name"
}
dict for {name net} $touched {
  puts $out "rerouted $name"
}
close $out

# Spares left in each region, by kind
set left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z_]+)_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> region slot]} {
    set output_open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_open 0
      }
    }
    if {$slot ne "tie" && $output_open} {
      dict incr left "$region $slot"
    }
  }
}
puts "Spare cells left by region and kind"
foreach key [lsort [dict keys $left]] {
  puts [format "  %-12s %-6s %3d" {*}$key [dict get $left $key]]
}

source flow/extract.tcl
extract_layout $::env(ECO_DIR)/final.spef

puts "ECO layout, extracted (both modes and corners, derated)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set patch_pins [get_pins -of_objects [get_cells $used]]
report_checks -path_delay max -through $patch_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -through $patch_pins -format full_clock_expanded -digits 1
