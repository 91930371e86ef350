source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)

# both modes' paths, as in the flow: scan_en and test_mode free
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_slew.tcl

# extracted parasitics, with capacitance scaled as sign-off does for its slow and fast corners
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(ECO_DIR)/$name.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py --spef $nominal --capacitance $factor --out $::env(ECO_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(ECO_DIR)/${name}_$corner.spef
  }
}

# worst hold at each kind of memory input, setup, and clock transition
proc eco_report {title} {
  set report [open $::env(ECO_REPORT) a]
  puts $report "$title"
  puts $report [format "  setup wns, slow        %7.3f ns" [worst_slack -max -corner slow]]
  puts $report [format "  hold wns, fast         %7.3f ns" [worst_slack -min -corner fast]]
  foreach {kind pattern} {address A_ADDR* data A_DIN* "byte mask" A_BM* "memory enable" A_MEN "write enable" A_WEN \
      "read enable" A_REN} {
    set worst 1e9
    set where ""
    foreach macro [get_cells -filter "is_memory == 1" *] {
      foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input && name =~ $pattern"] {
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
          set worst $slack
          set where [get_full_name $pin]
        }
      }
    }
    if {$where eq ""} {
      puts $report [format "  hold, memory %-13s no timed pin" $kind]
    } else {
      puts $report [format "  hold, memory %-13s %7.3f ns at %s" $kind $worst $where]
    }
  }
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.150} {
        incr over
      }
    }
  }
  puts $report [format "  clock transition, slow %7.3f ns worst, %d pins over 0.150 ns" $worst $over]
  close $report
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

file delete $::env(ECO_REPORT)
read_extracted before
eco_report "before the ECO, on the routed layout"

# edits on the placed cells
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]

# load and transition on the scaled parasitics, where a release asks for it
# The flow's repairs before routing see estimated, unscaled wires, and a macro output came out 4% over its 64 fF limit
# at sign-off's slow corner (run release-1.6-1).
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) eq "1"} {
  repair_design
}
repair_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW_AIM)] ? $::env(ECO_CLOCK_SLEW_AIM) : 0.140}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched {}
set pins_after [net_pins]
set places_after [cell_places]
dict for {net names} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $names} {
    dict set touched $net 1
  }
}
dict for {inst place} $places_after {
  if {[dict exists $places_before $inst] && [dict get $places_before $inst] ne $place} {
    foreach term [[[ord::get_db_block] findInst $inst] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set block [ord::get_db_block]
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# decoupling cells again, then the router
source flow/decap.tcl
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

# antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted after
eco_report "after the ECO"
write_db $::env(ECO_OUTPUT)
