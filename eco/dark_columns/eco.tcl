source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DARK_INPUT)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the new registers and the fan-in cones of their data pins, copied gate for gate from the patched RTL as the
# release 1.0 synthesis script builds it (eco/dark_columns/cones.py)
source $::env(DARK_CONES)

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::fanout_limit 8
set ::created {}
set ::report_file $::env(DARK_REPORT)
file delete $::report_file

proc note {line} {
  puts "dark_columns: $line"
  set report [open $::report_file a]
  puts $report $line
  close $report
}

# bus brackets in a flat name are escaped in the database, as the netlist reader stores them
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "dark_columns: no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "dark_columns: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_inst {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "dark_columns: no cell $master"
  }
  set name [escaped $name]
  if {[$::block findInst $name] ne "NULL"} {
    error "dark_columns: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

# nets take a suffix, since a netlist cannot give a net and a cell one name
proc new_net {name} {
  set name ${name}_net
  if {[$::block findNet $name] ne "NULL"} {
    error "dark_columns: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "dark_columns: [[$inst getMaster] getName] has no pin $pin"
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

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# first driver that is not a buffer, for nets that must carry the same signal
proc source_of {net} {
  while 1 {
    set term [driver $net]
    if {$term eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
    set net [pin_net $inst A]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc micron {value} {
  return [format %.1f [expr {$value / double([$::block getDbUnitsPerMicron])}]]
}

# worst slack of the paths between two pin sets, or "none"
proc path_slack {from to delay} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(DARK_DIR)/$name.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py --spef $nominal --capacitance $factor --out $::env(DARK_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(DARK_DIR)/${name}_$corner.spef
  }
}

proc timing_figures {title} {
  note "$title"
  note [format "  setup wns, slow                   %7.3f ns" [worst_slack -max -corner slow]]
  note [format "  hold wns, fast                    %7.3f ns" [worst_slack -min -corner fast]]
  set crossing_from [get_pins u_register_port.held_addr*/CLK]
  set crossing_to [get_pins u_register_port.read_hold*/D]
  note "  crossing held_addr to read_hold   [path_slack $crossing_from $crossing_to max] ns setup, slow"
  set outputs [get_ports drv_*]
  note "  driver bus outputs                [path_slack [all_registers -clock_pins] $outputs max] ns setup,\
    [path_slack [all_registers -clock_pins] $outputs min] ns hold"
  set frame_start [get_pins u_scheduler.drv_frame_start*/CLK]
  set counters [get_pins -quiet u_dark_columns.*/D]
  if {[llength $counters]} {
    note "  tap drv_frame_start to the count  [path_slack $frame_start $counters max] ns setup,\
      [path_slack $frame_start $counters min] ns hold"
    note "  count to read_hold                [path_slack [get_pins u_dark_columns.*/CLK] $crossing_to max] ns setup"
    set new_ends [concat [get_pins u_dark_columns.*/D] [get_pins u_dark_columns.*/SCD]]
    note "  new registers' inputs             [path_slack [all_registers -clock_pins] $new_ends max] ns setup,\
      [path_slack [all_registers -clock_pins] $new_ends min] ns hold"
    note "  read_hold inputs                  [path_slack [all_registers -clock_pins] $crossing_to min] ns hold"
  }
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

# release 1.0 as it stands
read_extracted before
timing_figures "release 1.0, extracted"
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

# gaps for the new cells; every release 1.0 cell stays where it is
remove_fillers
global_route -start_incremental
set statuses {}
foreach inst [$::block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# cone nets: release 1.0 nets at the boundary, new nets inside
set seed {0 0}
set anchors 0
foreach {name kind object pin} $eco_boundary {
  if {$kind eq "register" && [$::block findInst $object] ne "NULL"} {
    set seed [list [expr {[lindex $seed 0] + [lindex [centre [instance $object]] 0]}] \
      [expr {[lindex $seed 1] + [lindex [centre [instance $object]] 1]}]]
    incr anchors
  }
}
set seed [list [expr {[lindex $seed 0] / $anchors}] [expr {[lindex $seed 1] / $anchors}]]
note "cone anchors: $anchors release 1.0 registers, centre at [micron [lindex $seed 0]] [micron [lindex $seed 1]] um"

# each release 1.0 signal reaches the new cells through a tap buffer beside its driver
set net_map {}
set taps 0
set tapped {}
proc tap {net name} {
  if {[dict exists $::tapped [$net getName]]} {
    return [dict get $::tapped [$net getName]]
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    lassign [centre [$source getInst]] x y
  } else {
    lassign [centre [[lindex [loads $net] 0] getInst]] x y
  }
  set buffer [new_inst sg13g2_buf_2 eco_dark_tap_$name $x $y]
  set tapped [new_net eco_dark_tap_$name]
  connect $buffer A $net
  connect $buffer X $tapped

  # a register already at the fanout limit hands its scan successor's SCD, which only shifting times, to the tap
  if {[llength [loads $net]] > $::fanout_limit} {
    set moved 0
    foreach term [loads $net] {
      if {[[$term getMTerm] getName] eq "SCD"} {
        set inst [$term getInst]
        $term disconnect
        connect $inst SCD $tapped
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "dark_columns: [$net getName] is at the fanout limit and has no scan load to hand over"
    }
    note "tap: [$net getName] hands the scan data of [$inst getName] to its tap"
  }
  incr ::taps
  dict set ::tapped [$net getName] $tapped
  return $tapped
}
foreach {name kind object pin} $eco_boundary {
  set label [regsub -all {[^A-Za-z0-9]+} [string trim $name \\] _]
  if {$kind eq "port"} {
    # the port's own input buffer drives the tap
    set loads [loads [$::block findNet $object]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      error "dark_columns: port $object has no single input buffer"
    }
    dict set net_map $name [tap [pin_net [[lindex $loads 0] getInst] X] $label]
  } elseif {[$::block findInst $object] ne "NULL"} {
    dict set net_map $name [tap [pin_net [instance $object] $pin] $label]
  }
}
note "taps: $taps release 1.0 signals buffered beside their drivers"

proc mapped {name} {
  global net_map
  if {![dict exists $net_map $name]} {
    dict set net_map $name [new_net eco_dark_cone_[dict size $net_map]]
  }
  return [dict get $net_map $name]
}

# new registers keep the patched RTL's names; scan twins, as everywhere in the block
set registers {}
foreach {name master pins} $eco_registers {
  set inst [new_inst $master $name {*}$seed]
  connect $inst D [mapped [dict get $pins D]]
  connect $inst Q [mapped [dict get $pins Q]]
  dict set net_map [dict get $pins Q] [pin_net $inst Q]
  lappend registers $inst
}
set gates {}
foreach {name master pins} $eco_gates {
  set inst [new_inst $master eco_dark_[regsub -all {[^A-Za-z0-9]+} $name _] {*}$seed]
  dict for {pin net} $pins {
    connect $inst $pin [mapped $net]
  }
  lappend gates $inst
}
note "cones: [llength $registers] registers and [llength $gates] gates from the patched netlist"

# the count joins read_hold's data ahead of its hold multiplexer. Synthesis merged that multiplexer into the read
# logic, so the term is added at D: D | (access_finished & DARK_COLUMNS selected & count), where access_finished
# for address 0x002, which never waits, is request_synced & ~acknowledge & (macro_write | read_wait[2] |
# ~(read_wait[0] | read_wait[1]))
proc q {name} {
  return [pin_net [instance $name] Q]
}
lassign $seed x y
set held {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend held [tap [q "u_register_port.held_addr\[$bit\]\$_DFFE_PP_"] read_address_$bit]
}
set low [new_net eco_dark_read_low]
set middle [new_net eco_dark_read_middle]
set high [new_net eco_dark_read_high]
set select [new_net eco_dark_read_select]
set valid [new_net eco_dark_read_valid]
set idle [new_net eco_dark_read_idle]
set done [new_net eco_dark_read_done]
set enable [new_net eco_dark_read_enable]
set gate [new_inst sg13g2_nor4_1 eco_dark_read_decode_low $x $y]
foreach pin {A B C D} bit {0 2 3 4} { connect $gate $pin [lindex $held $bit] }
connect $gate Y $low
set gate [new_inst sg13g2_nor4_1 eco_dark_read_decode_middle $x $y]
foreach pin {A B C D} bit {5 6 7 8} { connect $gate $pin [lindex $held $bit] }
connect $gate Y $middle
set gate [new_inst sg13g2_nor3_1 eco_dark_read_decode_high $x $y]
foreach pin {A B C} bit {9 10 11} { connect $gate $pin [lindex $held $bit] }
connect $gate Y $high
set gate [new_inst sg13g2_and4_1 eco_dark_read_decode $x $y]
connect $gate A $low
connect $gate B $middle
connect $gate C $high
connect $gate D [lindex $held 1]
connect $gate X $select
set gate [new_inst sg13g2_nor2b_1 eco_dark_read_access $x $y]
connect $gate A [tap [q {u_register_port.acknowledge$_DFFE_PP0P_}] read_acknowledge]
connect $gate B_N [tap [q {u_register_port.u_request_sync.second_stage$_DFF_PP0_}] read_request]
connect $gate Y $valid
set gate [new_inst sg13g2_nor2_1 eco_dark_read_gain_idle $x $y]
connect $gate A [tap [q {u_gain_memory.read_wait[0]$_DFF_PP0_}] read_wait_0]
connect $gate B [tap [q {u_gain_memory.read_wait[1]$_DFF_PP0_}] read_wait_1]
connect $gate Y $idle
set gate [new_inst sg13g2_or3_1 eco_dark_read_gain_done $x $y]
connect $gate A [tap [q {u_gain_memory.macro_write$_DFF_PP0_}] read_macro_write]
connect $gate B [tap [q {u_gain_memory.read_wait[2]$_DFF_PP0_}] read_wait_2]
connect $gate C $idle
connect $gate X $done
set gate [new_inst sg13g2_and3_1 eco_dark_read_finished $x $y]
connect $gate A $select
connect $gate B $valid
connect $gate C $done
connect $gate X $enable
set count {}
foreach field {dark_frames early_ticks} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend count [q "u_dark_columns.$field\[$bit\]\$_DFFE_PP0P_"]
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set hold [instance "u_register_port.read_hold\[$bit\]\$_DFFE_PP_"]
  set data [pin_net $hold D]
  lassign [centre $hold] x y
  set gate [new_inst sg13g2_a21o_1 eco_dark_read_data_$bit $x $y]
  set joined [new_net eco_dark_read_data_$bit]
  [$hold findITerm D] disconnect
  connect $gate A1 $enable
  connect $gate A2 [lindex $count $bit]
  connect $gate B1 $data
  connect $gate X $joined
  connect $hold D $joined
}
note "read path: 32 and-or gates at read_hold's data pins and [expr {[llength $created] - [llength $registers] - [llength $gates] - $taps - 32}] decode gates"

# first positions: each new cell at the mean of the cells it connects to, release 1.0 cells held
proc neighbours {inst} {
  set result {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 12} {
      continue
    }
    foreach other $terms {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set movable {}
foreach inst $created {
  if {![string match eco_dark_tap_* [$inst getName]] && ![string match eco_dark_read_data_* [$inst getName]]} {
    lappend movable $inst
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set number 0
    foreach other [neighbours $inst] {
      lassign [centre $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr number
    }
    if {$number} {
      $inst setLocation [expr {round($sum_x / $number)}] [expr {round($sum_y / $number)}]
    }
  }
}
foreach inst $created {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $created {
  $inst setPlacementStatus LOCKED
}

# buffers for new nets over the fanout limit, each taking the loads nearest to each other
proc split_net {net master prefix} {
  set terms [loads $net]
  if {[llength $terms] <= $::fanout_limit} {
    return 0
  }
  set sorted [lsort -command {apply {{a b} {
    lassign [centre [$a getInst]] ax ay
    lassign [centre [$b getInst]] bx by
    expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx)))}
  }}} $terms]
  set groups [expr {int(ceil([llength $sorted] / double($::fanout_limit - 1)))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  set added 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $group {
      lassign [centre [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name ${prefix}_$added
    set buffer [new_inst $master $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set branch [new_net $name]
    foreach term $group {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      $term disconnect
      connect $inst $pin $branch
    }
    connect $buffer A $net
    connect $buffer X $branch
    incr added
  }
  return [expr {$added + [split_net $net $master $prefix]}]
}
set split 0
foreach net [$::block getNets] {
  set name [$net getName]
  if {[string match eco_dark_* $name] && [llength [loads $net]] > $::fanout_limit} {
    incr split [split_net $net sg13g2_buf_4 [regsub -all {[^A-Za-z0-9]+} $name _]_fanout]
  }
}
note "fanout: $split buffers on new nets over $::fanout_limit loads"

# release 1.0 nets that now drive more than the limit
foreach net [$::block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && [llength [loads $net]] > $::fanout_limit &&
      ![string match eco_dark_* [$net getName]]} {
    set touched 0
    foreach term [loads $net] {
      if {[string match eco_dark_* [[$term getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      error "dark_columns: release 1.0 net [$net getName] drives [llength [loads $net]] loads with the ECO's taps"
    }
  }
}

# the release 1.0 nets that feed the new registers' reset, scan enable and clock: the nearest of each kind with a
# spare load. The reset must come from the core reset after its test-mode multiplexer, as drv_frame_start's does,
# and the clock from a branch that no clock gate drives.
set reset_source [source_of [pin_net [instance {u_scheduler.drv_frame_start$_DFF_PP0_}] RESET_B]]
set middle_x 0.0
set middle_y 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set middle_x [expr {$middle_x + $x / [llength $registers]}]
  set middle_y [expr {$middle_y + $y / [llength $registers]}]
}
set middle [list $middle_x $middle_y]
proc spare {net} {
  return [expr {$net ne "NULL" && [llength [loads $net]] < $::fanout_limit}]
}
set candidates {}
foreach inst [$::block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
    lappend candidates [list [distance [centre $inst] $middle] $inst]
  }
}
set reset_net NULL
set scan_enable_net NULL
set trunk NULL
set neighbour NULL
foreach candidate [lsort -real -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set reset [[$inst findITerm RESET_B] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set ungated [expr {$clock ne "NULL" && [source_of $clock] eq "port core_clk"}]
  if {$reset_net eq "NULL" && [spare $reset] && [source_of $reset] eq $reset_source} {
    set reset_net $reset
  }
  if {$scan_enable_net eq "NULL" && [spare [[$inst findITerm SCE] getNet]]} {
    set scan_enable_net [[$inst findITerm SCE] getNet]
  }
  if {$trunk eq "NULL" && $ungated} {
    set leaf [[driver $clock] getInst]
    set branch [[driver [pin_net $leaf A]] getInst]
    if {[spare [pin_net $branch A]]} {
      set trunk [pin_net $branch A]
      set trunk_leaf $leaf
      set trunk_branch $branch
    }
  }
  set chain [[$inst findITerm SCD] getNet]
  if {$neighbour eq "NULL" && $ungated && $reset ne "NULL" && [source_of $reset] eq $reset_source &&
      $chain ne "NULL" && [driver $chain] ne "NULL"} {
    set neighbour $inst
  }
  if {$reset_net ne "NULL" && $scan_enable_net ne "NULL" && $trunk ne "NULL" && $neighbour ne "NULL"} {
    break
  }
}
if {$reset_net eq "NULL" || $scan_enable_net eq "NULL" || $trunk eq "NULL" || $neighbour eq "NULL"} {
  error "dark_columns: no release 1.0 reset, scan enable, clock branch or chain neighbour with room"
}
note "chain neighbour: [$neighbour getName], [micron [distance [centre $neighbour] $middle]] um from the new registers' centre"

# reset and scan enable through one new buffer each
foreach {pin label source} [list RESET_B reset $reset_net SCE scan_enable $scan_enable_net] {
  set buffer [new_inst sg13g2_buf_4 eco_dark_$label {*}$middle]
  set net [new_net eco_dark_$label]
  connect $buffer A $source
  connect $buffer X $net
  foreach inst $registers {
    connect $inst $pin $net
  }
  set added [split_net $net sg13g2_buf_4 eco_dark_${label}_fanout]
  note "$pin: [llength $registers] pins from [$source getName] (source [source_of $source]) through [expr {$added + 1}] buffers"
}

# clock: a new branch beside the nearest ungated one, with leaves of at most eight registers
set leaf $trunk_leaf
set branch $trunk_branch
set new_branch [new_inst [[$branch getMaster] getName] eco_dark_clock_branch {*}$middle]
set branch_out [new_net eco_dark_clock_branch]
connect $new_branch A $trunk
connect $new_branch X $branch_out
set sorted [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx)))}
}}} $registers]
set groups [expr {int(ceil([llength $sorted] / double($::fanout_limit - 1)))}]
set size [expr {int(ceil([llength $sorted] / double($groups)))}]
set leaves 0
set leaf_nets {}
for {set first 0} {$first < [llength $sorted]} {incr first $size} {
  set group [lrange $sorted $first [expr {$first + $size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x / [llength $group]}]
    set sum_y [expr {$sum_y + $y / [llength $group]}]
  }
  set buffer [new_inst [[$leaf getMaster] getName] eco_dark_clock_leaf_$leaves $sum_x $sum_y]
  set net [new_net eco_dark_clock_leaf_$leaves]
  lappend leaf_nets $net
  connect $buffer A $branch_out
  connect $buffer X $net
  foreach inst $group {
    connect $inst CLK $net
  }
  incr leaves
}
foreach net [list $branch_out {*}$leaf_nets] {
  $net setSigType CLOCK
}
note "clock: branch beside [$branch getName] on [$trunk getName] (source [source_of $trunk]), $leaves leaves of\
  [[$leaf getMaster] getName] with at most $size registers each"

# legal places for the buffers just added
foreach inst $created {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# scan: the new registers form one segment ahead of the neighbour, in order of distance from its old predecessor
set chain_in [pin_net $neighbour SCD]
set position [centre [[driver $chain_in] getInst]]
set left $registers
set previous $chain_in
while {[llength $left]} {
  set nearest 0
  set best 1e18
  for {set index 0} {$index < [llength $left]} {incr index} {
    set gap [distance [centre [lindex $left $index]] $position]
    if {$gap < $best} {
      set best $gap
      set nearest $index
    }
  }
  set inst [lindex $left $nearest]
  set left [lreplace $left $nearest $nearest]
  connect $inst SCD $previous
  set previous [pin_net $inst Q]
  set position [centre $inst]
}
[$neighbour findITerm SCD] disconnect
connect $neighbour SCD $previous
note "scan: [llength $registers] registers stitched ahead of [$neighbour getName], after [[[driver $chain_in] getInst] getName]"

# every release 1.0 cell where it was, and the new cells free again
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
dict for {name place} $places_before {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
note "placement: [llength $created] cells added, $moved release 1.0 cells moved or removed"
if {$moved} {
  error "dark_columns: $moved release 1.0 cells moved"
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
detailed_route -output_drc $::env(DARK_DIR)/route_drc_1.rpt -verbose 1

# timing repair on the extracted new wires, touching new cells and new nets only
read_extracted routed
timing_figures "after the first route, before repair"
# release 1.0 cells and nets are left alone, so that the repair cannot pad release 1.0 paths that meet hold
set_dont_touch [get_cells -quiet [lmap name [dict keys $statuses] {if {[string match eco_dark_* $name]} continue; set name}]]
set_dont_touch [get_nets -quiet $released_nets]
remove_fillers
global_route -start_incremental
set before_repair {}
foreach inst [$::block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(DARK_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin 0
set locked {}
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
unset_dont_touch [get_cells -quiet [lmap name [dict keys $statuses] {if {[string match eco_dark_* $name]} continue; set name}]]
unset_dont_touch [get_nets -quiet $released_nets]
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
detailed_route -output_drc $::env(DARK_DIR)/route_drc_2.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(DARK_DIR)/route_drc_2.rpt -verbose 1
}
check_antennas -report_file $::env(DARK_DIR)/antennas.log
if {![design_is_routed]} {
  error "dark_columns: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set moved 0
dict for {name place} $places_before {
  set inst [$::block findInst $name]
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
note "final: $added cells added, decap and fill aside, $moved release 1.0 cells moved or removed"
note "decap and filler after: [physical_counts]"
read_extracted after
timing_figures "release 1.1, extracted"
if {$moved} {
  error "dark_columns: $moved release 1.0 cells moved"
}
write_db $::env(DARK_OUTPUT)
