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

proc timing_table {heading before after} {
  note ""
  note [format "%-48s %17s %17s" $heading "before" "after"]
  note [format "%-48s %8s %8s %8s %8s" "" setup hold setup hold]
  foreach {label setup hold} $before {label_after setup_after hold_after} $after {
    note [format "%-48s %8s %8s %8s %8s" $label $setup $hold $setup_after $hold_after]
  }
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

# metal fill: the layers filled, each with its fill-to-metal space, and each net class's keep-aways
proc fill_rules {path} {
  set script {
import json, sys
rules = json.load(open(sys.argv[1]))
for name, layer in rules["layers"].items():
    print("layer", name, layer["space"])
for name, rule in rules["keepaway"].items():
    print("keepaway", name, rule["same"], rule["adjacent"])
}
  set layers {}
  set keepaway {}
  foreach line [split [exec python3 -c $script $path] \n] {
    switch [lindex $line 0] {
      layer {
        dict set layers [lindex $line 1] [lindex $line 2]
      }
      keepaway {
        dict set keepaway [lindex $line 1] [lrange $line 2 3]
      }
      default {
        stop "unexpected line in the fill rules: $line"
      }
    }
  }
  if {[dict size $layers] == 0 || ![dict exists $keepaway other]} {
    stop "no fill layers or no keep-away of class other in $path"
  }
  return [list $layers $keepaway]
}

# lines "CLASS NET"; the names are kept as written, backslashes included, as the database gives them
proc net_classes {path keepaway} {
  set classes {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != 2 || ![dict exists $keepaway [lindex $fields 0]]} {
      close $stream
      stop "unexpected line in $path: $line"
    }
    dict set classes [lindex $fields 1] [lindex $fields 0]
  }
  close $stream
  return $classes
}

proc net_class {classes name} {
  return [expr {[dict exists $classes $name] ? [dict get $classes $name] : "other"}]
}

# the class's keep-away or the layer's fill space, whichever is larger, plus the layer's pitch, on the layer that
# needs the most
proc class_margin {layers keepaway class} {
  lassign [dict get $keepaway $class] same adjacent
  set margin 0
  dict for {name space} $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      stop "no layer $name in the technology"
    }
    set need [expr {round(max($space, $same, $adjacent) * [$::block getDbUnitsPerMicron]) + [$layer getPitch]}]
    set margin [expr {max($margin, $need)}]
  }
  return $margin
}

proc fill_layer {fill} {
  return [[$fill getTechLayer] getName]
}

# boxes filed by layer and by 50 um bin, for a quick look-up of the fill shapes that they overlap
proc file_box {index_name layer x1 y1 x2 y2} {
  upvar $index_name index
  set bin [expr {50 * [$::block getDbUnitsPerMicron]}]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend index $layer,$i,$j [list $x1 $y1 $x2 $y2]
    }
  }
}

proc overlaps {index layer rect} {
  set bin [expr {50 * [$::block getDbUnitsPerMicron]}]
  lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $index $layer,$i,$j]} {
        continue
      }
      foreach box [dict get $index $layer,$i,$j] {
        lassign $box left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# removes every fill shape that overlaps a box of its layer, and counts them by layer
proc remove_fill {index counts_name} {
  upvar $counts_name counts
  set removed {}
  foreach fill [$::block getFills] {
    set layer [fill_layer $fill]
    set rect [$fill getRect]
    if {[overlaps $index $layer $rect]} {
      lappend removed [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      dict incr counts $layer
      odb::dbFill_destroy $fill
    }
  }
  return $removed
}

proc by_layer {layers counts} {
  set parts {}
  foreach name $layers {
    lappend parts "$name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]"
  }
  return [join $parts ", "]
}

proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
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

# a plan stops here, before any wire is drawn: the edited netlist, and its timing with the touched nets estimated
# from their global routes
if {[info exists ::env(METAL_PLAN_NETLIST)]} {
  estimate_parasitics -global_routing
  timing_table "slack, extracted before and estimated after, ns" $timing_before [timing_figures]
  write_verilog -remove_cells [find_physical_only_masters] $::env(METAL_PLAN_NETLIST)
  note "plan: netlist written, nothing routed"
  exit
}

# metal fill along the touched nets' guides, cleared on every filled layer, since the layers that the router
# takes are known only after routing. A net's margin is its class's keep-away or the fill-to-metal space (0.42 um on
# Metal1 to Metal5 by MFil.c, 3 um on TopMetal1), whichever is larger, plus that layer's track pitch, because the
# router may step a track aside from its guide. The fill engine refills the cleared boxes afterwards.
set fill_count [llength [$::block getFills]]
set cleared {}
set dbu [$::block getDbUnitsPerMicron]
if {$fill_count == 0} {
  note "fill: none in the database"
} else {
  foreach name {METAL_FILL_RULES METAL_FILL_CLASSES} {
    if {![info exists ::env($name)]} {
      stop "the database holds $fill_count fill shapes, but no $name is given"
    }
  }
  lassign [fill_rules $::env(METAL_FILL_RULES)] fill_layers keepaway
  set classes [net_classes $::env(METAL_FILL_CLASSES) $keepaway]
  set margins {}
  dict for {class value} $keepaway {
    dict set margins $class [class_margin $fill_layers $keepaway $class]
  }

  set guides {}
  set by_class {}
  dict for {name value} $::touched {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
      continue
    }
    set class [net_class $classes $name]
    dict incr by_class $class
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {[llength $boxes] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      stop "touched net $name has no route guides"
    }
    foreach box $boxes {
      dict set guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $margins $class]] 1
    }
  }
  set parts {}
  dict for {class count} $by_class {
    lappend parts [format "%s %.2f um (%d nets)" $class [micron [dict get $margins $class]] $count]
  }
  note "fill: $fill_count shapes in the database; cleared around the touched nets' guides by class: [join $parts {, }]"

  set guide_index {}
  set stray_margin 0
  foreach box [dict keys $guides] {
    lassign $box x1 y1 x2 y2 margin
    set stray_margin [expr {max($stray_margin, $margin)}]
    set grown [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    lappend cleared $grown
    foreach name [dict keys $fill_layers] {
      file_box guide_index $name {*}$grown
    }
  }
  set removed_before {}
  remove_fill $guide_index removed_before
  note "fill: [dict size $guides] guide boxes; removed before routing: [by_layer [dict keys $fill_layers] $removed_before]"
}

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

