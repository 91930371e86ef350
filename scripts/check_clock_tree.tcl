# a release's constraints may stand in a folder of their own
set ::constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set ::constraints_dir $::env(CONSTRAINTS_DIR)
}

if {![info exists ::env(CLOCK_REPORT)] || $::env(CLOCK_REPORT) eq ""} {
  error "CLOCK_REPORT names no report file"
}
set report [open $::env(CLOCK_REPORT) w]
set folder [file dirname $::env(CLOCK_REPORT)]
set problems {}

proc say {{line ""}} {
  puts $line
  puts $::report $line
}

proc finish {} {
  say ""
  foreach problem $::problems {
    say "FAIL  $problem"
  }
  if {[llength $::problems]} {
    say "check_clock_tree: FAIL  [llength $::problems] problems"
    close $::report
    exit 1
  }
  say "check_clock_tree: PASS"
  close $::report
  exit 0
}

proc stop {message} {
  lappend ::problems $message
  finish
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc ps {value} {
  format %.0f [expr {$value * 1000.0}]
}

proc ff {value} {
  format %.2f [expr {$value * 1000.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc driver_of {pin} {
  if {[get_property $pin direction] eq "output"} {
    set cell [$pin instance]
    return "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [$driver instance]
    return "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return "port [get_full_name $port]"
  }
  return "no driver"
}

# latest arrival of the clock's rising edge at a pin
proc arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.eE]+):([-0-9.eE]+)} [string trim $line] -> name early late] && $name eq $clock} {
      return $late
    }
  }
  stop "$scene: no rising $clock edge at [get_full_name $pin]: $text"
}

# capacitances of a net in one scene: pins, wire and total, the larger of rise and fall
proc net_capacitance {scene net} {
  with_output_to_variable text {report_net -scene $scene -digits 6 $net}
  set number {([0-9.]+)(?:-([0-9.]+))?}
  foreach kind {Pin Wire Total} {
    if {![regexp "\n *$kind capacitance: $number *\n" $text -> low high]} {
      stop "unread $kind capacitance of [get_full_name $net] in $scene: $text"
    }
    lappend found [expr {$high eq "" ? $low : max($low, $high)}]
  }
  return $found
}

