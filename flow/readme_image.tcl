# ----------------------------------------------------------------------------
# readme_image.tcl  Small picture of regions, macros and clock gates
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Units of each clock region
set regions {
  intake     {u_intake u_queue u_footprint}
  size_table {u_size_table}
  window     {u_window u_issue}
  return     {u_return}
  axi        {u_axi}
}

# Centre of each region's registers, where its name is written
proc region_centre {prefixes} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell of [join $prefixes {, }] in the layout"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Box round the root muxes and the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocking\.(u_core_root|u_mc_root|u_[a-z_]+_gate)\.} [$inst getName]]} {
    lappend gates [$inst getBBox]
  }
}
if {$gates eq {}} {
  error "no root mux or clock gate in the layout"
}

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_regions {} {
  global regions gates units
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set highlight 0
  dict for {region prefixes} $regions {
    foreach prefix $prefixes {
      select -type Inst -name "$prefix.*" -highlight $highlight
    }
    lassign [region_centre $prefixes] x y
    gui::add_label [expr {$x / $units}] [expr {$y / $units}] $region
    incr highlight
  }

  # The roots and gates are a micron or two across each, so they get a
  # highlight of their own and a label beside them.
  select -type Inst -name "u_clocking.u_*_root.u_mux" -highlight 7
  select -type Inst -name "u_clocking.u_*_gate.u_cell" -highlight 7
  set x0 1e9
  set y0 1e9
  foreach box $gates {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
  }
  gui::add_label [expr {$x0 / $units + 2}] [expr {$y0 / $units - 5}] "roots and gates"
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

gui::show draw_regions false
