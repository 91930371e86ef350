proc fail {message} {
  puts "extraction_corners: FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing file $path"
  }
  return $path
}

# parasitics, with every line of the reader's output accounted for
proc load_parasitics {path} {
  with_output_to_variable text {read_spef $path}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      fail "reading $path: $line"
    } elseif {![regexp {^\[INFO LPN-0001\] read_spef: } $line] && ![regexp {^read \S+ generated-by: } $line]} {
      fail "unread line while reading $path: $line"
    }
  }
}

set mode [setting CORNERS_MODE]
set corner [setting CORNERS_CORNER]
set spef [need_file [setting CORNERS_SPEF]]
set out [setting CORNERS_OUT]
file delete -force $out.txt

# libraries and layout
foreach library [setting CORNERS_LIBS] {
  read_liberty [need_file $library]
}
read_db [need_file [setting CORNERS_DB]]
load_parasitics $spef

# constraints, as the sign-off timing reads them
set ::clock_tree_built 1
source [need_file constraints/$mode.sdc]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# read again, because the port budgets asked for arrivals and the timer keeps the nets it reduced before the loads were set
load_parasitics $spef

with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers\.} $text] || ![regexp {Found 0 partially unannotated drivers\.} $text]} {
  fail "nets without parasitics from $spef: [string trim $text]"
}

# worst path of each check, across path groups
proc worst_path {delay} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$found eq ""} {
    fail "$delay: no timed path"
  }
  return $found
}

# failing endpoints and their summed slack
proc violations {delay} {
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    incr count
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $count $total]
}

set report [open $out.txt w]
foreach {check delay} {setup max hold min} {
  lassign [worst_path $delay] slack start end
  lassign [violations $delay] count total
  puts $report [format "%s %s %s %.4f %s %s %d %.3f" $mode $corner $check $slack $start $end $count $total]
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $out.$check.rpt
}

# clock transition against the constraints' clock-path limit
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$pins == 0} {
  fail "no clock pins"
}
puts $report [format "%s %s clock_slew %.4f %s %d" $mode $corner $worst $worst_pin $pins]

# pins over their slew limit, from the Liberty or the constraints
report_check_types -max_slew -violators -no_line_splits -digits 4 > $out.slew.rpt
set channel [open $out.slew.rpt]
set over [regexp -all -line {\(VIOLATED\)$} [read $channel]]
close $channel
puts $report "$mode $corner slew_violations $over"
puts $report "$mode $corner end"
close $report
puts "extraction_corners: $mode $corner done"
