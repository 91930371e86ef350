set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# ports by edge, in the committed order
set order {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set edge [lindex $line 0]
  foreach word [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge "$base\[$bit\]"
      }
    } else {
      dict lappend order $edge $word
    }
  }
}
close $file

set placed {}
dict for {edge names} $order {
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order names $name, which is no port"
    }
    if {[dict exists $placed $name]} {
      error "pin order names $name twice"
    }
    dict set placed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "pin order leaves out [$bterm getName]"
  }
}

proc macro_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $found
}

# pitch as wide as the span allows, up to the widest wanted, on a multiple of the track pitch
proc spread {names low high widest track} {
  set count [llength $names]
  set pitch [expr {min($widest, ($high - $low) / $count)}]
  set pitch [expr {floor($pitch / $track) * $track}]
  if {$pitch < $track} {
    error "[lindex $names 0] and [expr {$count - 1}] more ports do not fit between $low and $high um"
  }
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$start + $index * $pitch}]
  }
  return $places
}

# west: raster stream beside the formatter
set names [dict get $order west]
foreach name $names y [lreverse [spread $names $die_y0 $die_y1 4.2 0.42]] {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $y] -force_to_die_boundary
}

# east: driver bus between the keep-out and the gain pair's halo, lane 0 at the top
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set gain_bottom [tcl::mathfunc::min {*}[lmap box [macro_box "u_gain_memory.*"] {lindex $box 1}]]
set keepout_top [expr {$die_y0 + ($die_y1 - $die_y0) / 4}]
set names [dict get $order east]
foreach name $names y [lreverse [spread $names [expr {$keepout_top + 2 * $halo}] [expr {$gain_bottom - 2 * $halo}] 4.2 0.42]] {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -force_to_die_boundary
}

# north: register port, tick, clocks and resets in the gap between the strips and the gain pair
set strips_east [tcl::mathfunc::max {*}[lmap box [macro_box "u_corner_turn.*"] {lindex $box 2}]]
set gain_west [tcl::mathfunc::min {*}[lmap box [macro_box "u_gain_memory.*"] {lindex $box 0}]]
set names [dict get $order north]
foreach name $names x [spread $names $strips_east $gain_west 4.8 0.48] {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y1] -force_to_die_boundary
}

# south: test ports west of the keep-out
set keepout_west [expr {$die_x1 - ($die_y1 - $die_y0) / 4}]
set names [dict get $order south]
foreach name $names x [spread $names $die_x0 $keepout_west 200.0 0.48] {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
}

puts "pins: [dict size $placed] placed from $::env(PIN_ORDER_FILE)"
