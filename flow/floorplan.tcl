# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, regions, pins and taps
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Outline from the scan netlist
# ============================================================================

# Flops count at the area of their scan twins, which replace them after the
# floorplan, so that the outline holds the scan netlist at the target.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}

set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect       $::env(CORE_ASPECT_RATIO)
set grid         $::env(CORE_GRID)
set margin       $::env(CORE_MARGIN)
set tap_master   [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area     [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance $::env(TAP_DISTANCE)
set row_height   0.27

# Taps depend on the outline: two passes settle the estimate
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_target [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
  set core_height [expr {$grid * round(sqrt($core_target * $aspect) / $grid)}]
  set core_width  [expr {$core_height / $aspect}]
  set rows        [expr {round($core_height / $row_height)}]
  set tap_count   [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 4)}]
  set tap_total   [expr {$tap_count * $tap_area}]
}

# A level that takes the place of another keeps its core, and so its die.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) fixed_x0 fixed_y0 fixed_x1 fixed_y1
  if {abs($fixed_x0 - $margin) > 1e-6 || abs($fixed_y0 - $margin) > 1e-6} {
    error "CORE_AREA must start at the core margin of $margin um"
  }
  set core_width  [expr {$fixed_x1 - $fixed_x0}]
  set core_height [expr {$fixed_y1 - $fixed_y0}]
}
set core_area [expr {$core_width * $core_height}]

puts "Outline derivation"
puts [format "  standard cells     %6d cells, %5d flops at scan twin area" $cell_count $flop_count]
puts [format "  cell area          %9.1f um2" $cell_area]
puts [format "  tap estimate       %9.1f um2 (%d taps)" $tap_total [expr {int($tap_count)}]]
puts [format "  macro area         %9.1f um2" $macro_area]
puts [format "  core at %4.1f%%      %9.1f um2 needed" [expr {100 * $utilization}] $core_target]
puts [format "  core %.2f x %.2f um (height on a %.2f um grid, width = height / %.2f)" \
  $core_width $core_height $grid $aspect]
puts [format "  core area          %9.1f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $tap_total + $macro_area) / $core_area}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ============================================================================
# Pin groups
# ============================================================================

# Bits of each port, LSB first
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit_name [$bterm getName]
      if {$bit_name eq $name} {
        lappend found [list -1 $bit_name]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bit_name -> index]} {
        lappend found [list $index $bit_name]
      }
    }
    if {$found eq {}} {
      error "no port $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

set pin_layer    $::env(IO_PLACER_V)
set track_offset 0.012
set track_pitch  0.048
set pin_pitch_min [expr {3 * $track_pitch}]

set req_pins [port_bits {req_valid req_ready req_data}]
set ret_pins [port_bits {ret_valid ret_ready ret_data ret_streams ret_slot ret_tile ret_beat ret_last ret_error}]
set axi_r_pins  [port_bits {axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast}]
set axi_ar_pins [port_bits {axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst}]


# ============================================================================
# Region sizes
# ============================================================================

# Each unit's cells are spread at the density of the whole core, outside
# the macros and their pin channels.
set units {
  u_intake     intake
  u_queue      intake
  u_footprint  intake
  u_size_table size_table
  u_window     window
  u_issue      window
  u_return     return
  u_axi        axi
}
# Registers carry their unit's name; synthesis names other cells freely, so
# they join the unit that most of their neighbours belong to. Cells of the
# clocking unit join none.
set unit_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit]
      && [dict exists $units $unit]} {
    dict set unit_of $inst [dict get $units $unit]
  }
}
for {set round 0} {$round < 4} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst] || [[$inst getMaster] isBlock]
        || [regexp {^u_[a-z_]+[./]} [$inst getName]]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {$votes ne {}} {
      dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  set unit_of [dict merge $unit_of $joined]
}

