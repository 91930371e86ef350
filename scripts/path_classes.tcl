# a release's constraints may stand in a folder of their own
set ::constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set ::constraints_dir $::env(CONSTRAINTS_DIR)
}

proc fail {message} {
  puts "path_classes: FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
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

set mode [setting PATHS_MODE]
set check [setting PATHS_CHECK]
set out [setting PATHS_OUT]
switch $check {
  setup { set delay max }
  hold { set delay min }
  default { fail "PATHS_CHECK is $check, not setup or hold" }
}

# path classes
# a class is a name, a label, the sessions (mode/check) that must find a path in it, and the bounds of the
# search, each a list of ports, a pin set named below, or a clock
# in shift, scan_en holds the memory enables off, so the SRAM inputs have no check, and the reset ports drive the
# clear pins past the synchronisers. The crossings, the SRAM masks (set from the held register address) and the
# reset ports have no hold check, by the constraints.
set classes {
  raster_in "raster in (rs_data, rs_valid, rs_last)" {func/setup func/hold shift/setup shift/hold}
    {-from {ports rs_data[*] rs_valid rs_last}}
  raster_out "raster out (rs_ready)" {func/setup func/hold shift/setup shift/hold}
    {-to {ports rs_ready}}
  tick "tick (drum_tick)" {func/setup func/hold shift/setup shift/hold}
    {-from {ports drum_tick}}
  driver_bus "driver bus (drv_code, drv_valid, drv_frame_start)" {func/setup func/hold shift/setup shift/hold}
    {-to {ports drv_code[*] drv_valid drv_frame_start}}
  register_in "register port in (reg_req, reg_we, reg_addr, reg_wdata)" {func/setup func/hold shift/setup shift/hold}
    {-from {ports reg_req reg_we reg_addr[*] reg_wdata[*]}}
  register_out "register port out (reg_ack, reg_rdata)" {func/setup func/hold shift/setup shift/hold}
    {-to {ports reg_ack reg_rdata[*]}}
  test_in "test ports in (scan_en, test_mode, scan_in)" {func/setup func/hold shift/setup shift/hold}
    {-from {ports scan_en test_mode scan_in[*]}}
  test_out "test ports out (scan_out)" {func/setup func/hold shift/setup shift/hold}
    {-to {ports scan_out[*]}}
  core_flops "core_clk register to register" {func/setup func/hold shift/setup shift/hold}
    {-from {pins core_clock} -to {pins core_data}}
  reg_flops "reg_clk register to register" {func/setup func/hold shift/setup shift/hold}
    {-from {pins reg_clock} -to {pins reg_data}}
  sram_read "SRAM read (A_CLK to A_DOUT into the capture)" {func/setup func/hold shift/setup shift/hold}
    {-from {pins sram_clock} -to {pins core_data}}
  sram_address "SRAM address (A_ADDR)" {func/setup func/hold}
    {-to {pins sram_address}}
  sram_data "SRAM data (A_DIN)" {func/setup func/hold}
    {-to {pins sram_data}}
  sram_enable "SRAM enables (A_MEN, A_WEN, A_REN)" {func/setup func/hold}
    {-to {pins sram_enable}}
  sram_mask "SRAM masks (A_BM)" {func/setup}
    {-to {pins sram_mask}}
  crossing_core "register crossing, reg_clk to core_clk" {func/setup shift/setup}
    {-from {clock reg_clk} -to {clock core_clk}}
  crossing_reg "register crossing, core_clk to reg_clk" {func/setup shift/setup}
    {-from {clock core_clk} -to {clock reg_clk}}
  reset_ports "reset ports (core_rst_n, reg_rst_n)" {func/setup shift/setup}
    {-from {ports core_rst_n reg_rst_n}}
  reset_release "recovery and removal from the reset synchronisers" {func/setup func/hold}
    {-from {pins reset_sync_clock} -to {pins asynchronous}}
  clock_gating "clock gate enables (GATE, SCE)" {func/setup func/hold shift/setup shift/hold}
    {-to {pins gate_enable}}
}
if {[info exists ::env(PATHS_CLASSES)] && $::env(PATHS_CLASSES) ne ""} {
  source [need_file $::env(PATHS_CLASSES)]
}

# libraries, database and parasitics
set spef [need_file [setting PATHS_SPEF]]
foreach library [setting PATHS_LIBS] {
  read_liberty [need_file $library]
}
read_db [need_file [setting PATHS_DB]]
set unmodelled {}
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} {
    dict incr unmodelled [get_property $cell ref_name]
  }
}
if {[dict size $unmodelled]} {
  fail "no Liberty for [join [dict keys $unmodelled] {, }]"
}
read_spef $spef

