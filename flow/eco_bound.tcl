# ----------------------------------------------------------------------------
# eco_bound.tcl  AR load bound from spare cells, routed database
# ----------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
source flow/corners.tcl

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [master_of $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# The register of this RTL name, whatever suffix synthesis gave its cell
proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [is_register $inst]} {
    return $inst
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0 && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name in the start database, one expected"
  }
  return [lindex $found 0]
}

# The register that drives a net through buffers alone, or ""
proc source_register {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set added   {}
set removed {}
set taken   {}

global_route -start_incremental

# ============================================================================
# AR wake net
# ============================================================================

# The nets whose function is ar_wake, the pointers differing, or its
# complement, as found in the start's netlist by flow/ar_wake_net.py. The
# polarity decides the bound's last gates.
set candidates [dict create]
set wake_file [open $::env(ECO_WAKE_FILE) r]
while {[gets $wake_file line] >= 0} {
  if {[regexp {^(wake|empty) (\S+)$} $line - polarity name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the start database"
    }
    dict set candidates $name [list $polarity $net]
  } elseif {$line ne ""} {
    error "unexpected line in $::env(ECO_WAKE_FILE): $line"
  }
}
close $wake_file
if {[dict size $candidates] == 0} {
  error "no net carries ar_wake or its complement in the start's netlist"
}

# Each load of ar_wake feeds either the AR load logic, whose cone ends at
# registers of u_axi, or the axi region's wake, which ends in u_clocking.
proc registers_reached {inst} {
  set found [dict create]
  set seen [dict create]
  set frontier [list $inst]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      set net [output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        if {[is_register $load] || [[$load getMaster] isBlock] || [regexp {^ICG} [master_of $load]]} {
          dict set found [$load getName] 1
        } else {
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier] > 0} {
    error "the cone of [[lindex $frontier 0] getName] runs deeper than 12 cells"
  }
  return [dict keys $found]
}

set load_pins {}
set wake_pins {}
set polarities {}
set wake_net ""
dict for {name entry} $candidates {
  lassign $entry polarity net
  # A copy of another candidate, through a buffer or an inverter, is reached
  # through its loads from that one.
  set copy 0
  foreach iterm [[[driver_of $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $candidates [[$iterm getNet] getName]]} {
      set copy 1
    }
  }
  if {$copy} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set ends [registers_reached $inst]
    set axi   [llength [lsearch -all -regexp $ends {^u_axi\.}]]
    set clock [llength [lsearch -all -regexp $ends {^u_clocking\.}]]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$axi > 0 && $clock == 0 && $axi == [llength $ends]} {
      lappend load_pins $iterm
      lappend polarities $polarity
      set wake_net $net
      puts "  load logic: $pin ([master_of $inst]) on $polarity net $name, $axi registers of u_axi"
    } elseif {$clock > 0 && $axi == 0} {
      lappend wake_pins $iterm
      puts "  region wake: $pin ([master_of $inst]) on $polarity net $name, $clock registers of u_clocking"
    } else {
      error "load $pin of $name reaches [join $ends {, }]"
    }
  }
}
if {[llength $load_pins] == 0 || [llength $wake_pins] == 0} {
  error "ar_wake has [llength $load_pins] load-logic pins and [llength $wake_pins] wake pins, one of each at least expected"
}
set polarity [lindex $polarities 0]
if {[llength [lsort -unique $polarities]] != 1 || [llength [lsort -unique [lmap iterm $load_pins {[$iterm getNet] getName}]]] != 1} {
  error "the load logic takes ar_wake from more than one net"
}
puts "AR wake net: [$wake_net getName] ($polarity), driven by [[[driver_of $wake_net] getInst] getName]"

# ============================================================================
# Bound cells
# ============================================================================

# ar_room = outstanding + axi_arvalid <= 2^(n-1) - 1 for an n-bit count:
# the top bit clear, and not every lower bit set with axi_arvalid high. It
# is built from the flops' QN (q).
set count_bits $::env(ECO_COUNT_BITS)
set q [dict create]
for {set bit 0} {$bit < $count_bits} {incr bit} {
  dict set q o$bit [[[register "u_axi.outstanding\\\[$bit\\\]"] findITerm QN] getNet]
}
if {![catch {register "u_axi.outstanding\\\[$count_bits\\\]"}]} {
  error "the outstanding count has more than $count_bits bits"
}
dict set q v [[[register "u_axi.axi_arvalid"] findITerm QN] getNet]

