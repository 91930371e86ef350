set failures {}

proc fail {message} {
  puts "check_clock_tree: FAIL  $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# database and libraries
read_db [need_file [setting CLOCK_DB ""]]
set corners {slow typical fast}
foreach corner $corners {
  set variable [string toupper $corner]_LIBS
  set libraries($corner) [setting $variable ""]
  if {![llength $libraries($corner)]} {
    fail "no libraries in $variable"
  }
  foreach file $libraries($corner) {
    read_liberty [need_file $file]
  }
}

# constraints by mode
# derates are set to 1 after the constraints, so that arrivals are the tree's own delays
set modes [setting CLOCK_MODES {func shift}]
foreach mode $modes {
  set_mode $mode
  source [need_file constraints/$mode.sdc]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_propagated_clock [all_clocks]
}

# parasitics
set spef [setting CLOCK_SPEF ""]
if {$spef ne ""} {
  read_spef -name extracted [need_file $spef]
}
foreach mode $modes {
  foreach corner $corners {
    if {$spef ne ""} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef extracted
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
  }
}
if {$spef eq ""} {
  source [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "SPEF $spef"
}
set slew_limit [setting CLOCK_SLEW_LIMIT 0.150]
set fanout_limit [setting CLOCK_FANOUT_LIMIT 8]
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "database [setting CLOCK_DB {}], parasitics from $parasitics"
puts "modes $modes, corners $corners, clocks $clocks"

# sinks: register clock pins and macro clock pins
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macro_pins $pin
  } elseif {![get_property $cell is_clock_gate]} {
    lappend register_pins $pin
  }
}
puts "sinks: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
if {![llength $register_pins]} {
  fail "no register clock pins"
}

# arrival of the rising clock edge at a pin, by clock
proc arrivals {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.eE]+):([-0-9.eE]+)} [string trim $line] -> clock early late]} {
      dict set found $clock [expr {max($early, $late)}]
    }
  }
  return $found
}

proc worst_slew {scene pin} {
  with_output_to_variable text {report_slews -scenes $scene -digits 6 $pin}
  if {![regexp {\^ [-0-9.eE]+:([-0-9.eE]+) v [-0-9.eE]+:([-0-9.eE]+)} $text -> rise fall]} {
    fail "unread slew report at [get_full_name $pin]: $text"
  }
  expr {max($rise, $fall)}
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc ps {value} {
  format %6.0f [expr {$value * 1000.0}]
}

# insertion delay and skew
puts ""
puts "arrival of the rising edge, ps: registers min mean max and skew; macros min mean max; macro minus register"
puts [format "%-9s %-6s %-8s %6s %6s %6s %6s %6s  %6s %6s %6s %6s  %13s" clock mode corner flops min mean max skew macros min mean max "macro-reg"]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set register_times {}
    set macro_times {}
    foreach pin $register_pins {
      set found [arrivals $scene $pin]
      if {![dict size $found]} {
        fail "no clock arrival at [get_full_name $pin] in $scene"
      }
      dict for {clock time} $found {
        dict lappend register_times $clock $time
      }
    }
    foreach pin $macro_pins {
      set found [arrivals $scene $pin]
      if {![dict size $found]} {
        fail "no clock arrival at [get_full_name $pin] in $scene"
      }
      dict for {clock time} $found {
        dict lappend macro_times $clock $time
      }
    }
    foreach clock $clocks {
      if {![dict exists $register_times $clock]} {
        fail "no register on $clock in $scene"
      }
      set times [dict get $register_times $clock]
      lassign [summary $times] low mean high
      set line [format "%-9s %-6s %-8s %6d %s %s %s %s" $clock $mode $corner [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
      if {[dict exists $macro_times $clock]} {
        set memory [dict get $macro_times $clock]
        lassign [summary $memory] memory_low memory_mean memory_high
        append line [format "  %6d %s %s %s  %s..%s" [llength $memory] [ps $memory_low] [ps $memory_mean] [ps $memory_high] \
          [string trim [ps [expr {$memory_low - $high}]]] [string trim [ps [expr {$memory_high - $low}]]]]
      } else {
        append line [format "  %6d" 0]
      }
      puts $line
    }
  }
}

# slew at the register clock pins, typical corner
puts ""
puts "clock pin slew at the typical corner, limit [string trim [ps $slew_limit]] ps"
foreach mode $modes {
  set scene ${mode}_typical
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $register_pins {
    set slew [worst_slew $scene $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over $pin
    }
  }
  set macro_worst 0.0
  foreach pin $macro_pins {
    set macro_worst [expr {max($macro_worst, [worst_slew $scene $pin])}]
  }
  puts [format "%-6s registers worst %s ps at %s, %d over the limit; macros worst %s ps" \
    $mode [string trim [ps $worst]] $worst_pin [llength $over] [string trim [ps $macro_worst]]]
  set drivers {}
  foreach pin $over {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict incr drivers [get_property [$driver instance] ref_name]
    }
  }
  if {[dict size $drivers]} {
    puts "       pins over the limit by the cell that drives them: [join [lmap {master count} $drivers {format "%s %d" $master $count}] {, }]"
  }
  if {[llength $over]} {
    lappend failures "$mode: [llength $over] register clock pins over [string trim [ps $slew_limit]] ps, worst [string trim [ps $worst]] ps at $worst_pin"
  }
}

# tree cells by level, and fanout of every clock net
puts ""
puts "clock tree cells by level from the clock port, and clock nets over a fanout of $fanout_limit"
foreach clock $clocks {
  set front [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  if {![llength $front]} {
    fail "no net at the source of $clock"
  }
  set level 0
  set nets 0
  set heavy {}
  set largest 0
  while {[llength $front]} {
    incr level
    set next {}
    set cells {}
    foreach net $front {
      incr nets
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set fanout [llength $loads]
      set largest [expr {max($largest, $fanout)}]
      if {$fanout > $fanout_limit} {
        lappend heavy "[get_full_name $net] ($fanout)"
      }
      foreach load $loads {
        set cell [$load instance]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set driven [get_nets -quiet -of_objects $output]
          if {[llength $driven] && [sta::is_clock $output]} {
            dict incr cells [get_property $cell ref_name]
            lappend next {*}$driven
          }
        }
      }
    }
    if {[dict size $cells]} {
      set counts [lmap {master count} $cells {format "%s x%d" $master $count}]
      puts [format "%-9s level %2d: %s" $clock $level [join [lsort $counts] ", "]]
    }
    set front $next
    if {$level > 64} {
      fail "$clock: the tree is deeper than 64 levels, or loops"
    }
  }
  puts [format "%-9s %d clock nets, largest fanout %d, %d over %d" $clock $nets $largest [llength $heavy] $fanout_limit]
  foreach net [lrange $heavy 0 9] {
    puts "  fanout over $fanout_limit: $net"
  }
  if {[llength $heavy]} {
    lappend failures "$clock: [llength $heavy] clock nets with a fanout over $fanout_limit, largest $largest"
  }
}

puts ""
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "check_clock_tree: FAIL  [llength $failures] problems"
  exit 1
}
puts "check_clock_tree: PASS"
exit 0
