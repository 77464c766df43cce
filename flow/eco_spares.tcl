# ----------------------------------------------------------------------------
# eco_spares.tcl  Spare-cell clusters over the clock regions
# ----------------------------------------------------------------------------

# Sourced by the ECO stage with the start database loaded, or by the
# placement of a level laid out from synthesis. Each cluster stands among
# the registers of one region, with its inputs on a tie cell of its own and
# its outputs open. A later metal-only fix takes them by the name
# spare_<region>_<cluster>_<cell>.

set spare_regions {intake size_table window return axi}
set spare_kit {
  inv0   INVx2_ASAP7_75t_L
  inv1   INVx2_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L
  buf1   BUFx2_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L
  nand1  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L
  nor1   NOR2x1_ASAP7_75t_L
  ao0    AO22x1_ASAP7_75t_L
  flop0  SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# The cluster count follows the logic mix above. A level may add cells to
# every cluster (SPARE_KIT_EXTRA, kind and cell in pairs), such as the
# clock gate, strong buffer and delay cell that a fix of the clock tree or
# of hold needs.
set cluster_logic_cells [expr {[llength $spare_kit] / 2 + 1}]
if {[info exists ::env(SPARE_KIT_EXTRA)]} {
  lappend spare_kit {*}$::env(SPARE_KIT_EXTRA)
}

# ============================================================================
# Registers of each region
# ============================================================================

proc region_registers {gate_name} {
  global block
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr standard_cells
  }
}

set region_points [dict create]
set all_registers 0
foreach region $spare_regions {
  set points {}
  foreach inst [region_registers "u_clocking.u_${region}_gate.u_cell"] {
    lappend points [inst_center $inst]
  }
  dict set region_points $region $points
  incr all_registers [llength $points]
}

# About one percent of the placed standard cells, shared by register count
set cluster_cells [expr {[llength $spare_kit] / 2 + 1}]
set clusters_wanted [expr {round(0.01 * $standard_cells / $cluster_logic_cells)}]
puts "Spares: $standard_cells standard cells, $clusters_wanted clusters of $cluster_cells cells"

# ============================================================================
# Cluster sites
# ============================================================================

# Sites are the centres of a k-means split of the region's registers,
# seeded evenly along the registers sorted by position.
proc cluster_sites {points count} {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set centres {}
  set step [expr {double([llength $sorted]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * $step)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    for {set index 0} {$index < $count} {incr index} {
      lappend sums {0 0 0}
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr index
    }
  }
  return $centres
}

# ============================================================================
# Clusters
# ============================================================================

set spare_insts {}
set spare_count [dict create]
set row_height [expr {round(0.27 * $dbu)}]
foreach region $spare_regions {
  set points [dict get $region_points $region]
  set count [expr {max(3, round(double($clusters_wanted) * [llength $points] / $all_registers))}]
  set cluster 0
  foreach centre [cluster_sites $points $count] {
    lassign $centre x y
    set prefix "spare_${region}_${cluster}"
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    touch $tie_net
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] "${prefix}_tie"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie
    set offset 1
    foreach {kind master_name} $spare_kit {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}_${kind}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      # Two rows of cells around the centre
      $inst setLocation [expr {$x + ($offset / 2) * round(0.5 * $dbu)}] [expr {$y + ($offset % 2) * $row_height}]
      $inst setPlacementStatus PLACED
      lappend spare_insts $inst
      incr offset
    }
    incr cluster
  }
  dict set spare_count $region [list $cluster [expr {$cluster * $cluster_cells}]]
}

# Flops stay free of dont_touch, which would stop a later clock tree build.
foreach inst $spare_insts {
  lappend added [$inst getName]
  if {![is_register $inst]} {
    $inst setDoNotTouch 1
  }
}

puts "Spare clusters by region"
dict for {region figures} $spare_count {
  puts [format "  %-12s %3d clusters %4d cells" $region {*}$figures]
}
