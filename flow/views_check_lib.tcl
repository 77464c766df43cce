# ----------------------------------------------------------------------------
# views_check_lib.tcl  Liberty model of one corner read back into the timer
# ----------------------------------------------------------------------------

set top    $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  error "$::env(VIEWS_LIB) holds no single cell $top"
}
set library [get_name [get_property $cell library]]
puts "views-lib $corner library $library, cell $top"

set failures {}

# ============================================================================
# Pins and arcs
# ============================================================================

# Listing of the cell
set listing $::env(VIEWS_CHECK_DIR)/lib_$corner.rpt
report_lib_cell $library/$top > $listing

set input [open $listing]
set lines [split [read $input] "\n"]
close $input

set directions {}
set arcs {}
set pins_with_arcs {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^ (\S+) (input|output|inout|power|ground)\M} $line -> name direction]} {
    dict set directions $name $direction
  } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
    set kind [string trim [lindex $lines [incr i]]]
    dict incr arcs $kind
    dict set pins_with_arcs $from 1
    dict set pins_with_arcs $to 1
  }
}

set counts {}
dict for {name direction} $directions {
  dict incr counts $direction
}
puts "views-lib $corner pins: [join [lmap {direction count} $counts {list $count $direction}] {, }]"
dict for {kind count} $arcs {
  puts [format "views-lib %s arcs %5d %s" $corner $count $kind]
}

# Pins that no arc reaches
set idle {}
dict for {name direction} $directions {
  if {$direction in {input output inout} && ![dict exists $pins_with_arcs $name]} {
    lappend idle $name
  }
}
puts "views-lib $corner pins without arcs ([llength $idle]): [join $idle { }]"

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
set wrapper $::env(VIEWS_CHECK_DIR)/lib_top_$corner.v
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
  puts [format "views-lib %s clock-to-output early %.2f (%s) late %.2f (%s)" \
    $corner $early $early_pin $late $late_pin]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views-lib FAIL $failure"
  }
  error "[llength $failures] faults in the $corner model"
}
puts "views-lib $corner PASS"
