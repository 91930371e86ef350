source flow/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# trunk nets that the double spacing sends round the macros keep the default rule
# Where a trunk net's only way is a channel between macros, whose Metal1 to Metal4 are blocked, its wide rule found no
# room and the route ran up to five times its span on Metal5, which cost more transition than the rule saves. A first
# route finds them; the flow's own route then runs with their rule taken off.
global_route -allow_congestion
set trunk_detour 1.5
set kept 0
set dropped {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # a guide covers a run of gcells on one layer, so its length is the difference of its sides
  set routed 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set routed [expr {$routed + abs([$box dx] - [$box dy])}]
  }
  if {$routed > $trunk_detour * $span + [ord::microns_to_dbu 50]} {
    $net setNonDefaultRule NULL
    lappend dropped [format "%s %.0f um routed for a span of %.0f um" [$net getName] [ord::dbu_to_microns $routed] [ord::dbu_to_microns $span]]
  } else {
    incr kept
  }
}
puts "clock trunk: $kept nets keep the rule clock_trunk, [llength $dropped] lose it"
foreach line $dropped {
  puts "clock trunk: default rule for $line"
}