# constraints
# the SPEF is read again once the constraints have set the port loads, as in the sign-off run, so that the
# figures match it. The output delays are held back until then and set below.
set output_delays {}
rename set_output_delay set_output_delay_now
proc set_output_delay {args} {
  lappend ::output_delays $args
}
set ::clock_tree_built 1
source [need_file $::constraints_dir/$mode.sdc]
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} {
  source [need_file $::env(PATHS_SDC)]
}
rename set_output_delay {}
rename set_output_delay_now set_output_delay
set_propagated_clock [all_clocks]
read_spef $spef

# the timer's own settings
if {[info exists ::env(PATHS_HOOK)] && $::env(PATHS_HOOK) ne ""} {
  source [need_file $::env(PATHS_HOOK)]
}

# output delays against a register's clock
# Sign-off times an output delay with -reference_pin against that pin's clock arrival on the side of the data path
# (late for setup, early for hold) and removes no common pessimism. This timer takes the other side less the common
# pessimism and reads tens of picoseconds less slack at the output ports. Each such delay is therefore set against
# the ideal clock edge, less the arrival that sign-off takes at its pin.
proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set name [get_name $clock]
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $name] $text -> early late]} {
    fail "no $name arrival at the reference pin [get_full_name $pin]"
  }
  expr {($side eq "max" ? $late : $early) - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

foreach call $output_delays {
  set at [lsearch -exact $call -reference_pin]
  if {$at < 0} {
    set_output_delay {*}$call
    continue
  }
  set pin [lindex $call $at+1]
  set call [lreplace $call $at $at+1]
  set at [lsearch -exact $call -clock]
  if {$at < 0 || "-clock_fall" in $call} {
    fail "output delay against [get_full_name $pin] without a rising clock edge: $call"
  }
  set clock [get_clocks [lindex $call $at+1]]
  set options [lrange $call 0 end-2]
  lassign [lrange $call end-1 end] value ports
  foreach side {max min} {
    if {"-$side" in $options} {
      set_output_delay {*}$options [expr {$value - [reference_arrival $pin $clock $side]}] $ports
    } elseif {"-max" ni $options && "-min" ni $options} {
      set_output_delay {*}$options -$side [expr {$value - [reference_arrival $pin $clock $side]}] $ports
    }
  }
}

proc unloaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

# spare gates' outputs have no net, and a tie cell that a metal-only change left without loads drives a net
# without wire; neither has parasitics or a timing path, so both are left out of the count
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> open partial]} {
  fail "unread annotation report: $annotation"
}
set listed 0
set dangling 0
foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [unloaded $pin]} {
    incr dangling
  }
}
if {$listed != $open} {
  fail "annotation report lists $listed unannotated drivers, not $open"
}
set open [expr {$open - $dangling}]
if {$open || $partial} {
  fail "[file tail $spef] leaves $open drivers unannotated and $partial partially annotated"
}

# pin sets
set sets {}
foreach name {core_clock core_data reg_clock reg_data sram_clock sram_address sram_data sram_enable sram_mask
  reset_sync_clock asynchronous gate_enable} {
  dict set sets $name {}
}
foreach clock {core_clk reg_clk} {
  set domain [lindex [split $clock _] 0]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      dict lappend sets sram_clock $pin
    } else {
      dict lappend sets ${domain}_clock $pin
    }
  }
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    set cell [$pin instance]
    set name [get_property $pin lib_pin_name]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      switch -glob $name {
        A_ADDR* { dict lappend sets sram_address $pin }
        A_DIN* { dict lappend sets sram_data $pin }
        A_MEN - A_WEN - A_REN { dict lappend sets sram_enable $pin }
        A_BM* { dict lappend sets sram_mask $pin }
      }
    } elseif {$name in {RESET_B SET_B}} {
      dict lappend sets asynchronous $pin
    } else {
      dict lappend sets ${domain}_data $pin
    }
  }
}
dict set sets reset_sync_clock [get_pins -quiet {u_core_reset.*/CLK u_reg_reset.*/CLK}]
foreach cell [get_cells *] {
  if {[get_property $cell is_clock_gate]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {GATE SCE}} {
        dict lappend sets gate_enable $pin
      }
    }
  }
}
dict for {name pins} $sets {
  puts "pin set $name: [llength $pins]"
}

