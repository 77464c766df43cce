# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/4_scan.odb
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Constraints
# ============================================================================

# Derates come with the constraints
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Clock roots and gates
# ============================================================================

# Nearest free legal spot to a point, clear of fixed cells
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$other isFixed] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    set start [expr {[$box xMin] + $site * round(double($x - [$box xMin]) / $site)}]
    for {set step 0} {$step < 2000} {incr step} {
      if {$best ne {} && $dy + $step * $site >= [lindex $best 0]} {
        break
      }
      foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$x0 < [lindex $span 1] && $x0 + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list [expr {$dy + abs($x0 - $x)}] $row $x0]
          break
        }
      }
      if {$best ne {} && [lindex $best 1] eq $row} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no room for [$inst getName] near $x $y"
  }
  lassign $best cost row x0
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Each root mux drives the leaf buffers of its gates at double strength.
foreach root {u_clocking.u_core_root.u_mux u_clocking.u_mc_root.u_mux} {
  replace_cell $root $::env(CLOCK_ROOT_MUX)
}

# The roots sit beside the clock pins with the region gates next to them,
# and the req_valid wake register at its pin.
proc pin_x {name} {
  return [[[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox] xCenter]
}
set core    [$block getCoreArea]
set clock_x [expr {([pin_x clk_core] + [pin_x scan_clk] + [pin_x clk_mc]) / 3}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clocking\.(u_core_root|u_mc_root|u_[a-z_]+_gate)\.} $name]} {
    place_near $inst $clock_x [$core yMax]
  } elseif {[regexp {^u_clocking\.wake_q} $name]} {
    place_near $inst [pin_x req_valid] [$core yMin]
  }
}

# ============================================================================
# Global placement
# ============================================================================

# The placer takes every region as a fence, closed to buffers and clock
# cells, so the guides only seed it: each unit's cells start spread over
# their guide, the others at the core centre, and the guides are dropped.
expr {srand(1)}
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes {}
  set total 0.0
  foreach box [$region getBoundaries] {
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    lappend boxes [list $total [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    if {[$inst isFixed]} {
      continue
    }
    set pick [expr {rand() * $total}]
    foreach box $boxes {
      lassign $box upto x0 y0 dx dy
      if {$pick <= $upto} {
        break
      }
    }
    $inst setLocation [expr {$x0 + int(rand() * $dx)}] [expr {$y0 + int(rand() * $dy)}]
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set gpl_args [list -skip_initial_place -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend gpl_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend gpl_args -routability_driven
}
if {[info exists ::env(GPL_ROUTABILITY_ARGS)]} {
  lappend gpl_args {*}$::env(GPL_ROUTABILITY_ARGS)
}
global_placement {*}$gpl_args

# ============================================================================
# Clock domain of every scan flop
# ============================================================================

# Walks back from a clock pin to the clock ports: through gates by their
# clock input, through other logic by every input, never through a flop.
proc clock_ports {net} {
  set ports {}
  set seen {}
  set stack [list $net]
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend stack [[$driver findITerm CLK] getNet]
      } elseif {![string match *DF* $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  return $ports
}

set domain_of {}
set flops {core {} mc {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set core [expr {"clk_core" in $ports}]
  set mc   [expr {"clk_mc" in $ports}]
  if {$core == $mc} {
    error "[$inst getName]: clock traces to {$ports}"
  }
  set domain [expr {$core ? "core" : "mc"}]
  dict set domain_of $inst $domain
  dict lappend flops $domain $inst
}

# ============================================================================
# Scan chains by location
# ============================================================================

# A chain must not end on the first stage of a synchronizer: a flop whose
# data comes from the other domain or from an asynchronous input.
proc foreign_fanin {flop domain_of} {
  set domain [dict get $domain_of $flop]
  set seen {}
  set stack [list [[$flop findITerm D] getNet]]
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_core_n rst_mc_n}} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $domain_of $driver]} {
        if {[dict get $domain_of $driver] ne $domain} {
          return 1
        }
        continue
      }
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return 0
}

# Snake order in bands of a few rows, alternating direction
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {-$row}] $along]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Stripes of equal flop count from west to east, one per chain
proc split_by_x {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list $inst [lindex [$inst getLocation] 0]]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set parts {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# Port net, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set band [expr {4 * 0.27 * $dbu}]
set chains [concat [split_by_x [dict get $flops core] $::env(SCAN_CHAINS_CORE)] \
                   [split_by_x [dict get $flops mc]   $::env(SCAN_CHAINS_MC)]]
set tie_net [$block findNet scan_si_tie]

set index 0
foreach members $chains {
  set order [snake_order $members $band]

  # Move the last eligible flop to the end
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {![foreign_fanin [lindex $order $k] $domain_of]} {
      break
    }
  }
  if {$k < 0} {
    error "chain $index: no flop may end it"
  }
  set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The last QN replaces the constant behind scan_out
  set out_net [port_net "scan_out\[$index\]"]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$drivers eq {}} {
    $out_bterm disconnect
    $out_bterm connect $previous
  } else {
    set driver [[lindex $drivers 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      $out_bterm disconnect
      $out_bterm connect $previous
    } elseif {[llength $inputs] == 1} {
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $previous
    } else {
      error "scan_out\[$index\]: driven by [$driver getName]"
    }
  }
  puts [format "Scan chain %d: %-4s %5d flops, ends on %s" $index \
    [dict get $domain_of [lindex $order 0]] [llength $order] [[lindex $order end] getName]]
  incr index
}

# Constants that now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITerms] eq {} && [$net getBTerms] eq {}} {
    odb::dbNet_destroy $net
  }
}

estimate_parasitics -placement
puts "After global placement and stitching"
report_worst_slack -max
report_wns
report_tns

write_db      $::env(RESULTS_DIR)/5_gpl.odb
write_def     $::env(RESULTS_DIR)/5_gpl.def
write_verilog $::env(RESULTS_DIR)/5_gpl.v

# ============================================================================
# Spare cells
# ============================================================================

# A level laid out from synthesis takes its spare clusters here, among the
# placed registers of each region, and the legalizer finds their sites with
# the rest. Their ties stay out of repair.
if {$::env(SPARES_AT_PLACEMENT)} {
  proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
  }
  proc touch {net} {}
  set added {}
  source flow/eco_spares.tcl
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# ============================================================================
# Repair and legalization
# ============================================================================

# scan_en is held at 0 by the functional constraints, which would leave its
# seven thousand loads on the port: lift that for the buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The legalizer takes the channels' partial blockages as hard, and the
# channels' own taps then fail its check: they have served their purpose.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair and detailed placement (SS, func, derated)"
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1
report_design_area

write_db      $::env(RESULTS_DIR)/6_place.odb
write_def     $::env(RESULTS_DIR)/6_place.def
write_verilog $::env(RESULTS_DIR)/6_place.v
