# ----------------------------------------------------------------------------
# views_check_lef.tcl  LEF abstract read back into the router
# ----------------------------------------------------------------------------

set top $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro $top"
}
set width  [$master getWidth]
set height [$master getHeight]
puts [format "views-lef size %.3f x %.3f um, class %s" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]

set failures {}

# ============================================================================
# Ports of the netlist
# ============================================================================

set input [open $::env(VIEWS_NETLIST)]
set netlist [read $input]
close $input
set start [string first "module $top " $netlist]
if {$start < 0} {
  error "$::env(VIEWS_NETLIST) has no module $top"
}
set body [string range $netlist $start [string first "endmodule" $netlist $start]]

set ports {}
foreach {-> kind msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
  if {$msb eq ""} {
    dict set ports $name $kind
    continue
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    dict set ports "$name\[$bit\]" $kind
  }
}
puts "views-lef netlist ports [dict size $ports]"

# ============================================================================
# Pins
# ============================================================================

proc edges_of {box width height} {
  set edges {}
  if {[$box yMin] <= 0}       { lappend edges S }
  if {[$box yMax] >= $height} { lappend edges N }
  if {[$box xMin] <= 0}       { lappend edges W }
  if {[$box xMax] >= $width}  { lappend edges E }
  return $edges
}

# Layers and edges of each pin
set signal_pins {}
set supplies    {}
set by_place    {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use  [$mterm getSigType]
  set layers {}
  set edges  {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend layers [$layer getName]
      lappend edges {*}[edges_of $box $width $height]
    }
  }
  set layers [lsort -unique $layers]
  set edges  [lsort -unique $edges]

  if {$use in {POWER GROUND}} {
    puts "views-lef supply $name $use on [join $layers {, }], [llength [$mterm getMPins]] ports"
    dict set supplies $use $name
    continue
  }

  lappend signal_pins $name
  if {![llength $layers]} {
    lappend failures "pin $name has no shape"
  } elseif {![llength $edges]} {
    lappend failures "pin $name does not reach the boundary"
  }
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is no port of the netlist"
  } elseif {[string tolower [dict get $ports $name]] ne [string tolower [$mterm getIoType]]} {
    lappend failures "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
  }
  dict incr by_place "[$mterm getIoType] [join $layers +] [join $edges +]"
}

dict for {place count} $by_place {
  puts "views-lef pins $count: $place"
}

# Ports without a pin, and supplies
foreach name [dict keys $ports] {
  if {$name ni $signal_pins} {
    lappend failures "port $name has no pin"
  }
}
foreach use {POWER GROUND} {
  if {![dict exists $supplies $use]} {
    lappend failures "no supply pin of use $use"
  }
}

# ============================================================================
# Obstructions
# ============================================================================

# Each listed layer is covered over the whole block, and no other layer has
# an obstruction.
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set name [$layer getName]
  if {$name ni $::env(VIEWS_OBS_LAYERS)} {
    lappend failures "obstruction on $name"
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $name
  }
}
set covered [lsort -unique $covered]
puts "views-lef obstructions over the whole block: [join $covered {, }]"
foreach name $::env(VIEWS_OBS_LAYERS) {
  if {$name ni $covered} {
    lappend failures "$name is not covered over the whole block"
  }
}

# ============================================================================
# Pin access
# ============================================================================

# The block is placed in an empty top with the flow's tracks, at a corner
# that keeps its pins on them, and the router looks for a way into every
# pin.
set wrapper $::env(VIEWS_CHECK_DIR)/lef_top.v
set output [open $wrapper w]
puts $output "module views_top ();\n  $top u_block ();\nendmodule"
close $output
read_verilog $wrapper
link_design views_top

set margin [expr {round($::env(VIEWS_TOP_MARGIN) * $dbu)}]
set block [ord::get_db_block]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
source $::env(MAKE_TRACKS)
place_inst -name u_block -location [list $::env(VIEWS_TOP_MARGIN) $::env(VIEWS_TOP_MARGIN)] -status FIRM
pin_access

if {[llength $failures]} {
  foreach failure $failures {
    puts "views-lef FAIL $failure"
  }
  error "[llength $failures] faults in the abstract"
}
puts "views-lef PASS"
