set ::spare_block [ord::get_db_block]
set ::spare_units [$::spare_block getDbUnitsPerMicron]
set ::spare_created {}
set spare_dir $::env(OBJECTS_DIR)/spares
file mkdir $spare_dir
set ::spare_report $::env(REPORTS_DIR)/3_spares.rpt
file delete $::spare_report

proc spare_note {line} {
  puts "spares: $line"
  set report [open $::spare_report a]
  puts $report $line
  close $report
}

proc spare_stop {line} {
  spare_note "stop: $line"
  error "spares: $line"
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_micron {value} {
  format %.1f [expr {$value / double($::spare_units)}]
}

proc spare_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc spare_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    spare_stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc spare_name_free {name} {
  expr {[$::spare_block findInst $name] eq "NULL" && [$::spare_block findNet $name] eq "NULL"}
}

proc spare_new_net {name} {
  if {![spare_name_free $name]} {
    spare_stop "net or instance $name exists already"
  }
  odb::dbNet_create $::spare_block $name
}

proc spare_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    spare_stop "[[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

# cluster points from the placed layout
# The macros keep the floorplan's halo of 4 um (MACRO_PLACE_HALO), which the place stage no longer has in its
# environment.
set start_def $spare_dir/start.def
write_def $start_def
set lefs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend lefs --lef $lef
}
if {[catch {exec python3 eco/spare_cells/grid.py --def $start_def {*}$lefs --halo 4 \
      --bank RM_IHPSG13_1P_512x32_c2_bm_bist --json $spare_dir/points.json --tcl $spare_dir/points.tcl} result]} {
  spare_stop "cluster points not derived: $result"
}
spare_note $result
file delete $start_def
source $spare_dir/points.tcl
set cap [expr {$::spare_cap_um * $::spare_units}]