switch $count_bits {
  6 {
    set gates {
      both01   nor   {o0 o1}
      both23   nor   {o2 o3}
      both4v   nor   {o4 v}
      low_n    nand  {both01 both23}
      low      inv   {low_n}
      full_n   nand  {low both4v}
      room_n   nand  {o5 full_n}
    }
  }
  7 {
    set gates {
      both01   nor   {o0 o1}
      both23   nor   {o2 o3}
      both45   nor   {o4 o5}
      low_n    nand  {both01 both23}
      low_v    nor   {v low_n}
      full_n   nand  {low_v both45}
      room_n   nand  {o6 full_n}
    }
  }
  default {
    error "no bound mapped for a $count_bits-bit outstanding count"
  }
}

# The load logic then takes ar_wake & ar_room, or its complement
# ~ar_wake | ~ar_room where synthesis feeds it the empty compare.
if {$polarity eq "wake"} {
  lappend gates room inv {room_n} wake_n nand {wake room} wake inv {wake_n}
} else {
  lappend gates empty_n nor {wake room_n} empty inv {empty_n}
}
set bounded_name [lindex $gates end-2]

set centre_x 0
set centre_y 0
set points 0
foreach inst [concat [lmap net [dict values $q] {[driver_of $net] getInst}] \
                     [list [[driver_of $wake_net] getInst]] [lmap iterm $load_pins {$iterm getInst}]] {
  lassign [inst_center $inst] x y
  incr centre_x $x
  incr centre_y $y
  incr points
}
set centre_x [expr {$centre_x / $points}]
set centre_y [expr {$centre_y / $points}]
puts [format "Cone centre: (%.1f, %.1f) um" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# A spare is free while its output is open and its inputs are on its tie.
proc free_spare {inst} {
  if {[output_net $inst] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spare_masters {nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L inv INVx2_ASAP7_75t_L}
proc nearest_spare {kind} {
  global block centre_x centre_y taken
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_axi_\[0-9\]+_${kind}\[0-9\]+\$" $name] || $name in $taken || ![free_spare $inst]} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# New cells of the spares' masters stand in where no spare is left, at the
# cone's centre, and are legalized below.
set nets [dict merge $q [dict create wake $wake_net]]
set bound_insts {}
set new_insts {}
foreach {name kind inputs} $gates {
  set inst [nearest_spare $kind]
  if {$inst ne ""} {
    lappend taken [$inst getName]
    # Spares and their ties are kept from repair by dont_touch, which is
    # lifted while they are connected and then set again.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        touch $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
      }
    }
    lassign [inst_center $inst] x y
    puts [format "Spare %-20s %-20s %s (%.1f um from the centre)" [$inst getName] [master_of $inst] $name \
      [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
  } else {
    set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
    set inst [odb::dbInst_create $block $master "eco_bound_$name"]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    lappend added [$inst getName]
    puts "New cell [$inst getName] [master_of $inst] $name: no free spare of its kind in the axi region"
  }
  set pins [expr {$kind eq "inv" ? "A" : "A B"}]
  foreach pin $pins input $inputs {
    [$inst findITerm $pin] connect [dict get $nets $input]
    touch [dict get $nets $input]
  }
  set output [odb::dbNet_create $block "eco_bound_$name"]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  dict set nets $name $output
  lappend bound_insts $inst
}

# The load logic takes the bounded net; the wake of the region keeps ar_wake.
set bounded_wake [dict get $nets $bounded_name]
foreach iterm $load_pins {
  $iterm disconnect
  $iterm connect $bounded_wake
  puts "Load pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$bounded_wake getName]"
}
touch $wake_net
puts "Bound cells: [llength $bound_insts], [llength $taken] spares and [llength $new_insts] new"

# ============================================================================
# Legalization
# ============================================================================

# The fill stays as placed unless new cells need room, so that a change
# from spares alone keeps every base layer of the start, the threshold
# implants of the fill included.
global_connect
if {[llength $new_insts] > 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ============================================================================
# Timing before routing
# ============================================================================

# Nets that the change leaves alone keep the parasitics extracted from the
# routed start, the others take the placement estimate.
proc spef_without {spef out skip} {
  set in [open $spef r]
  set output [open $out w]
  set index_of [dict create]
  set dropped [dict create]
  set section header
  set dropping 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set key [lindex $line 1]
      set dropping [dict exists $dropped $key]
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line - key name]} {
      if {[dict exists $skip [string map {\\ {}} $name]]} {
        dict set dropped $key 1
      }
    }
    if {!$dropping} {
      puts $output $line
    }
    if {$section eq "nets" && [string match {\*END*} $line]} {
      set dropping 0
    }
  }
  close $in
  close $output
  return [dict size $dropped]
}

set skip [dict create]
dict for {name net} $touched {
  dict set skip [string map {\\ {}} $name] 1
}
set filtered $::env(ECO_DIR)/start_kept.spef
set dropped [spef_without $::env(ECO_START_SPEF) $filtered $skip]
estimate_parasitics -placement
read_spef $filtered
puts "Parasitics: [dict size $touched] changed nets estimated ($dropped of them in the start's extraction), the rest extracted"
report_net -digits 3 [$bounded_wake getName]
report_net -digits 3 [$wake_net getName]

# Slacks come in the libraries' time unit, the floor in ps.
set floor [sta::time_sta_ui [expr {$::env(ECO_SLACK_FLOOR_PS) * 1e-12}]]
set unit_ps [sta::time_sta_ui 1e-12]
set_mode func
set bound_pins [get_pins -of_objects [get_cells [lmap inst $bound_insts {$inst getName}]] -filter "direction == output"]

proc worst_of {label paths floor_value} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "$label: no path found"
  }
  puts [format "Slack %-32s %7.1f ps over %d endpoints" $label [expr {$worst / $::unit_ps}] [llength $paths]]
  return [expr {$worst >= $floor_value}]
}