foreach region {intake size_table window return axi} {
  dict set region_cells $region {}
  dict set region_area  $region 0.0
}
dict for {inst region} $unit_of {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  dict lappend region_cells $region $inst
  dict set region_area $region [expr {[dict get $region_area $region] \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set channel [lindex $::env(MACRO_PLACE_HALO) 0]
set density [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "Region sizing at a local density of %.1f%%" [expr {100 * $density}]]

# Macros are found by their instance names, since the queue RAM and the
# FIFO RAMs may share a master (release 4.0).
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set queue_rams [macros_of *u_queue_ram*]
set size_rams  [macros_of *u_size_ram*]
set fifo_rams  [macros_of *u_fifo_ram*]
if {[llength $queue_rams] != 1 || [llength $size_rams] != 4 || [llength $fifo_rams] != 4} {
  error "expected 1 queue RAM, 4 size RAMs and 4 FIFO RAMs"
}
lassign [macro_size [lindex $queue_rams 0]] queue_w queue_h
lassign [macro_size [lindex $size_rams 0]]  size_w  size_h
lassign [macro_size [lindex $fifo_rams 0]]  fifo_w  fifo_h

# Down to a multiple of step
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}

# Intake: west column with the queue RAM
set intake_need [expr {[dict get $region_area intake] / $density + $queue_w * $queue_h}]
set intake_w    [snap [expr {max($intake_need / $core_height, $queue_w + $channel + 2.0)}] 0.054]

# Size table: north band of RAM pairs facing a shared channel
set size_band_w [expr {4 * $size_w + 4 * $channel}]
set size_x0     [expr {$core_x0 + $intake_w}]
set size_x1     [expr {$size_x0 + $size_band_w}]
set size_y0     [snap [expr {$core_y1 - $size_h}] 0.048]

# FIFO RAMs between the ret and axi R pins, where the south pins on both
# sides of them get the same pitch
set west_pins [concat $req_pins $ret_pins]
set east_pins [concat $axi_r_pins $axi_ar_pins]
set fifo_block_w [expr {4 * $fifo_w + 2 * $channel}]
set pin_pitch [expr {($core_width - 1.0 - $fifo_block_w - 2 * $channel) / ([llength $west_pins] + [llength $east_pins])}]
if {$pin_pitch < $pin_pitch_min} {
  error [format "south pins need a pitch of %.3f um, the outline gives %.3f" $pin_pitch_min $pin_pitch]
}
set fifo_x0  [snap [expr {$core_x0 + 0.5 + [llength $west_pins] * $pin_pitch + $channel}] 0.054]
set fifo_mid [expr {$fifo_x0 + 2 * $fifo_w + $channel}]

# Axi: south-east strip, at least as tall as the FIFO RAMs and their channel
set axi_need [expr {[dict get $region_area axi] / $density + 2 * $fifo_w * $fifo_h}]
set axi_h    [snap [expr {max($axi_need / ($core_x1 - $fifo_mid), $fifo_h + $channel)}] 0.27]

# A shorter outline keeps the window's area (WINDOW_GUIDE_AREA), so that its
# horizontal demand per gcell does not rise: the window reaches down east of
# the FIFO RAMs, and the axi strip keeps what its cells need.
if {[info exists ::env(WINDOW_GUIDE_AREA)] && $::env(WINDOW_GUIDE_AREA) ne ""} {
  set window_north [expr {($core_x1 - $size_x1) * ($core_y1 - $size_y0)}]
  set window_south_h [expr {($::env(WINDOW_GUIDE_AREA) - $window_north) / ($core_x1 - $fifo_mid)}]
  set axi_floor [expr {$axi_need / ($core_x1 - $fifo_mid)}]
  set axi_h [snap [expr {max($axi_floor, $size_y0 - $core_y0 - $window_south_h)}] 0.27]
  puts [format "Window guide kept at %.1f um2: axi strip %.2f um tall (its cells need %.2f um)" \
    $::env(WINDOW_GUIDE_AREA) $axi_h $axi_floor]
}

puts [format "  %-11s %9s %9s" region "cells um2" "guide um2"]
set guides [dict create \
  intake     [list [list $core_x0 $core_y0 $size_x0 $core_y1]] \
  size_table [list [list $size_x0 $size_y0 $size_x1 $core_y1]] \
  return     [list [list $size_x0 $core_y0 $fifo_mid $size_y0]] \
  axi        [list [list $fifo_mid $core_y0 $core_x1 [expr {$core_y0 + $axi_h}]]] \
  window     [list [list $size_x1 $size_y0 $core_x1 $core_y1] \
                   [list $fifo_mid [expr {$core_y0 + $axi_h}] $core_x1 $size_y0]]]

# ============================================================================
# Macros
# ============================================================================

# Pins of every macro lie on its west edge: R0 faces them west, MY east.

# Macro origins lie on the M4 track pitch, so that their pins sit on tracks.
set pitch_y 0.048
place_macro -macro_name [lindex $queue_rams 0] -orientation MY -exact \
  -location [list $core_x0 [snap [expr {$core_y0 + ($core_height - $queue_h) / 2}] $pitch_y]]

set x $size_x0
foreach name $size_rams orient {MY R0 MY R0} gap_after [list [expr {2 * $channel}] 0 [expr {2 * $channel}] 0] {
  place_macro -macro_name $name -orientation $orient -exact -location [list $x $size_y0]
  set x [expr {$x + $size_w + $gap_after}]
}

# The FIFO data that cross the RAMs' row run under it where they can. A
# lift (FIFO_LIFT) leaves a corridor there, kept free of cells.
set fifo_y0 $core_y0
if {[info exists ::env(FIFO_LIFT)] && $::env(FIFO_LIFT) ne ""} {
  set fifo_y0 [expr {$core_y0 + $pitch_y * round($::env(FIFO_LIFT) / $pitch_y)}]
}
# A FIFO RAM whose supply stripes end 48 nm from its pin edge (release
# 4.0's register file) moves east by the least step that puts an M5 track
# FIFO_PIN_TRACK_OFFSET outside that edge. Vias dropped nearer the edge,
# inside the macro, break the stripes' end-of-line rule, which detailed
# routing cannot clear.
proc pin_track_beside {x orient width offset} {
  set edge [expr {$orient eq "R0" ? $x - $offset : $x + $width + $offset}]
  set dbu [[ord::get_db_block] getDefUnits]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  foreach track [$grid getGridX] {
    if {abs(double($track) / $dbu - $edge) < 0.0005} {
      return 1
    }
  }
  return 0
}

# Each RAM keeps its slot unless the one before it stepped into it.
set slot $fifo_x0
set x    $fifo_x0
foreach name $fifo_rams orient {R0 MY R0 MY} gap_after [list 0 [expr {2 * $channel}] 0 0] {
  set place_x $x
  if {[info exists ::env(FIFO_PIN_TRACK_OFFSET)] && $::env(FIFO_PIN_TRACK_OFFSET) ne ""} {
    set offset $::env(FIFO_PIN_TRACK_OFFSET)
    for {set step 0} {$step < 12 && ![pin_track_beside $place_x $orient $fifo_w $offset]} {incr step} {
      set place_x [expr {$x + 0.004 * ($step + 1)}]
    }
    if {![pin_track_beside $place_x $orient $fifo_w $offset]} {
      error "no place near $x um puts an M5 track $offset um beside the pins of $name"
    }
    puts [format "FIFO RAM %s at x %.3f um, %.3f um east of its slot" $name $place_x [expr {$place_x - $slot}]]
  }
  place_macro -macro_name $name -orientation $orient -exact -location [list $place_x $fifo_y0]
  set slot [expr {$slot + $fifo_w + $gap_after}]
  set x    [expr {max($slot, $place_x + $fifo_w)}]
}
set x $slot
set fifo_x1 $x

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

if {$fifo_y0 > $core_y0} {
  create_blockage -region [list $fifo_x0 $core_y0 $fifo_x1 $fifo_y0] -soft
}

# ============================================================================
# Region guides
# ============================================================================

foreach region {intake size_table window return axi} {
  set guide [odb::dbRegion_create $block $region]
  $guide setRegionType SUGGESTED
  set area 0.0
  foreach box [dict get $guides $region] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $guide [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $guide $region]
  foreach inst [dict get $region_cells $region] {
    $group addInst $inst
  }
  puts [format "  %-11s %9.1f %9.1f  %5d cells" $region [dict get $region_area $region] $area \
    [llength [dict get $region_cells $region]]]
}

# ============================================================================
# Pins
# ============================================================================

# Pins in a row on one edge, each on the nearest track of the pin layer
proc place_pin_row {pins layer edge_y x0 x1} {
  set step [expr {($x1 - $x0) / [llength $pins]}]
  if {$step < $::pin_pitch_min} {
    error "pins from $x0 to $x1 um: [llength $pins] do not fit"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}]
    place_pin -pin_name $pin -layer $layer -location [list $x $edge_y]
    incr index
  }
}

