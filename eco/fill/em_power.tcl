proc fail {message} {
  puts "em_power: FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing file $path"
  }
  return $path
}

set corner [setting EM_CORNER]
set out [setting EM_OUT]
file mkdir $out
foreach name {instances.tsv nets.tsv summary.txt} {
  file delete -force $out/$name
}

# libraries
# the kit's macro Liberty gives the read data a rising_edge arc from the clock, behind which the timer drops the
# workload's activity on the nets that the macros drive. The arc is read as combinational, as sign-off's power
# reads it, so that every corner is computed as sign-off computed the typical one.
read_liberty [need_file [setting EM_CELL_LIB]]
foreach library [setting EM_MACRO_LIBS] {
  set stream [open [need_file $library]]
  set text [read $stream]
  close $stream
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
    fail "$library: expected one rising_edge arc"
  }
  set copy $out/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# layout, parasitics and workload
read_db [need_file [setting EM_DB]]
set spef [need_file [setting EM_SPEF]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need_file [setting EM_PORTS]]
namespace eval ::so {}
source [need_file [setting EM_ACTIVITY]]

set scene [sta::cmd_scene]

# power per instance, as sign-off's power sums it
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set count 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  incr count
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table
if {$unannotated > 0} {
  fail "$unannotated connected pins without the workload's activity"
}

# each net's driver, load capacitance and driver transition
set table [open $out/nets.tsv w]
puts $table "net\tdriver\tpin_cap_f\twire_cap_f\tslew_s"
set nets 0
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} continue
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {output inout}} {
      lappend drivers [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {input inout}} {
      lappend drivers [list [get_full_name $port] [get_property $port slew_max]]
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [get_full_name $net] has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] driver slew
  puts $table [join [list [string map {\\ {}} [get_full_name $net]] [string map {\\ {}} $driver] \
    [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] [expr {$slew * 1e-9}]] \t]
  incr nets
}
close $table

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
foreach name {internal_w switching_w leakage_w total_w} value $sums {
  puts $summary "$name $value"
}
puts $summary "instances $count"
puts $summary "nets $nets"
close $summary
puts "em_power: $corner [format %.4f [expr {[lindex $sums 3] * 1e3}]] mW over $count instances, $nets nets"
