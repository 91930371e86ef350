source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_INPUT)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# cluster points from the start layout
source $::env(SPARE_POINTS)
set release $::env(SPARE_RELEASE)

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::units [$::block getDbUnitsPerMicron]
set ::fanout_limit 8
set ::tie_limit 8
set ::longest_chain 622
set ::created {}
set ::report_file $::env(SPARE_REPORT)
file delete $::report_file

proc note {line} {
  puts "spare_cells: $line"
  set report [open $::report_file a]
  puts $report $line
  close $report
}

proc stop {line} {
  note "stop: $line"
  error "spare_cells: $line"
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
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
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    stop "net or instance $name exists already"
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc micron {value} {
  return [format %.1f [expr {$value / double($::units)}]]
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

# buffers and the delay cells of hold repair, both A to X
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the first driver that is not a buffer: a port, a clock gate or logic
proc source_of {net} {
  while 1 {
    set term [driver $net]
    if {$term eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return "port [[lindex $ports 0] getName]"
      }
      return "none"
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
    set net [pin_net $inst A]
  }
}

# nearest pin of a net to a point, for taps with short stubs
proc nearest_pin {net point} {
  set best {}
  set gap 1e18
  foreach term [$net getITerms] {
    set here [centre [$term getInst]]
    if {[distance $here $point] < $gap} {
      set gap [distance $here $point]
      set best $here
    }
  }
  return [list $gap $best]
}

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
  set nominal $::env(SPARE_DIR)/$name.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py --spef $nominal --capacitance $factor --out $::env(SPARE_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(SPARE_DIR)/${name}_$corner.spef
  }
}

proc captured {command} {
  sta::redirect_string_begin
  catch {uplevel 1 $command} problem
  return [sta::redirect_string_end]
}

# clock power of the slow corner, from the power report's clock row
proc clock_power {} {
  foreach line [split [captured {report_power -corner slow}] "\n"] {
    if {[lindex $line 0] eq "Clock"} {
      return [format "%.3f mW" [expr {[lindex $line 4] * 1000.0}]]
    }
  }
  stop "no clock row in the power report"
}

proc clock_figures {} {
  foreach clock {core_clk reg_clk} {
    foreach line [split [captured "report_clock_skew -clock $clock -setup -corner slow"] "\n"] {
      if {[regexp {[0-9]} $line]} {
        note "  $clock skew, slow: [string trim $line]"
      }
    }
  }
  set worst 0.0
  set worst_pin none
  foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  note [format "  clock transition at clock pins, worst: %.3f ns (%s)" $worst $worst_pin]
  note "  clock power, slow:                  [clock_power]"
}

proc timing_figures {title} {
  note "$title"
  note [format "  setup wns, slow                     %7.3f ns" [worst_slack -max -corner slow]]
  note [format "  hold wns, fast                      %7.3f ns" [worst_slack -min -corner fast]]
  set spare_ends [get_pins -quiet spare_*/SCD]
  foreach inst $::chain_followers {
    lappend spare_ends [get_pins [escaped [$inst getName]]/SCD]
  }
  if {[llength $spare_ends]} {
    note "  scan hops into and out of spares    [path_slack -to $spare_ends -path_delay min] ns hold,\
      [path_slack -to $spare_ends -path_delay max] ns setup"
  }
  clock_figures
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

# the start as it stands
set ::chain_followers {}
read_extracted before
timing_figures "$release, extracted"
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

# scan chains, traced back from each scan output through buffers, delay cells and inverters
proc chain_source {net} {
  while 1 {
    set term [driver $net]
    if {$term eq "NULL"} {
      return [list port $net]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst] || [string match sg13g2_inv_* $master]} {
      set net [pin_net $inst A]
    } elseif {[[$term getMTerm] getName] eq "Q" && [$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    } else {
      return [list other $inst]
    }
  }
}

set ::chains {}
for {set index 0} {[$::block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set links {}
  while 1 {
    lassign [chain_source $net] kind object
    if {$kind eq "port"} {
      if {[[lindex [$object getBTerms] 0] getName] ne "scan_in\[$index\]"} {
        stop "chain $index starts at [[lindex [$object getBTerms] 0] getName]"
      }
      break
    }
    if {$kind ne "flop"} {
      stop "chain $index reaches [$object getName] after [llength $links] flops"
    }
    set link [pin_net $object SCD]
    set links [linsert $links 0 [list $object $link]]
    set net $link
    if {[llength $links] > 10000} {
      stop "chain $index does not end"
    }
  }
  dict set ::chains $index [list $links]
  note "chain $index: [llength $links] flops"
}
if {[dict size $::chains] != 8} {
  stop "[dict size $::chains] scan chains traced, not 8"
}

# the clock domain of a chain from its first flop's clock root, through buffers and gates
proc clock_root {net} {
  while 1 {
    set term [driver $net]
    if {$term eq "NULL"} {
      return [lindex [source_of $net] 1]
    }
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      set net [pin_net $inst CLK]
    } else {
      return none
    }
  }
}
set ::room {}
set ::domain {}
dict for {index value} $::chains {
  set links [lindex $value 0]
  dict set ::domain $index [clock_root [pin_net [lindex $links 0 0] CLK]]
  dict set ::room $index [expr {$::longest_chain - [llength $links]}]
}
note "chain room below $::longest_chain flops: $::room"

# gaps for the clusters; every start cell stays where it is
remove_fillers
global_route -start_incremental
set statuses {}
foreach inst [$::block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# cluster content, with the tie-low pins in order
set ::kit {
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  aoi21 sg13g2_a21oi_1 {A1 A2 B1}
  oai21 sg13g2_o21ai_1 {A1 A2 B1}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  xor2 sg13g2_xor2_1 {A B}
  buf sg13g2_buf_1 {A}
  flop sg13g2_sdfrbpq_1 {D}
}

# the register port's cluster also holds a reg_clk flop
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$::block getInsts] {
  if {[string match u_register_port.* [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  stop "no register port flops"
}
set port_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set reg_cluster {}
set gap 1e18
foreach {name x y kind} $::spare_points {
  set here [list [expr {$x * $::units}] [expr {$y * $::units}]]
  if {[distance $here $port_centre] < $gap} {
    set gap [distance $here $port_centre]
    set reg_cluster $name
  }
}
note "register port flops centre at [micron [lindex $port_centre 0]] [micron [lindex $port_centre 1]] um;\
  reg_clk spare in $reg_cluster, [micron $gap] um away"

# a cluster starts as a block of four cells a row around its point, so that legalising moves each cell little
proc start_place {point index} {
  set row [lindex {0 1 -1 2 -2 3 -3} [expr {$index / 4}]]
  set column [expr {$index % 4 - 1.5}]
  return [list [expr {[lindex $point 0] + $column * 6.0 * $::units}] [expr {[lindex $point 1] + $row * 3.78 * $::units}]]
}

set clusters {}
foreach {name x y kind} $::spare_points {
  set point [list [expr {$x * $::units}] [expr {$y * $::units}]]
  set content {}
  set ties {}
  foreach {suffix master pins} $::kit {
    lappend content $suffix $master
    foreach pin $pins {
      lappend ties $suffix $pin
    }
  }
  if {$name eq $reg_cluster} {
    lappend content reg_flop sg13g2_sdfrbpq_1
    lappend ties reg_flop D
  }
  set tie_count [expr {int(ceil([llength $ties] / 2.0 / $::tie_limit))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend content tielo_$index sg13g2_tielo
  }
  lappend content tiehi sg13g2_tiehi
  foreach service {clock_leaf scan_enable scan_hop} master {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_1} {
    lappend content $service $master
    if {$name eq $reg_cluster} {
      lappend content reg_$service $master
    }
  }
  set members {}
  set index 0
  foreach {suffix master} $content {
    dict set members $suffix [new_inst $master ${name}_$suffix {*}[start_place $point $index]]
    incr index
  }
  dict set clusters $name [dict create point $point kind $kind members $members ties $ties]
}
note "clusters: [dict size $clusters] created, [llength $::created] cells"

# legal places in the gaps nearest each point, start cells locked
detailed_placement
check_placement -verbose
set cap [expr {$::spare_cap_um * $::units}]
set largest 0
set largest_name none
dict for {name cluster} $clusters {
  dict for {suffix inst} [dict get $cluster members] {
    set offset [distance [centre $inst] [dict get $cluster point]]
    if {$offset > $largest} {
      set largest $offset
      set largest_name [$inst getName]
    }
  }
}
note "placement: largest offset from a point [micron $largest] um ($largest_name), cap $::spare_cap_um um"
set offsets {}
dict for {name cluster} $clusters {
  set worst 0
  dict for {suffix inst} [dict get $cluster members] {
    set worst [expr {max($worst, [distance [centre $inst] [dict get $cluster point]])}]
  }
  lappend offsets "$name [micron $worst]"
}
note "largest offset in each cluster, um: [join $offsets {, }]"
if {$largest > $cap} {
  stop "$largest_name stands [micron $largest] um from its point, over the cap"
}

# ties: tie-low cells of at most eight pins, the flops' reset on the tie-high cell
dict for {name cluster} $clusters {
  set members [dict get $cluster members]
  set index 0
  set used 0
  set net NULL
  foreach {suffix pin} [dict get $cluster ties] {
    if {$net eq "NULL" || $used == $::tie_limit} {
      set net [new_net ${name}_tielo_${index}_net]
      connect [dict get $members tielo_$index] L_LO $net
      incr index
      set used 0
    }
    connect [dict get $members $suffix] $pin $net
    incr used
  }
  set high [new_net ${name}_tiehi_net]
  connect [dict get $members tiehi] L_HI $high
  foreach flop {flop reg_flop} {
    if {[dict exists $members $flop]} {
      connect [dict get $members $flop] RESET_B $high
    }
  }
}

# spare gates and ties keep their cells and nets
set kept 0
dict for {name cluster} $clusters {
  dict for {suffix inst} [dict get $cluster members] {
    if {[lsearch -exact {flop reg_flop clock_leaf scan_enable scan_hop reg_clock_leaf reg_scan_enable reg_scan_hop} $suffix] < 0} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
note "dont_touch: $kept spare gates and tie cells"

# scan enable: a buffer from the nearest scan-enable net with a spare load, in true polarity. Repair has put
# inverter pairs into the scan-enable tree.
proc signal_source {net} {
  set inverted 0
  while 1 {
    set term [driver $net]
    if {$term eq "NULL"} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : "none"}] $inverted]
    }
    set inst [$term getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return [list none $inverted]
    }
    set net [pin_net $inst A]
  }
}
set scan_enable_nets {}
foreach net [$::block getNets] {
  set source [driver $net]
  if {$source ne "NULL" && [signal_source $net] eq {scan_en 0}} {
    lappend scan_enable_nets $net
  }
}
note "scan enable: [llength $scan_enable_nets] buffered nets from scan_en"
set ::pending {}
proc nearest_with_room {nets point} {
  set best NULL
  set gap 1e18
  foreach net $nets {
    set extra [expr {[dict exists $::pending [$net getName]] ? [dict get $::pending [$net getName]] : 0}]
    if {[llength [loads $net]] + $extra >= $::fanout_limit} {
      continue
    }
    set here [lindex [nearest_pin $net $point] 0]
    if {$here < $gap} {
      set gap $here
      set best $net
    }
  }
  if {$best eq "NULL"} {
    stop "no net with a spare load near [micron [lindex $point 0]] [micron [lindex $point 1]] um"
  }
  return [list $best $gap]
}
dict for {name cluster} $clusters {
  set members [dict get $cluster members]
  foreach prefix [expr {[dict exists $members reg_flop] ? {{} reg_} : {{}}}] {
    set buffer [dict get $members ${prefix}scan_enable]
    lassign [nearest_with_room $scan_enable_nets [centre $buffer]] source gap
    set net [new_net ${name}_${prefix}scan_enable_net]
    connect $buffer A $source
    connect $buffer X $net
    connect [dict get $members ${prefix}flop] SCE $net
  }
}

# clock: a leaf for each cluster's flop, hung from new branch buffers on ungated branch nets with a spare load.
# A branch net reaches the clock port through five buffers or more and no gate, and drives only buffers and clock
# gates, so that a spare flop is about as deep as its neighbours and never on the trunk's early arrival.
proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc buffer_depth {net} {
  set depth 0
  while {[driver $net] ne "NULL"} {
    set inst [[driver $net] getInst]
    if {![is_buffer $inst]} {
      return -1
    }
    incr depth
    set net [pin_net $inst A]
  }
  return $depth
}

proc branch_nets {clock} {
  set result {}
  foreach net [$::block getNets] {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]] || [source_of $net] ne "port $clock"} {
      continue
    }
    if {$clock eq "core_clk" && [buffer_depth $net] < 5} {
      continue
    }
    set ok [expr {[llength [loads $net]] > 0}]
    foreach term [loads $net] {
      set inst [$term getInst]
      if {![is_buffer $inst] && ![is_gate $inst]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend result $net
    }
  }
  return $result
}
set branch_reach [expr {350.0 * $::units}]
set ::repeater_reach 250.0
set branches {}
foreach {clock prefix} {core_clk {} reg_clk reg_} {
  set candidates [branch_nets $clock]
  note "clock $clock: [llength $candidates] ungated branch nets"
  dict for {name cluster} $clusters {
    set members [dict get $cluster members]
    if {![dict exists $members ${prefix}flop]} {
      continue
    }
    set point [dict get $cluster point]
    set chosen {}
    foreach index [dict keys $branches] {
      set branch [dict get $branches $index]
      if {[dict get $branch clock] eq $clock && [llength [dict get $branch leaves]] < $::fanout_limit &&
          [distance [dict get $branch first] $point] <= $branch_reach} {
        set chosen $index
        break
      }
    }
    if {$chosen eq {}} {
      lassign [nearest_with_room $candidates $point] net gap
      dict incr ::pending [$net getName]
      set chosen [dict size $branches]
      dict set branches $chosen [dict create clock $clock net $net first $point leaves {}]
    }
    set branch [dict get $branches $chosen]
    dict lappend branch leaves [dict get $members ${prefix}clock_leaf] [dict get $members ${prefix}flop] $name
    dict set branches $chosen $branch
  }
}
dict for {index branch} $branches {
  set net [dict get $branch net]
  set leaves [dict get $branch leaves]
  set points {}
  foreach {leaf flop name} $leaves {
    lappend points [centre $leaf]
  }
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [nearest_pin $net [list $x $y]] gap place
  set label [expr {[dict get $branch clock] eq "reg_clk" ? "spare_reg_clock_branch" : "spare_clock_branch_$index"}]
  set buffer [new_inst sg13g2_buf_8 $label {*}$place]
  set branch_net [new_net ${label}_net]
  connect $buffer A $net
  connect $buffer X $branch_net
  $branch_net setSigType CLOCK

  # repeaters every 250 um or less towards the leaves' centre, first across, then up or down, so that a far
  # branch keeps its edge under the clock transition limit
  set length [distance $place [list $x $y]]
  set repeaters [expr {int(ceil($length / ($::repeater_reach * $::units))) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / ($repeaters + 1)}]
    set across [expr {abs($x - [lindex $place 0])}]
    set sign_x [expr {$x >= [lindex $place 0] ? 1 : -1}]
    set sign_y [expr {$y >= [lindex $place 1] ? 1 : -1}]
    if {$along <= $across} {
      set here [list [expr {[lindex $place 0] + $sign_x * $along}] [lindex $place 1]]
    } else {
      set here [list $x [expr {[lindex $place 1] + $sign_y * ($along - $across)}]]
    }
    set repeater [new_inst sg13g2_buf_8 ${label}_repeater_$step {*}$here]
    set repeated [new_net ${label}_repeater_${step}_net]
    connect $repeater A $branch_net
    connect $repeater X $repeated
    $repeated setSigType CLOCK
    set branch_net $repeated
  }
  foreach {leaf flop name} $leaves {
    set leaf_net [new_net [$leaf getName]_net]
    connect $leaf A $branch_net
    connect $leaf X $leaf_net
    connect $flop CLK $leaf_net
    $leaf_net setSigType CLOCK
  }
  set span 0
  foreach {leaf flop name} $leaves {
    set span [expr {max($span, [distance [centre $leaf] $place])}]
  }
  note "clock: [$buffer getName] on [$net getName] ([llength [loads $net]] loads now), at its pin nearest the\
    leaves' centre ([micron $gap] um off), $repeaters repeaters, [expr {[llength $leaves] / 3}] leaves up to\
    [micron $span] um from the branch buffer"
}

# scan: each spare flop joins the chain link nearest its point, on a chain of its clock with room, through a hop
# buffer; the link's net keeps its load count, and the flop's output feeds the flop that followed
set used_links {}
dict for {name cluster} $clusters {
  set members [dict get $cluster members]
  foreach {prefix clock} {{} core_clk reg_ reg_clk} {
    if {![dict exists $members ${prefix}flop]} {
      continue
    }
    set spare [dict get $members ${prefix}flop]
    set point [centre $spare]
    set best {}
    set gap 1e18
    dict for {index value} $::chains {
      if {[dict get $::domain $index] ne $clock || [dict get $::room $index] <= 0} {
        continue
      }
      foreach link [lindex $value 0] {
        lassign $link follower net
        if {[dict exists $used_links [$follower getName]]} {
          continue
        }
        set ahead [driver $net]
        if {$ahead eq "NULL" || [string match *sync* [[$ahead getInst] getName]] ||
            [string match *sync* [$follower getName]]} {
          continue
        }
        set cost [expr {[distance [centre $follower] $point] + [distance [centre [$ahead getInst]] $point]}]
        if {$cost < $gap} {
          set gap $cost
          set best [list $index $follower $net]
        }
      }
    }
    if {$best eq {}} {
      stop "no chain link with room for $name ${prefix}flop"
    }
    lassign $best index follower net
    dict set used_links [$follower getName] 1
    dict incr ::room $index -1
    lappend ::chain_followers $follower
    set hop [dict get $members ${prefix}scan_hop]
    set hop_net [new_net ${name}_${prefix}scan_hop_net]
    set out_net [new_net ${name}_${prefix}scan_out_net]
    [$follower findITerm SCD] disconnect
    connect $hop A $net
    connect $hop X $hop_net
    connect $spare SCD $hop_net
    connect $spare Q $out_net
    connect $follower SCD $out_net
    note "scan: [$spare getName] on chain $index after [[[driver $net] getInst] getName], ahead of\
      [$follower getName] ([micron [expr {$gap / 2.0}]] um mean hop)"
  }
}
note "chain room left: $::room"

# legal places for the branch buffers
detailed_placement
check_placement -verbose

# every start cell where it was, the new cells free
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
proc moved_count {} {
  set moved 0
  dict for {name place} $::places_before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      incr moved
    }
  }
  return $moved
}
set moved [moved_count]
note "placement: [llength $::created] cells added, $moved start cells moved or removed"
if {$moved} {
  stop "$moved start cells moved"
}

