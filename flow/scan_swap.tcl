# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_pdn.odb
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Shift-in held low until the chains are stitched after global placement
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net  [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# A twin has the pins of its flop plus SE and SI, so the flop is rebuilt
# under its own name rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![plain_flop $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "[$inst getName]: $master_name has no scan twin"
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Clock gates that synthesis infers have SE tied low. Every gate's SE is
# scan_en, so that shift mode opens it, and the ties left without a load go.
set gates_tied 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    $se disconnect
    dict set ties $net 1
  }
  $se connect $scan_en
  incr gates_tied
}
set ties_removed 0
foreach net [dict keys $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}
puts "Clock gates moved to scan_en: $gates_tied, ties removed: $ties_removed"
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[plain_flop [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Scan flops: $swapped swapped, $left plain flops left"
if {$left > 0} {
  error "plain flops remain"
}

write_db  $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
