source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# mission mode with the built tree, setup at the slow corner and hold at the fast one
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # the extraction lands on one corner only, so each corner reads it back from the file
  set spef [file rootname $::env(STAGE_DEF)].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

set report [open $::env(STAGE_REPORT) w]
puts $report "mode func, parasitics $::env(STAGE_PARASITICS)"
puts $report "setup wns, slow: [format %.3f [worst_slack -max -corner slow]] ns"
puts $report "setup tns, slow: [format %.3f [total_negative_slack -max -corner slow]] ns"
puts $report "hold wns, fast: [format %.3f [worst_slack -min -corner fast]] ns"
puts $report "hold tns, fast: [format %.3f [total_negative_slack -min -corner fast]] ns"

# cell area without macros and fill
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
puts $report "cell area: [format %.0f [expr {$area / pow([ord::microns_to_dbu 1], 2)}]] um2"

# clock pins at the slow corner, where 0.22 ns stands for the typical corner's limit of 0.15 ns
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.22} {
    incr over
  }
}
puts $report "clock pin slew, slow: [format %.3f $worst] ns, $over pins over 0.22 ns"
puts $report ""
close $report
report_clock_skew >> $::env(STAGE_REPORT)
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(STAGE_PATHS)