# wires of every net that changed
set touched {}
foreach inst $::created {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach follower $::chain_followers {
  set net [pin_net $follower SCD]
  dict set touched [$net getName] $net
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
detailed_route -output_drc $::env(SPARE_DIR)/route_drc_1.rpt -verbose 1

# repair on extracted wires, of new cells and new nets only: slew and load, then hold
read_extracted routed
timing_figures "after the first route, before repair"
set_dont_touch [get_cells -quiet [lmap name [dict keys $statuses] {escaped $name}]]
set_dont_touch [get_nets -quiet [lmap name $released_nets {escaped $name}]]
remove_fillers
global_route -start_incremental
set before_repair {}
foreach inst [$::block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design
repair_timing -hold -hold_margin $::env(SPARE_HOLD_MARGIN) -setup_margin 0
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
set repair_cells {}
foreach inst [$::block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    dict incr repair_cells [[$inst getMaster] getName]
  }
}
note "repair: added $repair_cells"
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
detailed_route -output_drc $::env(SPARE_DIR)/route_drc_2.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(SPARE_DIR)/route_drc_2.rpt -verbose 1
}
check_antennas -report_file $::env(SPARE_DIR)/antennas.log
if {![design_is_routed]} {
  stop "nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# counts and figures
set moved [moved_count]
set added {}
set total 0
foreach inst [$::block getInsts] {
  if {![dict exists $statuses [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict incr added [[$inst getMaster] getName]
    incr total
  }
}
note "final: $total cells added, decap and fill aside, $moved start cells moved or removed"
note "added by cell: $added"
note "clusters: [dict size $clusters], spare gates and flops: [expr {[dict size $clusters] * 12 + 1}]"
note "decap and filler after: [physical_counts]"
read_extracted after
timing_figures "$release with spare cells, extracted"
if {$moved} {
  stop "$moved start cells moved"
}
write_db $::env(SPARE_OUTPUT)