suppress_message PPL 70
place_pin_row $west_pins $pin_layer 0 [expr {$core_x0 + 0.5}] [expr {$fifo_x0 - $channel}]
place_pin_row $east_pins $pin_layer 0 [expr {$fifo_x1 + $channel}] [expr {$core_x1 - 0.5}]

# Control pins north, clocks together just east of the size band
set north_west  [port_bits {scan_in scan_out rst_core_n rst_mc_n}]
set north_clock [port_bits {clk_core scan_clk clk_mc}]
set north_east  [port_bits {scan_mode scan_en irq_error}]
place_pin_row $north_west  $pin_layer $die_y1 [expr {$core_x0 + 0.5}] [expr {$size_x0 - 0.5}]
place_pin_row $north_clock $pin_layer $die_y1 [expr {$size_x1 + 1.0}] [expr {$size_x1 + 2.5}]
place_pin_row $north_east  $pin_layer $die_y1 [expr {$size_x1 + 4.0}] [expr {$size_x1 + 8.0}]

# ============================================================================
# Taps and channels
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# Pin channels stay half free for hold buffers and pin access.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  # The channel's pin wires turn out at its mouths, so the blockage runs on
  # past the macro's ends.
  set y0 [expr {max($core_y0, $y0 - $::env(MACRO_CHANNEL_MOUTH))}]
  set y1 [expr {min($core_y1, $y1 + $::env(MACRO_CHANNEL_MOUTH))}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  }
  create_blockage -region $region -max_density $::env(MACRO_CHANNEL_DENSITY)

  # Buses that cross a row of macros on the edge bend round its inner end,
  # so a strip there, channel included, is kept as sparse as the channels.
  set x0 [expr {min([lindex $region 0], double([$box xMin]) / $dbu)}]
  set x1 [expr {max([lindex $region 2], double([$box xMax]) / $dbu)}]
  set strip $::env(MACRO_END_STRIP)
  if {$strip <= 0} {
    continue
  }
  if {abs(double([$box yMin]) / $dbu - $fifo_y0) < 0.01} {
    set top [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list $x0 $top $x1 [expr {$top + $strip}]] -max_density $::env(MACRO_CHANNEL_DENSITY)
  } elseif {abs(double([$box yMax]) / $dbu - $core_y1) < 0.01} {
    set bottom [expr {double([$box yMin]) / $dbu}]
    create_blockage -region [list $x0 [expr {$bottom - $strip}] $x1 $bottom] -max_density $::env(MACRO_CHANNEL_DENSITY)
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts [format "Taps placed: %d (%.1f um2), utilization %.1f%%" $taps [expr {$taps * $tap_area}] \
  [expr {100.0 * ($cell_area + $taps * $tap_area + $macro_area) / $core_area}]]

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
