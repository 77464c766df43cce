# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, M5/M6 straps, M8/M9 mesh
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
set strap_pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5

# Upper mesh
# The straps of each rail on M7, M8 and M9 share one pitch and line up, so
# every bump site lies on a crossing of its own rail.
set mesh_pitch $::env(PDN_MESH_PITCH)
if {fmod($::env(PDN_FEED_PITCH), $mesh_pitch) > 1e-6} {
  error "mesh pitch $mesh_pitch does not divide the bump pitch $::env(PDN_FEED_PITCH)"
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.5   -spacing 1.0   -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5   -spacing 1.0   -pitch $mesh_pitch -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 takes at most 0.64 um across and V6 cuts 45 nm apart, so the straps
# step down through narrow M7 straps instead of a stack from M6 straight
# to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Core M5 straps cross every macro, three of each rail over a FIFO RAM, and
# each M4 supply stripe lands on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# M6 over the FIFO RAMs
# ============================================================================

# Over a macro M6 is the only horizontal layer, and the read and write data
# of the FIFO RAMs cross their row there. PDN_M6_CLEAR_MASTERS names the
# macros whose M6 straps, with their V5 and V6 vias, are taken out over them
# and their pin channels (PDN_M6_CLEAR_HALO on each side). Their M5 straps
# reach M6 beyond the row.
if {[info exists ::env(PDN_M6_CLEAR_MASTERS)] && $::env(PDN_M6_CLEAR_MASTERS) ne ""} {
  set block [ord::get_db_block]
  set m6    [[ord::get_db_tech] findLayer M6]
  set halo  [expr {round($::env(PDN_M6_CLEAR_HALO) * [$block getDefUnits])}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(PDN_M6_CLEAR_MASTERS) [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
  }
  set cut_straps 0
  set cut_vias   0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top    [[$via getTopLayer] getName]
          if {$bottom ne "M6" && $top ne "M6"} {
            continue
          }
          foreach span $spans {
            lassign $span sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
              odb::dbSBox_destroy $sbox
              incr cut_vias
              break
            }
          }
          continue
        }
        if {[$sbox getTechLayer] ne $m6} {
          continue
        }
        set crossed {}
        foreach span $spans {
          lassign $span sx0 sy0 sx1 sy1
          if {$y0 < $sy1 && $y1 > $sy0 && $x1 > $sx0 && $x0 < $sx1} {
            lappend crossed [list $sx0 $sx1]
          }
        }
        if {$crossed eq {}} {
          continue
        }
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        set from $x0
        foreach span [lsort -integer -index 0 $crossed] {
          lassign $span sx0 sx1
          if {$sx0 > $from} {
            odb::dbSBox_create $swire $m6 $from $y0 $sx0 $y1 $shape
          }
          set from [expr {max($from, $sx1)}]
        }
        if {$x1 > $from} {
          odb::dbSBox_create $swire $m6 $from $y0 $x1 $y1 $shape
        }
        incr cut_straps
      }
    }
  }
  puts "M6 straps cut over [llength $spans] macros: $cut_straps straps, $cut_vias vias"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