# fill that a rerouted wire came nearer than its space or keep-away, off the guides: removed as well, and its
# surroundings added to the cleared boxes
if {$fill_count > 0} {
  set layer_names [dict keys $fill_layers]
  set wire_index {}
  set shape [odb::dbShape]
  foreach name [lsort -unique [list {*}[dict keys $::touched] {*}$changed]] {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [dict get $keepaway [net_class $classes $name]] same adjacent
    set items [odb::dbWireShapeItr]
    $items begin [$net getWire]
    while {[$items next $shape]} {
      set layers [expr {[$shape isVia] ? [via_layers $shape] : [list [[$shape getTechLayer] getName]]}]
      foreach layer $layers {
        set position [lsearch -exact $layer_names $layer]
        if {$position < 0} {
          continue
        }
        set reach [expr {round(max([dict get $fill_layers $layer], $same) * $dbu)}]
        file_box wire_index $layer [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] \
          [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]
        set reach [expr {round($adjacent * $dbu)}]
        foreach neighbour [list [expr {$position - 1}] [expr {$position + 1}]] {
          if {$reach > 0 && $neighbour >= 0 && $neighbour < [llength $layer_names]} {
            file_box wire_index [lindex $layer_names $neighbour] [expr {[$shape xMin] - $reach}] \
              [expr {[$shape yMin] - $reach}] [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}]
          }
        }
      }
    }
  }
  set removed_after {}
  set strays [remove_fill $wire_index removed_after]
  note "fill: removed after routing, near wires off the guides: [by_layer $layer_names $removed_after]"
  foreach stray [lrange $strays 0 9] {
    lassign $stray layer x1 y1 x2 y2
    note [format "  %s fill at %.2f %.2f %.2f %.2f um" $layer [micron $x1] [micron $y1] [micron $x2] [micron $y2]]
  }

  # each such shape's surroundings cleared like a guide's, by the largest margin, so that no kept fill lies inside a
  # cleared box
  set stray_index {}
  foreach stray $strays {
    lassign $stray layer x1 y1 x2 y2
    set grown [list [expr {$x1 - $stray_margin}] [expr {$y1 - $stray_margin}] [expr {$x2 + $stray_margin}] \
      [expr {$y2 + $stray_margin}]]
    lappend cleared $grown
    foreach name $layer_names {
      file_box stray_index $name {*}$grown
    }
  }
  if {[llength $strays]} {
    set removed_around {}
    remove_fill $stray_index removed_around
    note "fill: removed around them: [by_layer $layer_names $removed_around]"
  }
  note "fill: [llength [$::block getFills]] shapes left"
}

# cleared boxes in nm, for the refill
set listing [open $::env(METAL_DIR)/cleared.txt w]
foreach box $cleared {
  puts $listing [join [lmap value $box {expr {round($value * 1000.0 / $dbu)}}]]
}
close $listing

read_extracted after
timing_table "slack on extracted parasitics, ns" $timing_before [timing_figures]

write_db $::env(METAL_OUTPUT)
