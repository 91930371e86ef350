# a release's constraints may stand in a folder of their own
set ::constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set ::constraints_dir $::env(CONSTRAINTS_DIR)
}

proc fail {message} {
  puts "$::session_name: FAIL  $message"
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

proc ns {value} {
  format %.6f $value
}

# libraries and database, with every cell of the layout modelled
proc load_layout {libraries database} {
  foreach library $libraries {
    read_liberty [need_file $library]
  }
  read_db [need_file $database]
  set unmodelled {}
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
      dict incr unmodelled [get_property $cell ref_name]
    }
  }
  if {[dict size $unmodelled]} {
    fail "no Liberty for [join [dict keys $unmodelled] {, }]"
  }
}

# a warning while reading means that the file was extracted from another layout
proc read_parasitics {path args} {
  with_output_to_variable text {read_spef {*}$args [need_file $path]}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      fail "reading $path: $line"
    }
  }
}

# constraints of one mode on the parasitics already read
# The SPEF is read again once the port loads are set, as sign-off reads it. An output delay against a reference pin
# is set against the ideal edge less that pin's arrival on the data path's side, as sign-off times it, and the
# arrival is taken from the extracted wires, so that a bounded file read later leaves the chip's budget in place.
proc constrain {mode spef hook} {
  set ::output_delays {}
  rename set_output_delay set_output_delay_now
  proc set_output_delay {args} {
    lappend ::output_delays $args
  }
  set ::clock_tree_built 1
  source [need_file $::constraints_dir/$mode.sdc]
  rename set_output_delay {}
  rename set_output_delay_now set_output_delay
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  if {$hook ne ""} {
    source [need_file $hook]
  }
  foreach call $::output_delays {
    set at [lsearch -exact $call -reference_pin]
    if {$at < 0} {
      set_output_delay {*}$call
      continue
    }
    set pin [lindex $call $at+1]
    set call [lreplace $call $at $at+1]
    set at [lsearch -exact $call -clock]
    if {$at < 0 || "-clock_fall" in $call} {
      fail "output delay against [get_full_name $pin] without a rising clock edge: $call"
    }
    set clock [get_clocks [lindex $call $at+1]]
    set options [lrange $call 0 end-2]
    lassign [lrange $call end-1 end] value ports
    foreach side {max min} {
      if {"-$side" in $options} {
        set_output_delay {*}$options [expr {$value - [reference_arrival $pin $clock $side]}] $ports
      } elseif {"-max" ni $options && "-min" ni $options} {
        set_output_delay {*}$options -$side [expr {$value - [reference_arrival $pin $clock $side]}] $ports
      }
    }
  }
}

proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set name [get_name $clock]
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $name] $text -> early late]} {
    fail "no $name arrival at the reference pin [get_full_name $pin]"
  }
  expr {($side eq "max" ? $late : $early) - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

proc unloaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

# every driver annotated, but for the spare gates' outputs, which have no net, and tie cells that a metal-only
# change left without loads, whose nets have no wire
proc check_annotation {label} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> open partial]} {
    fail "$label: unread annotation report: $annotation"
  }
  set listed 0
  set dangling 0
  foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [unloaded $pin]} {
      incr dangling
    }
  }
  if {$listed != $open} {
    fail "$label: annotation report lists $listed unannotated drivers, not $open"
  }
  set open [expr {$open - $dangling}]
  if {$open || $partial} {
    fail "$label: $open drivers unannotated and $partial partially annotated"
  }
}

# nets of each clock's network, from its port through every buffer and gate whose output carries the clock
proc clock_nets {} {
  set found {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set front {}
    foreach source [get_property $clock sources] {
      lappend front {*}[get_nets -quiet -of_objects $source]
    }
    set level 0
    while {[llength $front]} {
      if {[incr level] > 64} {
        fail "the [get_name $clock] network is deeper than 64 levels, or loops"
      }
      set next {}
      foreach net $front {
        if {[dict exists $found $net]} {
          continue
        }
        dict set found $net [get_name $clock]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              lappend next {*}[get_nets -quiet -of_objects $output]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}
