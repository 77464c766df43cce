# ----------------------------------------------------------------------------
# views_layout.tcl  LEF abstract and gate-level netlist of the block
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS_SS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Fillers and taps have no timing view and nothing to simulate, so the
# netlist leaves out every master that has no Liberty cell.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $physical $master]} {
    dict incr physical $master
  } elseif {[get_lib_cells -quiet */$master] eq ""} {
    dict set physical $master 1
  }
}
dict for {master count} $physical {
  puts [format "Left out of the netlist: %-26s %7d" $master $count]
}
write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_NETLIST_OUT)

# ============================================================================
# Abstract
# ============================================================================

# The writer covers every layer that holds a shape. Only the listed layers
# keep their cover: the cell implants are no concern of a router, and M9
# holds nothing but the supply straps, which are the block's supply pins.
set keep $::env(VIEWS_OBS_LAYERS)
set written $::env(VIEWS_LEF_OUT).tmp
write_abstract_lef -bloat_occupied_layers $written

set input [open $written]
set lines [split [read $input] "\n"]
close $input
file delete $written

set kept    {}
set dropped {}
set in_obs  0
set layer   ""
set output [open $::env(VIEWS_LEF_OUT) w]
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $keep} {
      lappend kept $layer
    } else {
      lappend dropped $layer
    }
  }
  if {$in_obs && $layer ne "" && $layer ni $keep} {
    continue
  }
  if {!$in_obs} {
    set layer ""
  }
  puts $output $line
}
close $output

puts "Obstructions kept: $kept"
puts "Obstructions left out: $dropped"
set missing {}
foreach name $keep {
  if {$name ni $kept} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  file delete $::env(VIEWS_LEF_OUT)
  error "the abstract has no obstruction on $missing"
}