# database and libraries
set database [readable [setting CLOCK_DB]]
read_db $database
set corners {slow typical fast}
foreach corner $corners {
  set name [string toupper $corner]
  set libraries($corner) [setting ${name}_LIBS]
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  foreach file $libraries($corner) {
    read_liberty [readable $file]
  }
  set masters($corner) {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      foreach lib_cell [get_lib_cells -quiet [get_name $library]/*] {
        dict set masters($corner) [get_name $lib_cell] 1
      }
    }
  }
  set spef($corner) [readable [setting CLOCK_SPEF_$name]]
}

# every macro and every timed cell of the layout in the libraries of each corner
set used {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  dict set used [$master getName] [$master isBlock]
}
dict for {master block} $used {
  set present [lmap corner $corners {dict exists $masters($corner) $master}]
  if {($block || 1 in $present) && 0 in $present} {
    stop "no [lindex $corners [lsearch $present 0]] Liberty for $master"
  }
}

# constraints by mode
# derates are set to 1 after the constraints, so that arrivals and skew are the tree's own delays
set modes {func shift}
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  source [readable $::constraints_dir/$mode.sdc]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# extracted parasitics, each corner's file with its own libraries
# a warning while reading means that the file was extracted from another layout
foreach corner $corners {
  with_output_to_variable text {read_spef -name $corner $spef($corner)}
  set warnings {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      lappend warnings $line
    } elseif {![regexp {^\[INFO LPN-0001\] read_spef: } $line]} {
      stop "$corner: unread line while reading $spef($corner): $line"
    }
  }
  if {[llength $warnings]} {
    lappend problems "$corner: [llength $warnings] warnings reading $spef($corner), first [lindex $warnings 0]"
  }
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
}

say "database $database"
foreach corner $corners {
  say "parasitics $corner $spef($corner)"
}

# clocks and clock transition limits, as the constraints were read
foreach mode $modes {
  set_mode $mode
  set written [file join $folder constraints_$mode.sdc]
  write_sdc $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text " " text
  set ports($mode) {}
  foreach line [split $text "\n"] {
    if {[string match "create_generated_clock*" $line]} {
      stop "$mode: generated clocks are not handled: $line"
    } elseif {[string match "create_clock*" $line]} {
      if {![regexp {^create_clock -name (\S+) -period [0-9.]+(?: -waveform \{([0-9.]+) [0-9.]+\})?(?: \[get_ports \{(\S+)\}\])?$} \
          $line -> clock rise port]} {
        stop "$mode: unread clock in the constraints: $line"
      }
      if {$port ne ""} {
        dict set ports($mode) $clock $port
        set edge($mode,$clock) [expr {$rise eq "" ? 0.0 : $rise}]
      }
    } elseif {[string match "set_max_transition*get_clocks*" $line]} {
      if {![regexp {^set_max_transition ((?:-\S+ )*)([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> options value names]} {
        stop "$mode: unread transition limit in the constraints: $line"
      }
      if {"-data_path" in $options} {
        continue
      }
      foreach clock $names {
        if {![info exists limit($mode,$clock)] || $value < $limit($mode,$clock)} {
          set limit($mode,$clock) $value
        }
      }
    } elseif {[string match "set_timing_derate*" $line]} {
      if {![regexp {^set_timing_derate (?:-\S+ )*([0-9.]+)$} $line -> value]} {
        stop "$mode: unread derate: $line"
      }
      if {$value != 1.0} {
        stop "$mode: derate $value left in place: $line"
      }
    }
  }
  if {![dict size $ports($mode)]} {
    stop "$mode: no clock on a port"
  }
  set timed [lsort [lmap clock [all_clocks] {if {[get_property $clock is_virtual]} continue; get_name $clock}]]
  if {$timed ne [lsort [dict keys $ports($mode)]]} {
    stop "$mode: the timer has clocks $timed, the written constraints [dict keys $ports($mode)]"
  }
}

say ""
say "clock transition limits from the constraints, ps"
say [format "%-9s %-6s %5s" clock mode limit]
foreach mode $modes {
  dict for {clock port} $ports($mode) {
    if {[info exists limit($mode,$clock)]} {
      say [format "%-9s %-6s %5s" $clock $mode [ps $limit($mode,$clock)]]
    } else {
      say [format "%-9s %-6s %5s" $clock $mode none]
      lappend problems "$mode: $clock has no set_max_transition -clock_path"
    }
  }
}

# clock network from each port to the sinks
# every cell with a clock on an output passes the clock on, and each of its pins belongs to the tree
set fanout_limit 8
set network_nets {}
foreach mode $modes {
  set_mode $mode
  dict for {clock port} $ports($mode) {
    set port_pin [get_ports $port]
    set found [dict create $port_pin port]
    set front [get_nets -of_objects $port_pin]
    set visited {}
    set level 0
    set level_lines {}
    set heavy {}
    set largest 0
    while {[llength $front]} {
      incr level
      if {$level > 64} {
        stop "$mode: the $clock tree is deeper than 64 levels, or loops"
      }
      set next {}
      set cells {}
      foreach net $front {
        if {[dict exists $visited $net]} {
          continue
        }
        dict set visited $net 1
        dict set network_nets $net 1
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set fanout [llength $loads]
        set largest [expr {max($largest, $fanout)}]
        if {$fanout > $fanout_limit} {
          lappend heavy "[get_full_name $net] ($fanout)"
        }
        foreach load $loads {
          set cell [$load instance]
          set outputs {}
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              lappend outputs $output
            }
          }
          if {[llength $outputs]} {
            if {[get_property $cell is_clock_gate]} {
              set kind gate
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
              set kind buffer
            } else {
              set kind other
            }
            dict set found $load $kind
            foreach output $outputs {
              dict set found $output $kind
              lappend next {*}[get_nets -quiet -of_objects $output]
            }
            dict incr cells [get_property $cell ref_name]
          } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            dict set found $load macro
          } elseif {[get_property $load is_register_clock]} {
            dict set found $load register
          } else {
            dict set found $load data
          }
        }
      }
      if {[dict size $cells]} {
        set counts [lmap {master count} $cells {format "%s x%d" $master $count}]
        lappend level_lines [format "%-9s level %2d: %s" $clock $level [join [lsort $counts] ", "]]
      }
      set front $next
    }
    set network($mode,$clock) $found
    set kinds {}
    dict for {pin kind} $found {
      dict lappend kinds $kind $pin
    }
    set by_kind($mode,$clock) $kinds
    set levels($mode,$clock) $level_lines
    set tree($mode,$clock) [list [dict size $visited] $largest $heavy]
    if {![dict exists $kinds register]} {
      stop "$mode: $clock reaches no register"
    }
    if {[llength $heavy]} {
      lappend problems "$mode: $clock has [llength $heavy] clock nets with a fanout over $fanout_limit, largest $largest"
    }
  }
}

say ""
say "clock network pins by kind, and nets over a fanout of $fanout_limit"
say [format "%-9s %-6s %5s %5s %5s %7s %6s %6s %9s %6s %5s %7s %5s" \
  clock mode nets pins port buffers gates others registers macros data fanout over]
foreach mode $modes {
  dict for {clock port} $ports($mode) {
    set kinds $by_kind($mode,$clock)
    set counts {}
    foreach kind {port buffer gate other register macro data} {
      lappend counts [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    }
    lassign $tree($mode,$clock) nets largest heavy
    say [format "%-9s %-6s %5d %5d %5d %7d %6d %6d %9d %6d %5d %7d %5d" \
      $clock $mode $nets [dict size $network($mode,$clock)] {*}$counts $largest [llength $heavy]]
  }
}
foreach mode $modes {
  dict for {clock port} $ports($mode) {
    foreach net [lrange [lindex $tree($mode,$clock) 2] 0 9] {
      say "  $mode $clock fanout over $fanout_limit: $net"
    }
  }
}

# parasitics on every clock net at every corner
# a net that a file lacks keeps no parasitics, and report_parasitic_annotation looks at the first scene alone,
# so the wire capacitance of every clock net is read in each scene as well
say ""
say "clock nets without wire capacitance from the parasitics"
say [format "%-14s %5s %12s" scene nets unannotated]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set bare {}
    foreach net [dict keys $network_nets] {
      lassign [net_capacitance $scene $net] pins wire total
      if {$wire <= 0.0} {
        lappend bare [get_full_name $net]
      }
    }
    say [format "%-14s %5d %12d" $scene [dict size $network_nets] [llength $bare]]
    foreach net [lrange $bare 0 9] {
      say "  $scene no parasitics: $net"
    }
    if {[llength $bare]} {
      lappend problems "$scene: [llength $bare] clock nets have no parasitics from $spef($corner)"
    }
  }
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line]} {
    continue
  } elseif {[regexp {^ +(\S+)$} $line -> name]} {
    lappend unannotated $name
  } else {
    stop "unread line of the annotation report: $line"
  }
}
set driver_names {}
foreach mode $modes {
  dict for {clock port} $ports($mode) {
    dict for {pin kind} $network($mode,$clock) {
      if {$kind eq "port" || [get_property $pin direction] eq "output"} {
        dict set driver_names [get_full_name $pin] 1
      }
    }
  }
}
set partial [lmap name $unannotated {if {![dict exists $driver_names $name]} continue; set name}]
if {[llength $partial]} {
  lappend problems "clock nets wholly or partly without parasitics, by driver: [join [lrange $partial 0 9] {, }]"
}

# input capacitance of the clock ports
say ""
say "clock port input capacitance, fF"
say [format "%-9s %-9s %-8s %7s %7s %7s" clock port corner pins wire total]
dict for {clock port} $ports([lindex $modes 0]) {
  foreach corner $corners {
    lassign [net_capacitance [lindex $modes 0]_$corner [get_nets -of_objects [get_ports $port]]] pins wire total
    say [format "%-9s %-9s %-8s %7s %7s %7s" $clock $port $corner [ff $pins] [ff $wire] [ff $total]]
  }
}

# slew at every pin of the clock network, the worse of rise and fall
set slew_pattern {\^ [-0-9.eE]+:([-0-9.eE]+) v [-0-9.eE]+:([-0-9.eE]+)\s*$}
set row_pattern {^(\S+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) \(VIOLATED\)$}
set listings {}
say ""
say "slew on the clock network, ps"
say [format "%-9s %-6s %-8s %5s %5s %5s %5s  %s" clock mode corner pins limit worst over "worst pin"]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set over_here {}
    dict for {clock port} $ports($mode) {
      set worst -1.0
      set worst_pin ""
      set over {}
      dict for {pin kind} $network($mode,$clock) {
        with_output_to_variable text {report_slews -scenes $scene -digits 6 $pin}
        if {![regexp $slew_pattern $text -> rise fall]} {
          stop "$scene: unread slew at [get_full_name $pin]: $text"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {[info exists limit($mode,$clock)] && $slew > $limit($mode,$clock)} {
          lappend over [list $slew $pin]
          dict set over_here [get_full_name $pin] 1
        }
      }
      set shown [expr {[info exists limit($mode,$clock)] ? [ps $limit($mode,$clock)] : "none"}]
      say [format "%-9s %-6s %-8s %5d %5s %5s %5d  %s" $clock $mode $corner [dict size $network($mode,$clock)] \
        $shown [ps $worst] [llength $over] $worst_pin]
      if {[llength $over]} {
        lappend problems "$clock $mode $corner: [llength $over] clock pins over $shown ps, worst [ps $worst] ps at $worst_pin"
        set rows {}
        foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
          lassign $item slew pin
          lappend rows [format "  %5s  %-60s %s" [ps $slew] [get_full_name $pin] [driver_of $pin]]
        }
        set heading "pins over the limit, $clock $mode $corner, [llength $rows] of [llength $over]"
        if {[info exists listed($clock,$corner)] && [lindex $listed($clock,$corner) 1] eq $rows} {
          lappend listings "$heading, as in [lindex $listed($clock,$corner) 0]" {}
        } else {
          set listed($clock,$corner) [list $mode $rows]
          lappend listings $heading $rows
        }
      }
    }

    # the timer's own limit check must flag the same clock pins
    with_output_to_variable text {report_check_types -max_slew -violators -scenes $scene -digits 6 -no_line_splits}
    set flagged {}
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin +Limit +Slew +Slack$} $line]} {
        continue
      }
      if {![regexp $row_pattern $line -> name]} {
        stop "$scene: unread line of the timer's slew check: $line"
      }
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      if {[llength $pin] != 1} {
        set pin [get_ports -quiet $pattern]
      }
      if {[dict exists $over_here $name] || ([llength $pin] == 1 && [sta::is_clock $pin])} {
        dict set flagged $name 1
      }
    }
    set missed [lmap name [dict keys $flagged] {if {[dict exists $over_here $name]} continue; set name}]
    set extra [lmap name [dict keys $over_here] {if {[dict exists $flagged $name]} continue; set name}]
    if {[llength $missed] || [llength $extra]} {
      lappend problems "$scene: the timer flags [llength $missed] clock pins that this check passes and passes\
        [llength $extra] that it flags: [join [lrange [concat $missed $extra] 0 9] {, }]"
    }
  }
}
foreach {heading rows} $listings {
  say ""
  say $heading
  if {[llength $rows]} {
    say [format "  %5s  %-60s %s" ps pin "driven by"]
  }
  foreach row $rows {
    say $row
  }
}

# insertion delay of the rising edge at register and macro clock pins, and skew at registers
say ""
say "insertion delay of the rising edge, ps: min, mean and max at registers, their skew, and the same at macros"
say [format "%-9s %-6s %-8s %9s %5s %5s %5s %5s  %6s %5s %5s %5s" \
  clock mode corner registers min mean max skew macros min mean max]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    dict for {clock port} $ports($mode) {
      set kinds $by_kind($mode,$clock)
      set times [lmap pin [dict get $kinds register] {expr {[arrival $scene $clock $pin] - $edge($mode,$clock)}}]
      lassign [summary $times] low mean high
      set line [format "%-9s %-6s %-8s %9d %5s %5s %5s %5s" $clock $mode $corner [llength $times] \
        [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
      if {[dict exists $kinds macro]} {
        set times [lmap pin [dict get $kinds macro] {expr {[arrival $scene $clock $pin] - $edge($mode,$clock)}}]
        lassign [summary $times] low mean high
        append line [format "  %6d %5s %5s %5s" [llength $times] [ps $low] [ps $mean] [ps $high]]
      } else {
        append line [format "  %6d" 0]
      }
      say $line
    }
  }
}

# spare flops, clocked for shifting only, apart from the functional registers
set spares 0
foreach mode $modes {
  dict for {clock port} $ports($mode) {
    foreach pin [dict get $by_kind($mode,$clock) register] {
      incr spares [string match spare_* [get_full_name $pin]]
    }
  }
}
if {$spares} {
  say ""
  say "insertion delay of the rising edge, ps: functional registers and spare flops (spare_*) apart"
  say [format "%-9s %-6s %-8s %11s %5s %5s %5s %5s  %6s %5s %5s %5s" \
    clock mode corner functional min mean max skew spares min mean max]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      dict for {clock port} $ports($mode) {
        set functional {}
        set spare {}
        foreach pin [dict get $by_kind($mode,$clock) register] {
          set time [expr {[arrival $scene $clock $pin] - $edge($mode,$clock)}]
          if {[string match spare_* [get_full_name $pin]]} {
            lappend spare $time
          } else {
            lappend functional $time
          }
        }
        lassign [summary $functional] low mean high
        set line [format "%-9s %-6s %-8s %11d %5s %5s %5s %5s" $clock $mode $corner [llength $functional] \
          [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
        if {[llength $spare]} {
          lassign [summary $spare] low mean high
          append line [format "  %6d %5s %5s %5s" [llength $spare] [ps $low] [ps $mean] [ps $high]]
        } else {
          append line [format "  %6d" 0]
        }
        say $line
      }
    }
  }
}

# tree cells by level from the clock port
say ""
say "clock tree cells by level from the clock port"
set first [lindex $modes 0]
foreach mode $modes {
  say "$mode:"
  dict for {clock port} $ports($mode) {
    if {$mode ne $first && [dict exists $ports($first) $clock] && $levels($mode,$clock) eq $levels($first,$clock)} {
      say "$clock as in $first"
      continue
    }
    foreach line $levels($mode,$clock) {
      say $line
    }
  }
}

finish
