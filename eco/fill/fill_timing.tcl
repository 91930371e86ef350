set session_name fill_timing
source [file join [file dirname [info script]] fill_timing_session.tcl]

set mode [setting FILL_TIMING_MODE]
set corner [setting FILL_TIMING_CORNER]
set out [setting FILL_TIMING_OUT]
set plain [setting FILL_TIMING_SPEF]
set bounded [setting FILL_TIMING_BOUNDED]
set limit [setting FILL_TIMING_CLOCK_LIMIT]
set hook [expr {[info exists ::env(FILL_TIMING_HOOK)] ? $::env(FILL_TIMING_HOOK) : ""}]

# layout and constraints on the extracted wires alone
load_layout [setting FILL_TIMING_LIBS] [setting FILL_TIMING_DB]
read_parasitics $plain
constrain $mode $plain $hook
check_annotation "$mode $corner"
set clocks [clock_nets]

set port_classes {
  raster_in {-from {rs_data[*] rs_valid rs_last}}
  raster_out {-to {rs_ready}}
  tick {-from {drum_tick}}
  driver_bus {-to {drv_code[*] drv_valid drv_frame_start}}
  register_in {-from {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  register_out {-to {reg_ack reg_rdata[*]}}
}

set table [open $out.tsv w]
proc row {args} {
  puts $::table [join $args \t]
}
row session $mode $corner [file tail $plain] [file tail $bounded]

proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [ns [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [llength $ends]
}

# worst slack, clock pins and port classes under the parasitics now read
proc measure {label} {
  foreach {check delay} {setup max hold min} {
    set found [worst_path $delay]
    if {![llength $found]} {
      fail "$label: no $check path"
    }
    row worst $label $check {*}[lrange $found 0 2]
  }

  set pins {}
  dict for {net clock} $::clocks {
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      dict set pins $clock $pin 1
    }
  }
  dict for {clock members} $pins {
    set worst -1.0
    set worst_pin ""
    set over 0
    foreach pin [dict keys $members] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "$label: unread slew at [get_full_name $pin]: $slew"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $::limit} {
        incr over
      }
    }
    row clock $label $clock [dict size $members] [ns $worst] $over $worst_pin
  }

  foreach {name bounds} $::port_classes {
    lassign $bounds option patterns
    set ports {}
    foreach pattern $patterns {
      set matched [get_ports -quiet $pattern]
      if {![llength $matched]} {
        fail "no port matches $pattern"
      }
      lappend ports {*}$matched
    }
    foreach {check delay} {setup max hold min} {
      set found [worst_path $delay $option $ports]
      if {[llength $found]} {
        row port $label $name $check {*}$found
      } else {
        row port $label $name $check - - - 0
      }
    }
  }

  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 \
      >> $::out.$label.rpt
  }
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no core_clk arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

file delete $out.plain.rpt $out.bounded.rpt
measure plain
set sink [lindex [all_registers -clock core_clk -edge_triggered -clock_pins] 0]
lassign [clock_arrival $sink] early late

# the bound on late arrivals alone: setup sees it on the launching clock and the data, hold on the capturing clock
read_parasitics $bounded -max
check_annotation "$mode $corner bounded"
lassign [clock_arrival $sink] bounded_early bounded_late
if {$bounded_early != $early || $bounded_late <= $late} {
  fail "the bounded parasitics did not take the late side alone at [get_full_name $sink]: early $early to\
    $bounded_early, late $late to $bounded_late"
}
row sink [get_full_name $sink] [ns $early] [ns $late] [ns $bounded_early] [ns $bounded_late]
measure bounded

row end
close $table
puts "fill_timing: $mode $corner written to $out.tsv"
exit 0
