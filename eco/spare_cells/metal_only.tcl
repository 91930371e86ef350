source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_INPUT)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::block [ord::get_db_block]
set ::report_file $::env(METAL_REPORT)
file delete $::report_file
set ::touched {}
set ::paths {}

proc note {line} {
  puts "metal_only: $line"
  set report [open $::report_file a]
  puts $report $line
  close $report
}

proc stop {line} {
  note "stop: $line"
  error "metal_only: $line"
}

# bus brackets in a flat name are escaped in the database and in the timer's queries
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    stop "no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop "[[$inst getMaster] getName] has no pin $pin"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc loads {net} {
  set result {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend result $term
    }
  }
  return $result
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

proc micron {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return none
  }
  return [$net getName]
}

# edits for the change script: pins of existing instances onto other nets, and new nets
# dont_touch is lifted only for the one pin, since the spares carry it
proc reconnect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$term getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      dict set ::touched [$other getName] 1
      dict set held_nets [$other getName] [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch [dict get $held_nets [$other getName]]
    }
  }
  $inst setDoNotTouch $held
  note "rewire: [$inst getName]/$pin from [net_name $old] to [net_name $net]"
}

proc new_net {name} {
  if {[$::block findNet [escaped $name]] ne "NULL"} {
    stop "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  note "new net: $name"
  return $net
}

# paths that the change script names, timed before and after; each endpoint option takes one pin name
proc timed_path {label args} {
  lappend ::paths $label $args
}

proc path_slack {spec delay} {
  set arguments {}
  foreach {option name} $spec {
    set pins [get_pins -quiet [escaped $name]]
    if {[llength $pins] == 0} {
      return none
    }
    lappend arguments $option $pins
  }
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(METAL_DIR)/$name.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py --spef $nominal --capacitance $factor --out $::env(METAL_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(METAL_DIR)/${name}_$corner.spef
  }
}

proc timing_figures {} {
  set figures [list "worst of the design" [format %.3f [worst_slack -max -corner slow]] \
    [format %.3f [worst_slack -min -corner fast]]]
  foreach {label spec} $::paths {
    lappend figures $label [path_slack $spec max] [path_slack $spec min]
  }
  return $figures
}

proc placements {} {
  set result {}
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $result
}

# cells with signal pins of which none is connected; sign-off counts such a cell as removed
proc open_cells {} {
  set result {}
  foreach inst [$::block getInsts] {
    set signals 0
    set connected 0
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
        incr signals
        if {[$term getNet] ne "NULL"} {
          incr connected
        }
      }
    }
    if {$signals && !$connected} {
      dict set result [$inst getName] 1
    }
  }
  return $result
}

proc connections {} {
  set result {}
  foreach net [$::block getNets] {
    set pins [lmap term [$net getITerms] {term_name $term}]
    lappend pins {*}[lmap port [$net getBTerms] {$port getName}]
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc shape_name {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  if {[$box getTechVia] ne "NULL"} {
    return [[$box getTechVia] getName]
  }
  return [[$box getBlockVia] getName]
}

# every net's wires as a sorted list of shapes, the supplies' special wires included
proc wiring {} {
  set result {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set items [odb::dbWireShapeItr]
      $items begin $wire
      while {[$items next $shape]} {
        lappend shapes "[shape_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        lappend shapes "[shape_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set result [$net getName] [lsort $shapes]
  }
  return $result
}

proc compare_placements {before stage} {
  set after [placements]
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend faults "$name changed from {$place} to {[dict get $after $name]}"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added ($place)"
    }
  }
  foreach fault [lrange $faults 0 19] {
    note "  instance $fault"
  }
  if {[llength $faults]} {
    stop "[llength $faults] instances added, removed, moved, flipped, resized or set otherwise $stage"
  }
  note "instances $stage: [dict size $after], none added, removed, moved, flipped or resized"
}

# the change script finds its objects and names its paths; it edits only when rewire is called
source $::env(METAL_EDIT)
if {[info procs rewire] eq ""} {
  stop "$::env(METAL_EDIT) defines no proc rewire"
}

read_extracted before
set timing_before [timing_figures]
set places_before [placements]
set connections_before [connections]
set wiring_before [wiring]
set open_before [open_cells]
note "start: [dict size $places_before] instances, [dict size $connections_before] nets"

global_route -start_incremental
rewire
compare_placements $places_before "after the edit"
set opened {}
foreach name [dict keys [open_cells]] {
  if {![dict exists $open_before $name]} {
    lappend opened $name
  }
}
if {[llength $opened]} {
  stop "the edit leaves every signal pin of [lsort $opened] open"
}

# nets whose pins changed, also by an edit that went round the procs above
set connections_after [connections]
dict for {name pins} $connections_after {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set ::touched $name 1
  }
}
dict for {name pins} $connections_before {
  if {![dict exists $connections_after $name]} {
    dict set ::touched $name 1
  }
}
set destroyed 0
dict for {name value} $::touched {
  set net [$::block findNet [escaped $name]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "touched nets: [dict size $::touched], $destroyed of them had wires: [lsort [dict keys $::touched]]"
global_route -end_incremental

# the router's antenna cure by metal bridges alone, then at most two rounds of bridges on what is left
detailed_route -bridge_antennas -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 1
set antennas [check_antennas]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  note "antennas: $antennas violations after route $round, bridged again"
  repair_antennas -jumper_only
  detailed_route -bridge_antennas -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 1
  set antennas [check_antennas]
}
check_antennas -report_file $::env(METAL_DIR)/antennas.log
note "antennas: $antennas violations left"
if {![design_is_routed]} {
  stop "nets left unrouted"
}
compare_placements $places_before "after routing"

# wires of nets that the edit did not touch, which the router may have moved to make way
set wiring_after [wiring]
foreach name [lsort [dict keys $::touched]] {
  set before [expr {[dict exists $wiring_before $name] ? [llength [dict get $wiring_before $name]] : "no"}]
  set after [expr {[dict exists $wiring_after $name] ? [llength [dict get $wiring_after $name]] : "no"}]
  note "  touched $name: $before shapes before, $after after"
}
set changed {}
dict for {name shapes} $wiring_after {
  if {[dict exists $::touched $name]} {
    continue
  }
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $shapes} {
    lappend changed $name
  }
}
note "other nets with changed wires: [llength $changed] of [expr {[dict size $wiring_after] - [dict size $::touched]}]"
foreach name [lrange [lsort $changed] 0 19] {
  set before [expr {[dict exists $wiring_before $name] ? [llength [dict get $wiring_before $name]] : 0}]
  note "  $name: $before shapes before, [llength [dict get $wiring_after $name]] after"
}
set listing [open $::env(METAL_DIR)/changed_wires.txt w]
puts $listing [join [lsort $changed] "\n"]
close $listing

read_extracted after
set timing_after [timing_figures]
note ""
note [format "%-48s %17s %17s" "slack on extracted parasitics, ns" "before" "after"]
note [format "%-48s %8s %8s %8s %8s" "" setup hold setup hold]
foreach {label setup hold} $timing_before {label_after setup_after hold_after} $timing_after {
  note [format "%-48s %8s %8s %8s %8s" $label $setup $hold $setup_after $hold_after]
}

write_db $::env(METAL_OUTPUT)