# the register port's cluster also holds a reg_clk flop
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$::spare_block getInsts] {
  if {[string match u_register_port.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [spare_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  spare_stop "no register port flops"
}
set port_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set reg_cluster {}
set gap 1e18
foreach {name x y kind} $::spare_points {
  set here [list [expr {$x * $::spare_units}] [expr {$y * $::spare_units}]]
  if {[spare_distance $here $port_centre] < $gap} {
    set gap [spare_distance $here $port_centre]
    set reg_cluster $name
  }
}
spare_note "register port flops centred at [spare_micron [lindex $port_centre 0]], [spare_micron [lindex $port_centre 1]]\
  um; reg_clk flop in $reg_cluster, [spare_micron $gap] um away"

# cluster content, with the tie-low pins in order
set kit {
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
set tie_limit 8

# A functional register of release 1.5 holds the name spare_c08_flop, as its net and in the register's
# instance name, and the comparisons pair registers by name. A flop whose name is taken is called scan_flop.
proc spare_flop_name {cluster part} {
  foreach name [list ${cluster}_$part ${cluster}_scan_$part] {
    if {[spare_name_free $name] && [spare_name_free ${name}_scan_out_net]} {
      if {$name ne "${cluster}_$part"} {
        spare_note "${cluster}_$part is a functional name, so the spare flop is $name"
      }
      return $name
    }
  }
  spare_stop "no free name for the $part of $cluster"
}

# a cluster starts as a block of four cells a row around its point, so that legalising moves each cell little
set statuses {}
foreach inst [$::spare_block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set clusters {}
set spare_flops {}
foreach {cluster x y kind} $::spare_points {
  set point [list [expr {$x * $::spare_units}] [expr {$y * $::spare_units}]]
  set content {}
  set ties {}
  foreach {part master pins} $kit {
    lappend content $part $master
    foreach pin $pins {
      lappend ties $part $pin
    }
  }
  if {$cluster eq $reg_cluster} {
    lappend content reg_flop sg13g2_sdfrbpq_1
    lappend ties reg_flop D
  }
  for {set index 0} {$index < ceil([llength $ties] / 2.0 / $tie_limit)} {incr index} {
    lappend content tielo_$index sg13g2_tielo
  }
  lappend content tiehi sg13g2_tiehi

  set members {}
  set index 0
  foreach {part master} $content {
    if {$part in {flop reg_flop}} {
      set name [spare_flop_name $cluster $part]
    } else {
      set name ${cluster}_$part
    }
    if {![spare_name_free $name]} {
      spare_stop "instance or net $name exists already"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      spare_stop "no cell $master"
    }
    set inst [odb::dbInst_create $::spare_block $cell $name]
    set row [lindex {0 1 -1 2 -2 3 -3} [expr {$index / 4}]]
    set column [expr {$index % 4 - 1.5}]
    set place_x [expr {[lindex $point 0] + $column * 6.0 * $::spare_units - [$cell getWidth] / 2.0}]
    set place_y [expr {[lindex $point 1] + $row * 3.78 * $::spare_units - [$cell getHeight] / 2.0}]
    $inst setLocation [expr {round($place_x)}] [expr {round($place_y)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_created $inst
    if {$part in {flop reg_flop}} {
      lappend spare_flops $inst
    }
    dict set members $part $inst
    incr index
  }
  dict set clusters $cluster [dict create point $point members $members ties $ties]
}
spare_note "clusters: [dict size $clusters], [llength $::spare_created] cells"

# legal places in the gaps nearest each point, every placed cell locked
foreach inst [$::spare_block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set places {}
foreach inst [$::spare_block getInsts] {
  lappend places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$::spare_block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach {name place} $places {
  if {[dict exists $statuses $name] && [[$::spare_block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
if {$moved} {
  spare_stop "$moved placed cells moved"
}
set largest 0
set largest_name none
dict for {cluster content} $clusters {
  dict for {part inst} [dict get $content members] {
    set offset [spare_distance [spare_centre $inst] [dict get $content point]]
    if {$offset > $largest} {
      set largest $offset
      set largest_name [$inst getName]
    }
  }
}
spare_note "placement: largest offset from a point [spare_micron $largest] um ($largest_name), cap $::spare_cap_um um"
if {$largest > $cap} {
  spare_stop "$largest_name stands [spare_micron $largest] um from its point, over the cap"
}

# ties: tie-low cells of at most eight pins, the flops' reset on the tie-high cell
dict for {cluster content} $clusters {
  set members [dict get $content members]
  set index 0
  set used 0
  set net NULL
  foreach {part pin} [dict get $content ties] {
    if {$net eq "NULL" || $used == $tie_limit} {
      set net [spare_new_net ${cluster}_tielo_${index}_net]
      spare_connect [dict get $members tielo_$index] L_LO $net
      incr index
      set used 0
    }
    spare_connect [dict get $members $part] $pin $net
    incr used
  }
  set high [spare_new_net ${cluster}_tiehi_net]
  spare_connect [dict get $members tiehi] L_HI $high
  foreach flop {flop reg_flop} {
    if {[dict exists $members $flop]} {
      spare_connect [dict get $members $flop] RESET_B $high
    }
  }
  dict for {part inst} $members {
    if {$part ni {flop reg_flop}} {
      $inst setDoNotTouch 1
    }
  }
}

# clock: the ideal clock's port net, so that the tree builder takes the spare flops as sinks
foreach {clock part} {core_clk flop reg_clk reg_flop} {
  set port [$::spare_block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    spare_stop "no clock port $clock"
  }
  dict for {cluster content} $clusters {
    if {[dict exists $content members $part]} {
      spare_connect [dict get $content members $part] CLK [$port getNet]
    }
  }
}

# scan enable: the nearest net fed from scan_en through buffers and inverter pairs, with a load to spare
proc spare_scan_enable_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set term [spare_driver $net]
    if {$term eq "NULL"} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : "none"}] $inverted]
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list none $inverted]
    }
    set net [spare_pin_net [$term getInst] A]
  }
  return [list none $inverted]
}
set enable_nets {}
foreach net [$::spare_block getNets] {
  if {[spare_driver $net] ne "NULL" && [spare_scan_enable_source $net] eq {scan_en 0}} {
    lappend enable_nets $net
  }
}
set fanout_limit 8
set enable_loads {}
foreach net $enable_nets {
  dict set enable_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}
spare_note "scan enable: [llength $enable_nets] nets from scan_en"
foreach flop $spare_flops {
  set best NULL
  set gap 1e18
  foreach net $enable_nets {
    if {[dict get $enable_loads [$net getName]] >= $fanout_limit} {
      continue
    }
    foreach term [$net getITerms] {
      set here [spare_distance [spare_centre [$term getInst]] [spare_centre $flop]]
      if {$here < $gap} {
        set gap $here
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    spare_stop "no scan enable net with a load to spare for [$flop getName]"
  }
  spare_connect $flop SCE $best
  dict incr enable_loads [$best getName]
}

# scan chains, traced back from each scan output through buffers and inverters
proc spare_chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set term [spare_driver $net]
    if {$term eq "NULL"} {
      return [list port $net]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]} {
      set net [spare_pin_net $inst A]
    } elseif {[[$term getMTerm] getName] eq "Q" && [$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    } else {
      return [list other $inst]
    }
  }
  return [list other [$net getName]]
}

proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set term [spare_driver $net]
    if {$term eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : "none"}]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [spare_pin_net $inst A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [spare_pin_net $inst CLK]
    } else {
      return none
    }
  }
  return none
}

set chains {}
for {set index 0} {[$::spare_block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$::spare_block findBTerm "scan_out\[$index\]"] getNet]
  set links {}
  while 1 {
    lassign [spare_chain_source $net] kind object
    if {$kind eq "port"} {
      if {[[lindex [$object getBTerms] 0] getName] ne "scan_in\[$index\]"} {
        spare_stop "chain $index starts at [[lindex [$object getBTerms] 0] getName]"
      }
      break
    }
    if {$kind ne "flop"} {
      spare_stop "chain $index reaches [$object getName] after [llength $links] flops"
    }
    set links [linsert $links 0 $object]
    set net [spare_pin_net $object SCD]
    if {[llength $links] > 100000} {
      spare_stop "chain $index does not end"
    }
  }
  dict set chains $index [dict create flops $links domain [spare_clock_root [spare_pin_net [lindex $links 0] CLK]]]
}
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  spare_stop "[dict size $chains] scan chains traced, not $::env(SCAN_CHAINS)"
}
set lengths_before [lmap index [dict keys $chains] {llength [dict get $chains $index flops]}]
spare_note "chains before: $lengths_before ([join [lmap index [dict keys $chains] {dict get $chains $index domain}] { }])"

# each domain's spares go to its shortest chains first, one at a time, so that the lengths stay balanced; the
# spares then take those places west to east, in the order of the chains' mean x
proc spare_mean_x {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [spare_centre $flop] 0]}]
  }
  expr {$sum / [llength $flops]}
}
set used_links {}
foreach {clock part} {core_clk flop reg_clk reg_flop} {
  set spares {}
  dict for {cluster content} $clusters {
    if {[dict exists $content members $part]} {
      lappend spares [dict get $content members $part]
    }
  }
  set domain_chains {}
  foreach index [dict keys $chains] {
    if {[dict get $chains $index domain] eq $clock} {
      lappend domain_chains $index
    }
  }
  if {[llength $domain_chains] == 0} {
    spare_stop "no scan chain on $clock"
  }
  set lengths {}
  set places {}
  foreach index $domain_chains {
    dict set lengths $index [llength [dict get $chains $index flops]]
    dict set places $index 0
  }
  foreach spare $spares {
    set shortest [lindex [lsort -stride 2 -index 1 -integer $lengths] 0]
    dict incr lengths $shortest
    dict incr places $shortest
  }
  set order [lsort -real -index 1 [lmap index $domain_chains {list $index [spare_mean_x [dict get $chains $index flops]]}]]
  set spares [lsort -real -index 1 [lmap spare $spares {list $spare {*}[spare_centre $spare]}]]
  set next 0
  foreach item $order {
    set index [lindex $item 0]
    foreach entry [lrange $spares $next [expr {$next + [dict get $places $index] - 1}]] {
      set spare [lindex $entry 0]
      set point [lrange $entry 1 2]

      # the link nearest the spare: it takes the follower's place on the link's net, whose load count stays
      set best {}
      set gap 1e18
      set flops [dict get $chains $index flops]
      foreach follower $flops {
        if {[dict exists $used_links [$follower getName]] || [string match *sync* [$follower getName]]} {
          continue
        }
        lassign [spare_chain_source [spare_pin_net $follower SCD]] kind ahead
        if {$kind ne "flop" || [string match *sync* [$ahead getName]]} {
          continue
        }
        set cost [expr {[spare_distance [spare_centre $follower] $point] + [spare_distance [spare_centre $ahead] $point]}]
        if {$cost < $gap} {
          set gap $cost
          set best [list $follower $ahead]
        }
      }
      if {$best eq {}} {
        spare_stop "no free link on chain $index for [$spare getName]"
      }
      lassign $best follower ahead
      dict set used_links [$follower getName] 1
      set link [spare_pin_net $follower SCD]
      set out_net [spare_new_net [$spare getName]_scan_out_net]
      [$follower findITerm SCD] disconnect
      spare_connect $spare SCD $link
      spare_connect $spare Q $out_net
      spare_connect $follower SCD $out_net
      dict set chains $index flops [linsert $flops [lsearch -exact $flops $follower] $spare]
    }
    incr next [dict get $places $index]
  }
}
set lengths_after [lmap index [dict keys $chains] {llength [dict get $chains $index flops]}]
spare_note "chains after: $lengths_after"

