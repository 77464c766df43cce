# ----------------------------------------------------------------------------
# readme_image.tcl  Picture of regions, macros, clock gates and spares
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set resolution $::env(IMAGE_RESOLUTION)

# Labels keep their size in the layout at any resolution: size 28 at 0.1 um
# per pixel.
set text_size [expr {max(8, round(2.8 / $resolution))}]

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

# Boxes of the root muxes and the clock gates, and one box round each spare
# cluster. A spare is named spare_<region>_<cluster>_<kind>, and region
# names hold underscores, so the cluster is read after a known region name.
proc grow {boxes key box} {
  upvar $boxes all
  if {[dict exists $all $key]} {
    lassign [dict get $all $key] x0 y0 x1 y1
    dict set all $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set all $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gates {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clocking\.(u_core_root|u_mc_root|u_[a-z_]+_gate)\.} $name]} {
    lappend gates [$inst getBBox]
  } elseif {[string match "spare_*" $name]} {
    set cluster [regsub {_[^_]*$} $name {}]
    foreach region [dict keys $regions] {
      if {[string match "spare_${region}_*" $name]} {
        set rest [string range $name [string length "spare_${region}_"] end]
        set cluster "$region [lindex [split $rest _] 0]"
        break
      }
    }
    grow spares $cluster [$inst getBBox]
  }
}
if {$gates eq {}} {
  error "no root mux or clock gate in the layout"
}
puts "spare clusters: [dict size $spares]"

# Spare clusters are drawn as marker boxes, 1.5 um out from their cells and
# doubled a pixel apart, so that they stay visible when scaled down.
set markers [odb::dbMarkerCategory_createOrReplace $block "Spare cells"]
foreach margin [list 1.5 [expr {1.5 + $resolution}]] {
  set margin [expr {round($margin * $units)}]
  dict for {cluster box} $spares {
    lassign $box x0 y0 x1 y1
    set marker [odb::dbMarker_create $markers]
    set shape [odb::Cuboid]
    $shape init [expr {$x0 - $margin}] [expr {$y0 - $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}] 0
    $marker addShape $shape
  }
}

# The viewer's controls work only inside it, so the view runs as its script.
proc draw_regions {} {
  global regions gates units resolution text_size markers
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
    gui::add_label [expr {$x / $units}] [expr {$y / $units}] $region "center" "white" $text_size
    incr highlight
  }
  gui::select_marker_category $markers

  # The roots and gates are a micron or two across each, so they get a
  # highlight of their own, a ring and a label beside them.
  select -type Inst -name "u_clocking.u_*_root.u_mux" -highlight 7
  select -type Inst -name "u_clocking.u_*_gate.u_cell" -highlight 7
  set ring {}
  foreach box $gates {
    grow ring gates $box
  }
  lassign [dict get $ring gates] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  set die [[ord::get_db_block] getDieArea]
  gui::add_label $x $y "\u25cb" "center" "orange" [expr {3 * $text_size}]
  if {$x < ([$die xMin] + [$die xMax]) / 2.0 / $units} {
    gui::add_label [expr {$x + 4}] $y "roots and gates" "left center" "orange" $text_size
  } else {
    gui::add_label [expr {$x - 4}] $y "roots and gates" "right center" "orange" $text_size
  }

  gui::fit
  save_image -resolution $resolution $::env(IMAGE_FILE)
}

gui::show draw_regions false
