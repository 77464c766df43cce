# ----------------------------------------------------------------------------
# route_classes.tcl  First global route after the trees, by class
# ----------------------------------------------------------------------------

set scope all
if {[info exists ::env(ROUTE_WIDE_RULE_SCOPE)] && $::env(ROUTE_WIDE_RULE_SCOPE) ne ""} {
  set scope $::env(ROUTE_WIDE_RULE_SCOPE)
}
if {$scope ni {all trunk}} {
  error "route_classes: ROUTE_WIDE_RULE_SCOPE must be all or trunk, not $scope"
}
set report_dir $::env(ROUTE_REPORT_DIR)
file mkdir $report_dir

# Set up as the routing stage does, up to its first global route
read_db $::env(ROUTE_ODB)
source flow/corners.tcl
source flow/route_usage.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_mode shift $::env(SHIFT_SDC_FILE)
read_mode func  $::env(SDC_FILE)
set_dont_use [get_lib_cells {*/SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

source flow/route_layers.tcl

# ============================================================================
# Scope of the wide clock rule
# ============================================================================

# Trunk nets are those reached from a clock port without passing a clock
# gate: ports, port buffers, root muxes and the inputs of the region gates.
# A net that feeds a leaf gate directly is not a trunk net even so. The
# ports are found on the nets, because scan_clk is a clock of shift mode
# only and its nets carry no clock type.
proc clock_net {net} {
  return [expr {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")}]
}

proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set stack {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] eq "INPUT" && [clock_net [$term getNet]]} {
      lappend stack [$term getNet]
    }
  }
  set trunk {}
  set seen  {}
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set feeds_leaf_gate 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {![string match u_clocking.u_*_gate* [$inst getName]]} {
          set feeds_leaf_gate 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [clock_net [$output getNet]]} {
          lappend stack [$output getNet]
        }
      }
    }
    if {!$feeds_leaf_gate} {
      dict set trunk [$net getName] 1
    }
  }
  return $trunk
}

if {$scope eq "trunk"} {
  set trunk   [clock_trunk_nets]
  set kept    {}
  set removed 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[dict exists $trunk [$net getName]]} {
      lappend kept [$net getName]
    } else {
      $net setNonDefaultRule NULL
      incr removed
    }
  }
  if {$kept eq {}} {
    error "route_classes: no trunk net keeps the wide rule"
  }
  puts "Wide rule scope trunk: kept on [llength $kept] nets, removed from $removed"
  puts "  kept: [join [lsort $kept] { }]"
} else {
  puts "Wide rule scope all: as built"
}

# ============================================================================
# Global routing
# ============================================================================

set congestion_report $report_dir/congestion.rpt
file delete $congestion_report

tee -variable ::route_output [list global_route \
  -congestion_report_file $congestion_report \
  -congestion_iterations  $::env(ROUTE_CONGESTION_ITERATIONS) \
  -verbose]

source scripts/route_report.tcl
