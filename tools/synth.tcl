set out $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# libraries, with the listed memories alone
set memories {}
set file [open $::env(MEMORY_LIST)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 7 && [string index $line 0] ne "#"} {
    lappend memories $line
  }
}
close $file
if {![llength $memories]} {
  error "no memories in $::env(MEMORY_LIST)"
}

read_liberty $::env(SC_SLOW_LIB)
foreach memory $memories {
  read_liberty [lindex $memory 2]
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach memory $memories {
  read_lef [lindex $memory 1]
}

# scan flops come in after the floorplan, clock gates only where the text has them
set_dont_use [concat $::env(DONT_USE_CELLS) {sg13g2_sdf*}]

# registers as written, so that equivalence pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart for the count of cells, logic is still optimised across them
set_keep_hierarchy -all -across

set file [open $::env(RTL_FILE_LIST)]
set files [split [string trim [read $file]] "\n"]
close $file

# withdrawn shapes are boxes with ports alone, there only to be found and named
set file [open $::env(WITHDRAWN_PORTS)]
set withdrawn_shapes [regexp -all -inline -line {^module\s+(\w+)} [read $file]]
close $file
set withdrawn_shapes [lmap {match shape} $withdrawn_shapes {set shape}]
set boxes {}
foreach shape $withdrawn_shapes {
  lappend boxes -blackbox $shape
}
read_rtl -top $top {*}$boxes $::env(WITHDRAWN_PORTS) {*}$files
link_design $top

# withdrawn shapes
set withdrawn {}
foreach shape $withdrawn_shapes {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $shape"] {
    lappend withdrawn "[get_full_name $cell] ($shape)"
  }
}
if {[llength $withdrawn]} {
  puts stderr "ERROR: withdrawn memory shape instantiated: [join $withdrawn {, }]"
  exit 1
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_self_check

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat
