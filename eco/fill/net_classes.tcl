set session_name net_classes
source [file join [file dirname [info script]] fill_timing_session.tcl]

set mode [setting CLASSES_MODE]
set margin [setting CLASSES_MARGIN]
set out [setting CLASSES_OUT]
if {![string is double -strict $margin]} {
  fail "CLASSES_MARGIN is $margin, not a time in ns"
}
set hook [expr {[info exists ::env(CLASSES_HOOK)] ? $::env(CLASSES_HOOK) : ""}]
set bounded [expr {[info exists ::env(CLASSES_BOUNDED)] ? $::env(CLASSES_BOUNDED) : ""}]

# layout, slow corner and one mode
set spef [setting CLASSES_SPEF]
load_layout [setting CLASSES_LIBS] [setting CLASSES_DB]
read_parasitics $spef
constrain $mode $spef $hook
check_annotation $mode
set clocks [clock_nets]
set per_clock {}
dict for {net clock} $clocks {
  dict incr per_clock $clock
}
if {![dict exists $per_clock core_clk] || ![dict exists $per_clock reg_clk]} {
  fail "$mode: no network found for core_clk or reg_clk"
}
set plain_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

# the bound on late arrivals alone, as the fill-aware check reads it
if {$bounded ne ""} {
  read_parasitics $bounded -max
  check_annotation "$mode bounded"
}
set bounded_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

# worst pin transition of every clock net
set channel [open $out.clocks.tsv w]
dict for {net clock} $clocks {
  set worst -1.0
  set worst_pin ""
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$mode: unread slew at [get_full_name $pin]: $slew"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [join [list [[sta::sta_to_db_net $net] getName] $clock [ns $worst] $worst_pin] \t]
}
close $channel

# the data nets of the worst path to every endpoint under the margin
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max [expr {$margin - 1e-6}]]
set channel [open $out.paths.tsv w]
foreach end $ends {
  set nets {}
  foreach point [get_property $end points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      if {![dict exists $clocks $net]} {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  puts $channel [join [list [get_full_name [get_property $end endpoint]] [ns [get_property $end slack]] \
    {*}[dict keys $nets]] \t]
}
close $channel

puts "$mode: worst setup slack [format %.3f $plain_worst] ns without the bound, [format %.3f $bounded_worst] ns with it,\
  [llength $ends] endpoints under [format %.3f $margin] ns"
puts "net_classes: $mode written to $out.clocks.tsv and $out.paths.tsv"
exit 0
