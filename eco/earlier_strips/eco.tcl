source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EARLIER_INPUT)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the edit: the load-rise mask at the full-match terms (edit_mask.tcl), or copies of the 14 registers' data cones
# (edit_cones.tcl), each with the objects that a script found in the netlists
set method $::env(EARLIER_METHOD)
if {$method ni {mask cones}} {
  error "earlier_strips: no edit method $method"
}
source $::env(EARLIER_EDIT_OBJECTS)

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::fanout_limit 8
set ::created {}
set ::removed {}
set ::report_file $::env(EARLIER_REPORT)
file delete $::report_file

proc note {line} {
  puts "earlier_strips: $line"
  set report [open $::report_file a]
  puts $report $line
  close $report
}

proc stop {line} {
  note "stop: $line"
  error "earlier_strips: $line"
}

# bus brackets in a flat name are escaped in the database, as the netlist reader stores them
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
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_inst {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    stop "no cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    stop "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    stop "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop "[[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc loads {net} {
  set result {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend result $term
    }
  }
  return $result
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc micron {value} {
  return [format %.1f [expr {$value / double([$::block getDbUnitsPerMicron])}]]
}

# worst slack of the paths between two pin sets, or "none"
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(EARLIER_DIR)/$name.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py --spef $nominal --capacitance $factor --out $::env(EARLIER_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(EARLIER_DIR)/${name}_$corner.spef
  }
}

# the frame decision's registers: the scheduler's frame_shown, UNDERRUN's status bit and the column reader's first
# read; the paths through the terms, and from drum_tick, which only gates the decision
proc decision_ends {} {
  set ends {}
  foreach pattern {u_scheduler.frame_shown$* u_control_registers.status\[0\]$* u_column_reader.read_enable\[0\]$*
    u_column_reader.read_enable\[4\]$* u_column_reader.read_half$* u_column_reader.read_address*} {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend ends $pin
    }
  }
  if {[llength $ends] != 14} {
    stop "[llength $ends] frame-decision registers found, not 14"
  }
  return $ends
}

proc timing_figures {title} {
  set ends [decision_ends]
  note "$title"
  note [format "  setup wns, slow                      %7.3f ns" [worst_slack -max -corner slow]]
  note [format "  hold wns, fast                       %7.3f ns" [worst_slack -min -corner fast]]
  note "  registers to the frame decision      [path_slack -from [all_registers -clock_pins] -to $ends -path_delay max] ns\
    setup, [path_slack -from [all_registers -clock_pins] -to $ends -path_delay min] ns hold"
  note "  drum_tick to the frame decision      [path_slack -from [get_ports drum_tick] -to $ends -path_delay max] ns\
    setup, [path_slack -from [get_ports drum_tick] -to $ends -path_delay min] ns hold"
  if {[info exists ::mask_terms]} {
    foreach {half net polarity driver pin loads} $::mask_terms {
      note "  through full_match\[$half\] ($driver/$pin)  [path_slack -through [get_pins [escaped $driver]/$pin] \
        -path_delay max] ns setup"
    }
  }
  set outputs [get_ports drv_*]
  note "  driver bus outputs                   [path_slack -from [all_registers -clock_pins] -to $outputs -path_delay max] ns\
    setup, [path_slack -from [all_registers -clock_pins] -to $outputs -path_delay min] ns hold"
}

proc physical_counts {} {
  set counts {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

# release 1.1 as it stands
read_extracted before
timing_figures "release 1.1, extracted"
note "decap and filler before: [physical_counts]"
set released_nets {}
foreach net [$::block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend released_nets [$net getName]
  }
}
set places_before {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set places_before [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

# gaps for the new cells; every release 1.1 cell stays where it is
remove_fillers
global_route -start_incremental
set statuses {}
foreach inst [$::block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

source eco/earlier_strips/edit_$method.tcl

foreach inst $created {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $created {
  note "placed: [$inst getName] [[$inst getMaster] getName] at [micron [lindex [centre $inst] 0]]\
    [micron [lindex [centre $inst] 1]] um"
}

# every release 1.1 cell where it was
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
set moved 0
dict for {name place} $places_before {
  set inst [$::block findInst $name]
  if {$name in $::removed} {
    continue
  }
  if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
note "placement: [llength $created] cells added, [llength $::removed] release 1.1 cells removed as listed,\
  $moved others moved or removed"
if {$moved} {
  stop "$moved release 1.1 cells moved"
}

# wires of every net that changed
set touched {}
foreach inst $created {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "routing: [dict size $touched] nets touched, $destroyed of them had wires"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(EARLIER_DIR)/route_drc_1.rpt -verbose 1

# timing repair on the extracted new wires, touching new cells and new nets only
read_extracted routed
timing_figures "after the first route, before repair"
# release 1.1 cells and nets are left alone, so that the repair cannot pad release 1.1 paths that meet hold
set_dont_touch [get_cells -quiet [lmap name [dict keys $statuses] {escaped $name}]]
set_dont_touch [get_nets -quiet [lmap name $released_nets {escaped $name}]]
remove_fillers
global_route -start_incremental
set before_repair {}
foreach inst [$::block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(EARLIER_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin 0
foreach inst [$::block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
unset_dont_touch [get_cells -quiet [lmap name [dict keys $statuses] {escaped $name}]]
unset_dont_touch [get_nets -quiet [lmap name $released_nets {escaped $name}]]
note "repair: [expr {[llength [$::block getInsts]] - [dict size $before_repair]}] buffers added"
set destroyed 0
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set fresh 0
  foreach term [$net getITerms] {
    if {![dict exists $before_repair [[$term getInst] getName]]} {
      set fresh 1
    }
  }
  if {$fresh && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "repair routing: $destroyed nets rerouted"
global_connect
global_route -end_incremental

# decoupling cells again, then the router and antennas
source flow/decap.tcl
detailed_route -output_drc $::env(EARLIER_DIR)/route_drc_2.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(EARLIER_DIR)/route_drc_2.rpt -verbose 1
}
check_antennas -report_file $::env(EARLIER_DIR)/antennas.log
if {![design_is_routed]} {
  stop "nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set moved 0
dict for {name place} $places_before {
  set inst [$::block findInst $name]
  if {$name in $::removed} {
    continue
  }
  if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
set added 0
foreach inst [$::block getInsts] {
  if {![dict exists $statuses [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
note "final: $added cells added, decap and fill aside, [llength $::removed] removed as listed, $moved release 1.1\
  cells moved or removed otherwise"
note "decap and filler after: [physical_counts]"
read_extracted after
timing_figures "release 1.2, extracted"
if {$moved} {
  stop "$moved release 1.1 cells moved"
}
write_db $::env(EARLIER_OUTPUT)
if {[info exists ::env(EARLIER_NETLIST)]} {
  write_verilog $::env(EARLIER_NETLIST)
}