# coverage: each cluster reduces to the four minima of s1 x + s2 y over its gates and flop
set signs {{1 1} {1 -1} {-1 1} {-1 -1}}
set reach {}
dict for {cluster content} $clusters {
  set lows {}
  foreach sign $signs {
    lassign $sign s1 s2
    set low 1e18
    dict for {part inst} [dict get $content members] {
      if {[string match tie* $part]} {
        continue
      }
      lassign [spare_centre $inst] x y
      set low [expr {min($low, $s1 * $x + $s2 * $y)}]
    }
    lappend lows $low
  }
  dict set reach $cluster $lows
}
set spare_names {}
foreach inst $::spare_created {
  dict set spare_names [$inst getName] 1
}
set worst 0
set worst_cell none
set worst_cluster none
set cells 0
foreach inst [$::spare_block getInsts] {
  if {[dict exists $spare_names [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  lassign [spare_centre $inst] x y
  set nearest 1e18
  set nearest_cluster none
  dict for {cluster lows} $reach {
    set far -1e18
    foreach sign $signs low $lows {
      set far [expr {max($far, [lindex $sign 0] * $x + [lindex $sign 1] * $y - $low)}]
    }
    if {$far < $nearest} {
      set nearest $far
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
set rule [expr {200.0 * $::spare_units}]
spare_note "coverage: $cells functional cells, worst [spare_micron $worst] um ($worst_cell to $worst_cluster), rule 200 um"
if {$worst > $rule} {
  spare_stop "$worst_cell stands [spare_micron $worst] um from its nearest complete cluster"
}
spare_note "added: [llength $::spare_created] cells, [llength $spare_flops] of them flops"
