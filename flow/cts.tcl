# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing and hold repair
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_place.odb
source flow/corners.tcl
read_mode func $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_TRUNK_LAYERS)

# ============================================================================
# Registers on LVT
# ============================================================================

set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [$db findMaster ${stem}L]
    incr swapped
  }
}
puts "Registers moved to LVT: $swapped"

# Repair keeps registers on LVT
set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

# ============================================================================
# Port buffers
# ============================================================================

# Clock ports and ports held by case analysis get none, so scan_clk gets its
# buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net scan_clk -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# ============================================================================
# Clock trees
# ============================================================================

# Sign-off holds clock pins to 60 ps at the typical corner, so the tree aims
# lower at the slow one.
set_max_transition $::env(CLOCK_SLEW_AIM) -clock_path [all_clocks]

# The kit's clock wire estimate is an average over all layers, and the tree
# is built for M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Leaf clock gates, where synthesis inferred them, drive their banks
# directly in place of the regional tree's last buffer level. Each is sized
# first by the registers of its bank, and after the tree by its slew.
proc leaf_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocking.* $name]
        && ![string match $::env(SPARE_CELLS) $name]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc leaf_gate_sinks {inst} {
  return [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}

set leaf_gates [leaf_gates]
set leaf_sizes $::env(LEAF_GATE_SIZES)
foreach inst $leaf_gates {
  set sinks [leaf_gate_sinks $inst]
  set size  [expr {min(($sinks - 1) / 4, [llength $leaf_sizes] - 1)}]
  $inst swapMaster [$db findMaster [lindex $leaf_sizes $size]]
}
puts "Leaf clock gates: [llength $leaf_gates]"

# The tree builder may size the leaf gates, on LVT only.
set_dont_use [get_lib_cells {*/ICG*_ASAP7_75t_SL */ICG*_ASAP7_75t_R}]

# Routing rules are given after repair, which stops on a rule set by the
# tree builder (ODB-0445).
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUF) \
  -buf_list                     $::env(CTS_BUF_LIST) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none \
  {*}$::env(CTS_TOOL_ARGS)

# The tree builder's root buffer on a clock port drives one root mux input a
# few microns away, so it is sized for that load instead.
foreach port {clk_core clk_mc} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    replace_cell [[$iterm getInst] getName] $::env(CLOCK_PORT_BUF)
  }
}

# A leaf gate whose slew at the slow corner exceeds the tree's aim takes the
# next size up.
if {$leaf_gates ne {}} {
  estimate_parasitics -placement
  for {set pass 1} {$pass <= [llength $leaf_sizes]} {incr pass} {
    set resized 0
    foreach inst $leaf_gates {
      set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
      set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
      if {$slew > $::env(CLOCK_SLEW_AIM) && $size >= 0 && $size < [llength $leaf_sizes] - 1} {
        replace_cell [$inst getName] [lindex $leaf_sizes [expr {$size + 1}]]
        incr resized
      }
    }
    puts "Leaf gate sizing pass $pass: $resized resized"
    if {$resized == 0} {
      break
    }
  }
  set sizes {}
  foreach inst $leaf_gates {
    dict incr sizes [[$inst getMaster] getName]
  }
  puts "Leaf gate sizes: $sizes"
}

# Port budgets follow the tree once it is built, so the constraints are read
# again before repair. Shift mode joins for hold on the scan paths.
set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)

estimate_parasitics -placement
puts "After the clock trees"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design_with_scan_controls
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose

# ============================================================================
# Leakage recovery
# ============================================================================

# Placement estimates read setup lower than extraction, so the floor here
# carries a margin over the one held on the routed layout.
if {$::env(LEAKAGE_RECOVERY)} {
  source flow/recover.tcl
  estimate_parasitics -placement
  recover_leakage [expr {$::env(RECOVERY_SETUP_FLOOR) + $::env(RECOVERY_PLACED_MARGIN)}] \
    $::env(RECOVERY_GUARD) $::env(RECOVERY_HOLD_FLOOR)
}

# ============================================================================
# Clock routing rules
# ============================================================================

# Every clock net above the leaves (root, trunk, gate outputs and branches)
# gets the wide rule.
create_ndr -name clock_wide -width $::env(CLOCK_NDR_WIDTH) -spacing $::env(CLOCK_NDR_SPACING)

# Nets from the clock ports down through buffers, inverters, root muxes and
# gates, without those that reach a register or macro clock pin
proc clock_nets_above_leaves {ports} {
  set block [ord::get_db_block]
  set found {}
  set seen  {}
  set stack {}
  foreach port $ports {
    lappend stack [[$block findBTerm $port] getNet]
  }
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master] || [regexp {u_(core|mc)_root\.u_mux$} [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend stack [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend found $net
    }
  }
  return $found
}

set ruled 0
foreach net [clock_nets_above_leaves {clk_core clk_mc scan_clk}] {
  assign_ndr -ndr clock_wide -net [$net getName]
  incr ruled
}
puts "Clock nets with the wide rule: $ruled"

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
puts "After repair and detailed placement (both corners, func, derated)"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_design_area

write_db      $::env(RESULTS_DIR)/7_cts.odb
write_def     $::env(RESULTS_DIR)/7_cts.def
write_verilog $::env(RESULTS_DIR)/7_cts.v