set met 1
set met [expr {[worst_of "setup through the bound" \
  [find_timing_paths -through $bound_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] $floor] && $met}]
set met [expr {[worst_of "setup from axi_arready" \
  [find_timing_paths -from [get_ports axi_arready] -path_delay max -group_path_count 1000 -endpoint_path_count 1] $floor] && $met}]
set met [expr {[worst_of "hold through the bound" \
  [find_timing_paths -through $bound_pins -path_delay min -group_path_count 1000 -endpoint_path_count 1] 0] && $met}]
set met [expr {[worst_of "hold from axi_arready" \
  [find_timing_paths -from [get_ports axi_arready] -path_delay min -group_path_count 1000 -endpoint_path_count 1] 0] && $met}]
report_checks -through $bound_pins -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_ports axi_arready] -path_delay max -format full_clock_expanded -digits 1
if {!$met} {
  error "the bound misses its floor of $::env(ECO_SLACK_FLOOR_PS) ps for setup, or 0 for hold, before routing"
}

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

file delete $::env(ECO_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
if {[file exists $::env(ECO_DIR)/congestion.rpt]} {
  error "global route overflows after the ECO: $::env(ECO_DIR)/congestion.rpt"
}

# Port nets and every net the change leaves alone are held as special nets,
# so that the router neither takes up their wires nor reaches again for
# pins past the die's edge.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt \
               -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -droute_end_iter $::env(ROUTE_END_ITERATION)
foreach net $held_nets {
  $net clearSpecial
}
if {[file size $::env(ECO_DIR)/route_drc.rpt] > 0} {
  error "the ECO route leaves violations: $::env(ECO_DIR)/route_drc.rpt"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] > 1} {
    error "net $name is left without wires"
  }
}

check_antennas

# ============================================================================
# Fill and views
# ============================================================================

if {[llength $new_insts] > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db      $::env(ECO_DIR)/final.odb
write_def     $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

set out [open $::env(ECO_DIR)/changes.txt w]
foreach name $taken {
  puts $out "spare $name"
}
foreach name $added {
  puts $out "added $name"
}
foreach name $removed {
  puts $out "removed $name"
}
foreach iterm $load_pins {
  puts $out "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $out

source flow/extract.tcl
extract_layout $::env(ECO_DIR)/final.spef

puts "ECO layout, extracted (both modes and corners, derated)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_mode func
worst_of "routed setup through the bound" \
  [find_timing_paths -through $bound_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] $floor
worst_of "routed setup from axi_arready" \
  [find_timing_paths -from [get_ports axi_arready] -path_delay max -group_path_count 1000 -endpoint_path_count 1] $floor
worst_of "routed hold through the bound" \
  [find_timing_paths -through $bound_pins -path_delay min -group_path_count 1000 -endpoint_path_count 1] 0
worst_of "routed hold from axi_arready" \
  [find_timing_paths -from [get_ports axi_arready] -path_delay min -group_path_count 1000 -endpoint_path_count 1] 0
report_checks -through $bound_pins -path_delay max -format full_clock_expanded -digits 1
report_checks -through $bound_pins -path_delay min -format full_clock_expanded -digits 1
