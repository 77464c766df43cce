# ----------------------------------------------------------------------------
# views_check_summary.tcl  Read-back results against the sign-off record
# ----------------------------------------------------------------------------

set check_dir $::env(VIEWS_CHECK_DIR)
set passed 0
set failed 0

proc judge {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

proc log_lines {name pattern} {
  set file $::check_dir/$name.log
  if {![file exists $file]} {
    return {}
  }
  set input [open $file]
  set lines [regexp -all -inline -line $pattern [read $input]]
  close $input
  return $lines
}

# ============================================================================
# Abstract and models
# ============================================================================

puts "Abstract"
foreach line [log_lines lef {^views-lef (?!PASS).*$}] {
  puts "      [string range $line 10 end]"
}
judge [llength [log_lines lef {^views-lef PASS$}]] "abstract read into the router"

# Each mode's fast model must be faster at both ends, or it holds slow
# delays. The shift models must also time the scan ports.
set corners $::env(VIEWS_MODEL_CORNERS)
set slow [lindex $corners 0]
set fast [lindex $corners end]
foreach mode $::env(VIEWS_MODEL_MODES) {
  set output_times {}
  foreach corner $corners {
    set name lib_${mode}_$corner
    set prefix "views-lib $mode $corner"
    puts "Model $mode $corner"
    foreach line [log_lines $name "^$prefix (?!PASS|scan PASS).*$"] {
      puts "      [string range $line [string length "$prefix "] end]"
    }
    judge [llength [log_lines $name "^$prefix PASS$"]] "$mode $corner model read into the timer"
    if {$mode in $::env(VIEWS_SCAN_MODES)} {
      judge [llength [log_lines $name "^$prefix scan PASS$"]] "$mode $corner model times the scan ports"
    }
    set line [log_lines $name "^$prefix clock-to-output .*$"]
    if {[regexp {early (\S+) .* late (\S+) } [lindex $line 0] -> early late]} {
      dict set output_times $corner [list $early $late]
    }
  }

  if {[dict exists $output_times $slow] && [dict exists $output_times $fast]} {
    lassign [dict get $output_times $slow] slow_early slow_late
    lassign [dict get $output_times $fast] fast_early fast_late
    judge [expr {$fast_early < $slow_early && $fast_late < $slow_late}] \
      [format "%s clock to output %s %.1f to %.1f ps, %s %.1f to %.1f ps" \
        $mode $fast $fast_early $fast_late $slow $slow_early $slow_late]
  } else {
    judge 0 "$mode clock-to-output times of $slow and $fast"
  }
}

# ============================================================================
# Timing of the netlist, SPEF and SDC views
# ============================================================================

puts "Timing of the netlist with its SPEF and SDC (ps)"
puts [format "      %-6s %-6s %9s %9s" mode corner setup hold]
set worst_setup ""
set worst_hold  ""
set violated    {}
foreach mode $::env(VIEWS_MODES) {
  foreach corner $::env(VIEWS_CORNERS) {
    set line [lindex [log_lines timing_${mode}_$corner {^views-timing .*$}] 0]
    if {![regexp {setup (\S+) hold (\S+)} $line -> setup hold]} {
      judge 0 "$mode $corner not timed ($check_dir/timing_${mode}_$corner.log)"
      continue
    }
    puts [format "      %-6s %-6s %9.2f %9.2f" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend violated "$mode $corner"
    }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold  eq "" || $hold  < $worst_hold}  { set worst_hold  $hold }
  }
}

if {[llength $violated]} {
  judge 0 "setup or hold violated in [join $violated {, }]"
} else {
  judge 1 "setup and hold met in every mode and corner"
}

# The figures of the release's last sign-off run, in ns
set record [dict create]
set input [open $::env(VIEWS_SIGNOFF_RECORD)]
foreach line [split [read $input] "\n"] {
  lassign [split $line ,] design name value
  if {$design eq $::env(VIEWS_SIGNOFF_NAME) && $name ne ""} {
    dict set record $name $value
  }
}
close $input
if {![dict exists $record period_ns]} {
  puts "no sign-off record of $::env(VIEWS_SIGNOFF_NAME) in $::env(VIEWS_SIGNOFF_RECORD)"
  exit 1
}

# The band is that of sign-off's record check: a share of the period.
set band [expr {$::env(VIEWS_SLACK_BAND_PCT) / 100.0 * [dict get $record period_ns] * 1000}]
foreach {side worst} [list setup $worst_setup hold $worst_hold] {
  set signed [expr {[dict get $record ${side}_slack_ns] * 1000}]
  if {$worst eq ""} {
    judge 0 "worst $side slack not read back"
    continue
  }
  judge [expr {$worst >= 0 && abs($worst - $signed) <= $band}] \
    [format "worst %s %.2f ps, sign-off %.2f ps, %+.2f within %.2f" $side $worst $signed \
      [expr {$worst - $signed}] $band]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
