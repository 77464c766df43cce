# ----------------------------------------------------------------------------
# recover.tcl  Leakage recovery by threshold and size, by slack
# ----------------------------------------------------------------------------

# Clock cells, spares, ties, taps, fill and macros keep their masters. Every
# other cell may move to a higher threshold (SLVT to LVT to RVT), registers
# included, and down in size within its footprint, while every path through
# it keeps the setup floor at the slow corner in func mode.

# Nets from the clock ports down to the register and macro clock pins
proc recovery_clock_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set seen  {}
  set stack {}
  foreach port {clk_core clk_mc scan_clk} {
    lappend stack [[$block findBTerm $port] getNet]
  }
  while {$stack ne {}} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master] || [regexp {u_(core|mc)_root\.u_mux$} [$inst getName]]} {
        dict set cells $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

# Masters of one cell family, from the lowest threshold up
proc recovery_flavours {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return {}
  }
  set order {SL L R}
  set higher {}
  foreach step [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend higher ${stem}$step
  }
  return $higher
}

# Smaller masters whose outline and pins match this one exactly
proc recovery_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

proc recovery_smaller_twins {} {
  set db [ord::get_db]
  set families {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z0-9]+?)x([0-9p]+)[a-zA-Z]*_ASAP7_75t_(SL|L|R)$} $name -> family drive flavour]} {
        continue
      }
      set key [list $family $flavour [$master getWidth] [$master getHeight] [recovery_pin_shapes $master]]
      dict lappend families $key [list [string map {p .} $drive] $name]
    }
  }
  set twins {}
  dict for {key members} $families {
    set members [lsort -real -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      dict set twins [lindex $members $i 1] [lindex $members [expr {$i - 1}] 1]
    }
  }
  return $twins
}

# Worst setup slack over the pins of a cell, in ps
proc recovery_cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recovery_candidates {} {
  set block  [ord::get_db_block]
  set clocks [recovery_clock_cells]
  set cells  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]
        || [string match TIE* [$master getName]] || [string match $::env(SPARE_CELLS) $name]
        || [dict exists $clocks $inst]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Cells that drive a pin over its slew limit, from the timer's report
proc recovery_slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_property [get_property $pin instance] full_name] 1
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_property [get_property $driver instance] full_name] 1
    }
  }
  return $drivers
}

# One pass moves each cell that clears the floor by the guard one step: up
# in threshold, or down in size. Cells that then sit on a path under the
# floor are moved back until none is left, and are not tried again. On a
# routed layout no repair follows, so a cell whose move drives a pin over
# its slew limit goes back too.
set ::recovery_refused {}

proc recovery_pass {kind floor guard {slew_limits 0}} {
  set slew_misses [sta::max_slew_violation_count]
  if {$kind eq "size"} {
    set twins [recovery_smaller_twins]
  }
  set moved {}
  foreach inst [recovery_candidates] {
    set master_name [[$inst getMaster] getName]
    if {$kind eq "threshold"} {
      set target [lindex [recovery_flavours $master_name] 0]
    } elseif {[dict exists $twins $master_name]} {
      set target [dict get $twins $master_name]
    } else {
      set target ""
    }
    if {$target eq "" || [dict exists $::recovery_refused $kind,$inst]
        || [recovery_cell_slack $inst] < $floor + $guard} {
      continue
    }
    dict set moved $inst $master_name
    replace_cell [$inst getName] $target
  }
  set tried [dict size $moved]

  set returned 0
  while 1 {
    set back {}
    dict for {inst master_name} $moved {
      if {[recovery_cell_slack $inst] < $floor} {
        lappend back $inst
      }
    }
    if {$back eq {} && $slew_limits && [sta::max_slew_violation_count] > $slew_misses} {
      set drivers [recovery_slew_drivers]
      dict for {inst master_name} $moved {
        if {[dict exists $drivers [$inst getName]]} {
          lappend back $inst
        }
      }
    }
    if {$back eq {}} {
      break
    }
    foreach inst $back {
      replace_cell [$inst getName] [dict get $moved $inst]
      dict unset moved $inst
      dict set ::recovery_refused $kind,$inst 1
      incr returned
    }
  }
  puts [format "Recovery %-9s tried %6d  moved back %6d  kept %6d  setup %7.1f ps  hold %7.1f ps" \
    $kind $tried $returned [dict size $moved] [worst_slack -max] [worst_slack -min]]
  return [dict size $moved]
}

proc recovery_flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Passes repeat while any cell moves. Hold is read after each pass at both
# corners of both modes, and a miss stops the stage.
proc recover_leakage {floor guard hold_floor {slew_limits 0}} {
  puts [format "Leakage recovery: setup floor %s ps, guard %s ps, setup %.1f ps, hold %.1f ps, cells by threshold %s" \
    $floor $guard [worst_slack -max] [worst_slack -min] [recovery_flavour_counts]]
  for {set round 1} {$round <= 3} {incr round} {
    set kept [recovery_pass threshold $floor $guard $slew_limits]
    incr kept [recovery_pass size $floor $guard $slew_limits]
    set hold [worst_slack -min]
    if {$hold < $hold_floor} {
      error "leakage recovery left hold at $hold ps, under $hold_floor ps"
    }
    if {$kept == 0} {
      break
    }
  }
  puts "Leakage recovery done: cells by threshold [recovery_flavour_counts]"
}
