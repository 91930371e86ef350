# the fallback: the 14 registers' data cones copied gate for gate from the resynthesised release 1.2 netlist
# (eco/earlier_strips/cones.py), release 1.1 registers and ports at their edge, and the old cones' cells that are
# left without loads removed. drum_tick reaches every copy, so its paths are reported.

# release 1.1 signals at the edge: a register output directly while it has a spare load, otherwise through a new
# buffer beside its driver; a port through its input buffer's output
set net_map {}
set taps 0
foreach {name kind object pin} $cone_boundary {
  if {$kind eq "port"} {
    set port_loads [loads [$::block findNet $object]]
    if {[llength $port_loads] != 1} {
      stop "port $object has no single input buffer"
    }
    set net [pin_net [[lindex $port_loads 0] getInst] X]
  } else {
    set net [pin_net [instance $object] $pin]
  }
  dict set net_map $name $net
}
set demand {}
foreach {name master pins} $cone_gates {
  dict for {pin net} $pins {
    if {[dict exists $net_map $net]} {
      dict incr demand $net
    }
  }
}
dict for {name net} $net_map {
  set wanted [expr {[dict exists $demand $name] ? [dict get $demand $name] : 0}]
  if {[llength [loads $net]] + $wanted <= $::fanout_limit} {
    continue
  }
  set label eco_cone_tap_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set source [driver $net]
  set buffer [new_inst sg13g2_buf_2 $label {*}[centre [$source getInst]]]
  set tapped [new_net ${label}_net]
  connect $buffer A $net
  connect $buffer X $tapped
  dict set net_map $name $tapped
  incr taps
}

proc mapped {name} {
  global net_map
  if {![dict exists $net_map $name]} {
    dict set net_map $name [new_net eco_cone_net_[dict size $net_map]]
  }
  return [dict get $net_map $name]
}

# the new gates, first placed at their target register
set gates {}
foreach {name master pins} $cone_gates {
  set inst [new_inst $master eco_cone_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _] 0 0]
  dict for {pin net} $pins {
    connect $inst $pin [mapped $net]
  }
  lappend gates $inst
}
set origin {}
foreach {register net} $cone_targets {
  set inst [instance $register]
  set old [pin_net $inst D]
  [$inst findITerm D] disconnect
  connect $inst D [mapped $net]
  lappend origin [centre $inst]
}
set x [expr {[::tcl::mathop::+ {*}[lmap point $origin {lindex $point 0}]] / [llength $origin]}]
set y [expr {[::tcl::mathop::+ {*}[lmap point $origin {lindex $point 1}]] / [llength $origin]}]
foreach inst $gates {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
note "cones: [llength $gates] gates copied for [expr {[llength $cone_targets] / 2}] registers, $taps taps"

# release 1.1 cells left without loads, each checked before it goes
foreach name $cone_removed {
  set inst [instance $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [loads [$term getNet]]]} {
      stop "$name still drives [llength [loads [$term getNet]]] loads"
    }
  }
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed $name
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
note "removed: [llength $::removed] release 1.1 cells left without loads"

# each new gate at the mean of the cells it connects to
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
for {set round 0} {$round < 30} {incr round} {
  foreach inst $gates {
    set points [lmap other [neighbours $inst] {centre $other}]
    if {[llength $points]} {
      $inst setLocation [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
        [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    }
  }
}

# new nets over the fanout limit, split by location
proc split_net {net prefix} {
  set terms [lsort -command {apply {{a b} {
    lassign [centre [$a getInst]] ax ay
    lassign [centre [$b getInst]] bx by
    expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx)))}
  }}} [loads $net]]
  if {[llength $terms] <= $::fanout_limit} {
    return 0
  }
  set groups [expr {int(ceil([llength $terms] / double($::fanout_limit - 1)))}]
  set size [expr {int(ceil([llength $terms] / double($groups)))}]
  set added 0
  for {set first 0} {$first < [llength $terms]} {incr first $size} {
    set group [lrange $terms $first [expr {$first + $size - 1}]]
    set points [lmap term $group {centre [$term getInst]}]
    set name ${prefix}_$added
    set buffer [new_inst sg13g2_buf_4 $name [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] /
      [llength $points]}] [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set branch [new_net ${name}_net]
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
  return [expr {$added + [split_net $net $prefix]}]
}
set split 0
foreach net [$::block getNets] {
  if {[string match eco_cone_* [$net getName]]} {
    incr split [split_net $net [string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]_fanout]
  }
}
note "fanout: $split buffers on new nets over $::fanout_limit loads"