proc bound_objects {bound} {
  set kind [lindex $bound 0]
  set names [lrange $bound 1 end]
  switch $kind {
    ports {
      set found {}
      foreach pattern $names {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
          fail "no port matches $pattern"
        }
        lappend found {*}$ports
      }
      return $found
    }
    pins {
      if {![dict exists $::sets $names]} {
        fail "no pin set named $names"
      }
      set pins [dict get $::sets $names]
      if {![llength $pins]} {
        fail "the pin set $names is empty"
      }
      return $pins
    }
    clock {
      set clocks [get_clocks -quiet $names]
      if {![llength $clocks]} {
        fail "no clock named $names"
      }
      return $clocks
    }
  }
  fail "unknown bound '$bound'"
}

set queries {}
foreach {name label expected bounds} $classes {
  set arguments {}
  foreach {option bound} $bounds {
    if {$option ni {-from -through -to}} {
      fail "class $name: unknown option $option"
    }
    lappend arguments $option [bound_objects $bound]
  }
  lappend queries $name $label $expected $arguments
}

proc ns {value} {
  format %.6f $value
}

set table [open $out.tsv w]
proc row {args} {
  puts $::table [join $args \t]
}
row session $mode $check [file tail $spef]

# worst path of every endpoint
set all_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $all_ends]} {
  fail "no $check path at all"
}
set endpoints {}
foreach end $all_ends {
  set pin [get_full_name [get_property $end endpoint]]
  if {![dict exists $endpoints $pin]} {
    dict set endpoints $pin [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
  }
}
set worst [lindex $all_ends 0]
row worst [ns [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]] [$worst path_group_name]

# classes
set classified {}
foreach {name label expected arguments} $queries {
  set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set seen {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    dict set seen $pin 1
    dict set classified $pin 1
  }
  if {[llength $ends]} {
    set end [lindex $ends 0]
    row class $name $label [join $expected ,] [dict size $seen] [ns [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  } else {
    row class $name $label [join $expected ,] 0 - - -
  }
}

# endpoints in no class
set unclassified {}
dict for {pin found} $endpoints {
  if {![dict exists $classified $pin]} {
    lappend unclassified [list $pin {*}$found]
  }
}
row endpoints [dict size $endpoints] [llength $unclassified]
foreach item [lrange [lsort -real -index 1 $unclassified] 0 9] {
  lassign $item pin slack start
  row unclassified [ns $slack] $start $pin
}

# period-bound core_clk paths: flop to flop, flop to SRAM and SRAM to flop
if {$check eq "setup"} {
  set sram_inputs [concat [dict get $sets sram_address] [dict get $sets sram_data] [dict get $sets sram_enable] \
    [dict get $sets sram_mask]]
  foreach {kind from_pins to_pins} [list \
    flop-flop [dict get $sets core_clock] [dict get $sets core_data] \
    flop-sram [dict get $sets core_clock] $sram_inputs \
    sram-flop [dict get $sets sram_clock] [dict get $sets core_data]] {
    set found ""
    foreach end [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 100 -sort_by_slack] {
      if {![$end is_path_delay] && [get_name [get_property $end endpoint_clock]] eq "core_clk"} {
        set found $end
        break
      }
    }
    if {$found eq ""} {
      row period $kind - - -
    } else {
      row period $kind [ns [get_property $found slack]] [get_full_name [get_property $found startpoint]] \
        [get_full_name [get_property $found endpoint]]
    }
  }
}

# worst path of each group, the worst first
report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out.rpt
row end
close $table
puts "path_classes: $mode $check written to $out.tsv"
exit 0
