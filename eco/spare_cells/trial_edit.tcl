source $::env(TRIAL_TERMS)
source $::env(TRIAL_POINTS)
set fanout_limit 8

# registers and terms by query, each with the driver and loads that the netlist gave
set load [instance $load_register]
set load_previous [instance $load_previous_register]
set terms {}
foreach {half name polarity driver_name pin expected} $mask_terms {
  if {$polarity ne "true"} {
    stop "full_match\[$half\] on $name has polarity $polarity, which an inverter and a NOR2 cannot mask"
  }
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    stop "no net $name for full_match\[$half\]"
  }
  set source [driver $net]
  if {$source eq "NULL" || [term_name $source] ne "$driver_name/$pin"} {
    stop "net $name is not driven by $driver_name/$pin"
  }
  set found [lsort [lmap term [loads $net] {term_name $term}]]
  set wanted [lsort [lmap {inst load_pin} $expected {string cat $inst / $load_pin}]]
  if {$found ne $wanted} {
    stop "net $name has the loads $found, not $wanted"
  }
  lappend terms $half $net [$source getInst]
}
note "terms: [expr {[llength $terms] / 3}] nets carry full_match, each with its driver and loads as in the netlist"

# the cluster whose point is nearest the centroid of both registers and the term drivers
set places [list [centre $load] [centre $load_previous]]
foreach {half net source} $terms {
  lappend places [centre $source]
}
set centroid_x [expr {[::tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
set centroid_y [expr {[::tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
set distance {}
foreach {name point_x point_y kind} $::spare_points {
  set away [expr {abs($point_x - $centroid_x) + abs($point_y - $centroid_y)}]
  if {$distance eq "" || $away < $distance} {
    lassign [list $name $point_x $point_y $kind $away] cluster cluster_x cluster_y cluster_kind distance
  }
}
if {$distance eq ""} {
  stop "no cluster points in $::env(TRIAL_POINTS)"
}
note [format "cluster: %s (%s point at %.1f %.1f um), %.1f um from the centroid at %.1f %.1f um (Manhattan)" \
  $cluster $cluster_kind $cluster_x $cluster_y $distance $centroid_x $centroid_y]

proc spare {part master} {
  set inst [instance ${::cluster}_$part]
  if {[[$inst getMaster] getName] ne $master} {
    stop "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

set mux [spare mux2 sg13g2_mux2_1]
set flop [spare flop sg13g2_sdfrbpq_1]
set inverters [list [spare inv_0 sg13g2_inv_1] [spare inv_1 sg13g2_inv_1]]
set nors [list [spare nor2_0 sg13g2_nor2_1] [spare nor2_1 sg13g2_nor2_1]]
set clock_leaf [spare clock_leaf sg13g2_buf_4]
set scan_enable [spare scan_enable sg13g2_buf_1]
set scan_hop [spare scan_hop sg13g2_buf_1]
set offset 0.0
foreach inst [list $mux $flop {*}$inverters {*}$nors $clock_leaf $scan_enable $scan_hop] {
  lassign [centre $inst] x y
  set offset [expr {max($offset, abs($x - $cluster_x) + abs($y - $cluster_y))}]
}
note [format "cluster: the cells used stand within %.1f um of the point" $offset]

# every pin to be used on the cluster's own tie, every output to be used free
proc tie {inst pin master} {
  set source [driver [pin_net $inst $pin]]
  if {$source eq "NULL" || ![string match ${::cluster}_tie* [[$source getInst] getName]] ||
      [[[$source getInst] getMaster] getName] ne $master} {
    stop "[$inst getName]/$pin is not on a $master of $::cluster"
  }
}

set tied_low [list $mux A0 $mux S $flop D]
set outputs [list $mux X]
foreach inverter $inverters nor $nors {
  lappend tied_low $inverter A $nor A $nor B
  lappend outputs $inverter Y $nor Y
}
foreach {inst pin} [list {*}$tied_low $mux A1] {
  tie $inst $pin sg13g2_tielo
}
tie $flop RESET_B sg13g2_tiehi
foreach {inst pin} $outputs {
  if {[[$inst findITerm $pin] getNet] ne "NULL"} {
    stop "[$inst getName]/$pin is in use"
  }
}

# clocks: the clone must tick with load_previous, so both hang from core_clk through buffers alone
proc clock_path {inst} {
  set net [pin_net $inst CLK]
  set buffers {}
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      stop "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [[[$source getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell]} {
      stop "the clock of [$inst getName] passes [[$source getInst] getName] ($cell), which is no plain buffer"
    }
    lappend buffers [[$source getInst] getName]
    set net [pin_net [$source getInst] A]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port ne "core_clk"} {
    stop "the clock of [$inst getName] comes from $port, not core_clk"
  }
  return $buffers
}

set previous_buffers [clock_path $load_previous]
set clone_buffers [clock_path $flop]
if {[lindex $clone_buffers 0] ne [$clock_leaf getName]} {
  stop "[$flop getName] is clocked by [lindex $clone_buffers 0], not by its leaf [$clock_leaf getName]"
}
note "clock: [$load_previous getName] on core_clk through [llength $previous_buffers] buffers, [$flop getName]\
  through [llength $clone_buffers], none gated"

# the clone's scan place as the spare ECO made it; hold repair may have put buffers on its scan nets
proc is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

proc source_through_buffers {inst pin} {
  set source [driver [pin_net $inst $pin]]
  while {$source ne "NULL" && [is_buffer [$source getInst]] && ![string match ${::cluster}_* [[$source getInst] getName]]} {
    set source [driver [pin_net [$source getInst] A]]
  }
  if {$source eq "NULL"} {
    return none
  }
  return [[$source getInst] getName]
}

proc scan_load {net} {
  set targets [loads $net]
  while {[llength $targets] == 1 && [is_buffer [[lindex $targets 0] getInst]]} {
    set net [pin_net [[lindex $targets 0] getInst] X]
    set targets [loads $net]
  }
  if {[llength $targets] == 0 && [llength [$net getBTerms]] == 1} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  if {[llength $targets] == 1 && [[[lindex $targets 0] getMTerm] getName] eq "SCD"} {
    return [term_name [lindex $targets 0]]
  }
  return none
}

if {[source_through_buffers $flop SCE] ne [$scan_enable getName] ||
    [source_through_buffers $flop SCD] ne [$scan_hop getName]} {
  stop "[$flop getName] does not take SCE and SCD from [$scan_enable getName] and [$scan_hop getName]"
}
set clone_q [pin_net $flop Q]
set next_scan [scan_load $clone_q]
if {$next_scan eq "none"} {
  stop "[$flop getName]/Q drives [lmap term [loads $clone_q] {term_name $term}], not one scan input"
}
note "scan: [$flop getName] between [$scan_hop getName] and $next_scan"

# nets that gain a load
set load_q [pin_net $load Q]
set previous_d [pin_net $load_previous D]
set previous_reset [pin_net $load_previous RESET_B]
foreach {net what} [list $load_q "the Q of [$load getName]" $previous_d "the D of [$load_previous getName]"] {
  if {[llength [loads $net]] >= $fanout_limit} {
    stop "[$net getName], $what, has [llength [loads $net]] loads already"
  }
}
if {[llength [loads $previous_reset]] >= $fanout_limit} {
  stop "[$previous_reset getName], the reset of [$load_previous getName], has [llength [loads $previous_reset]]\
    loads already; take the clone's reset from another net of the same reset tree that has a free load and only\
    buffers between it and the tree's root"
}
note "fanout: [$load_q getName] [llength [loads $load_q]], [$previous_d getName] [llength [loads $previous_d]],\
  [$previous_reset getName] [llength [loads $previous_reset]] loads before the clone's"

# paths timed before and after
set load_name [$load getName]
set previous_name [$load_previous getName]
timed_path "$load_name to the mux" -from $load_name/CLK -through [$mux getName]/A0
timed_path "clone to the mux" -from [$flop getName]/CLK -through [$mux getName]/S
timed_path "clone, every path from it" -from [$flop getName]/CLK
timed_path "$previous_name data" -to $previous_name/D
timed_path "clone data" -to [$flop getName]/D
timed_path "clone reset" -to [$flop getName]/RESET_B
foreach {half net source} $terms nor $nors {
  timed_path "full_match\[$half\] at [$source getName]/Y" -through [$source getName]/Y
  timed_path "full_match\[$half\] through [$nor getName]" -through [$nor getName]/Y
}

proc rewire {} {
  global cluster mux flop inverters nors terms tied_low load_q clone_q previous_d previous_reset

  # used pins off their ties
  foreach {inst pin} [list {*}$tied_low $flop RESET_B] {
    reconnect $inst $pin NULL
  }

  # load rise, load and not the clone of load_previous; A1 stays low
  set load_rise [new_net ${cluster}_load_rise]
  reconnect $mux A0 $load_q
  reconnect $mux S $clone_q
  reconnect $mux X $load_rise

  # the clone takes load_previous's data and reset and keeps its own clock and scan place
  reconnect $flop D $previous_d
  reconnect $flop RESET_B $previous_reset

  # each term masked by NOR2(NOT term, load_rise), which takes over every load of the term
  foreach {half net source} $terms inverter $inverters nor $nors {
    set inverted [new_net ${cluster}_full_match_${half}_inverted]
    set masked [new_net ${cluster}_full_match_${half}_masked]
    set moved [loads $net]
    foreach term $moved {
      reconnect [$term getInst] [[$term getMTerm] getName] $masked
    }
    reconnect $inverter A $net
    reconnect $inverter Y $inverted
    reconnect $nor A $inverted
    reconnect $nor B $load_rise
    reconnect $nor Y $masked
    note "mask: full_match\[$half\] on [$net getName] through [$inverter getName] and [$nor getName] to\
      [llength $moved] loads"
  }

  # a tie left without loads keeps its net: sign-off counts a cell with every signal pin open as removed
  foreach inst [$::block getInsts] {
    if {![string match ${cluster}_tie* [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
        note "tie: [$inst getName] keeps [llength [loads [$term getNet]]] loads on [[$term getNet] getName]"
      }
    }
  }
}
