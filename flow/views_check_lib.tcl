# ----------------------------------------------------------------------------
# views_check_lib.tcl  Liberty model of one mode and corner read back
# ----------------------------------------------------------------------------

set top    $::env(DESIGN_NAME)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set prefix "views-lib $mode $corner"

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  error "$::env(VIEWS_LIB) holds no single cell $top"
}
set library [get_name [get_property $cell library]]
puts "$prefix library $library, cell $top"

set failures {}

# ============================================================================
# Pins and arcs
# ============================================================================

# Listing of the cell
set listing $::env(VIEWS_CHECK_DIR)/lib_${mode}_$corner.rpt
report_lib_cell $library/$top > $listing

set input [open $listing]
set lines [split [read $input] "\n"]
close $input

set directions {}
set arcs {}
set pins_with_arcs {}
set kinds_of {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^ (\S+) (input|output|inout|power|ground)\M} $line -> name direction]} {
    dict set directions $name $direction
  } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
    set kind [string trim [lindex $lines [incr i]]]
    dict incr arcs $kind
    dict set pins_with_arcs $from 1
    dict set pins_with_arcs $to 1
    dict lappend kinds_of "$from $to" $kind
  }
}

set counts {}
dict for {name direction} $directions {
  dict incr counts $direction
}
puts "$prefix pins: [join [lmap {direction count} $counts {list $count $direction}] {, }]"
dict for {kind count} $arcs {
  puts [format "%s arcs %5d %s" $prefix $count $kind]
}

# Pins that no arc reaches
set idle {}
dict for {name direction} $directions {
  if {$direction in {input output inout} && ![dict exists $pins_with_arcs $name]} {
    lappend idle $name
  }
}
puts "$prefix pins without arcs ([llength $idle]): [join $idle { }]"

# Every kind of arc that the block needs
foreach kind {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
  if {![dict exists $arcs $kind]} {
    lappend failures "no arc of kind $kind"
  }
}

# The model has exactly the signal pins of the abstract.
set master [[ord::get_db] findMaster $top]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $directions $name]} {
    lappend failures "pin $name of the abstract is missing"
  } elseif {[string tolower [$mterm getIoType]] ne [dict get $directions $name]} {
    lappend failures "pin $name is [dict get $directions $name], the abstract has [$mterm getIoType]"
  }
}
dict for {name direction} $directions {
  if {$direction in {input output inout} && [$master findMTerm $name] eq "NULL"} {
    lappend failures "pin $name is not in the abstract"
  }
}

# ============================================================================
# Clock to output
# ============================================================================

# The model stands alone in a top, with clocks on its clock pins. They are
# propagated, so the arrivals at its outputs hold its clock trees too.
set wrapper $::env(VIEWS_CHECK_DIR)/lib_top_${mode}_$corner.v
set output [open $wrapper w]
puts $output "module views_top ();\n  $top u_block ();\nendmodule"
close $output
read_verilog $wrapper
link_design views_top

set input [open $::env(VIEWS_SDC)]
set constraints [read $input]
close $input
set clocks [lsort -unique [lmap {-> port} [regexp -all -inline -line \
  {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $constraints] { set port }]]
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_pins u_block/$clock]
}
set_propagated_clock [all_clocks]

set early ""
set late  ""
foreach pin [get_pins -filter "direction == output" u_block/*] {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {![regexp {^\(\S+ \^\)} $line]} {
      continue
    }
    foreach {-> min max} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $line] {
      if {$early eq "" || $min < $early} {
        set early $min
        set early_pin [get_full_name $pin]
      }
      if {$late eq "" || $max > $late} {
        set late $max
        set late_pin [get_full_name $pin]
      }
    }
  }
}
if {$early eq ""} {
  lappend failures "no output has an arrival from the clocks $clocks"
} else {
  puts [format "%s clock-to-output early %.2f (%s) late %.2f (%s)" \
    $prefix $early $early_pin $late $late_pin]
}

# ============================================================================
# Scan ports
# ============================================================================

# In shift mode a chip times its chains through the block: scan_in and
# scan_en against the test clock, and scan_out from it. scan_mode is held by
# case analysis, so it has no arc.
set scan_failures {}
set scan_checked [expr {$mode in $::env(VIEWS_SCAN_MODES)}]
if {$scan_checked} {
  set needed {scan_in* {setup hold} scan_en {setup hold} scan_out* {{Reg Clk to Q}}}
  set found {}
  foreach {pattern kinds} $needed {
    set ports [lsort -dictionary [lsearch -all -inline -glob [dict keys $directions] $pattern]]
    if {![llength $ports]} {
      lappend scan_failures "no port $pattern"
      continue
    }
    set complete 0
    foreach port $ports {
      set missing {}
      foreach kind $kinds {
        set seen 0
        foreach clock $clocks {
          if {[dict exists $kinds_of "$clock $port"] && $kind in [dict get $kinds_of "$clock $port"]} {
            set seen 1
          }
        }
        if {!$seen} {
          lappend missing $kind
          lappend scan_failures "$port has no $kind arc from [join $clocks {, }]"
        }
      }
      incr complete [expr {![llength $missing]}]
    }
    lappend found "$complete of [llength $ports] $pattern with [join $kinds { and }]"
  }
  puts "$prefix scan ports: [join $found {, }]"
}

foreach failure $failures {
  puts "$prefix FAIL $failure"
}
foreach failure $scan_failures {
  puts "$prefix scan FAIL $failure"
}
if {![llength $failures]} {
  puts "$prefix PASS"
}
if {$scan_checked && ![llength $scan_failures]} {
  puts "$prefix scan PASS"
}
set faults [expr {[llength $failures] + [llength $scan_failures]}]
if {$faults} {
  error "$faults faults in the $mode $corner model"
}
