source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)

# mission mode, setup at the slow corner and hold at the fast one
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(PLACE_REPORT) w]
puts $report "mode func, parasitics estimated from placement"
puts $report "setup wns, slow: [format %.3f [worst_slack -max -corner slow]] ns"
puts $report "setup tns, slow: [format %.3f [total_negative_slack -max -corner slow]] ns"
puts $report "hold wns, fast: [format %.3f [worst_slack -min -corner fast]] ns"
puts $report "hold tns, fast: [format %.3f [total_negative_slack -min -corner fast]] ns"
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(PLACE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout >> $::env(PLACE_REPORT)
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(PLACE_PATHS)

# checks that the flow must pass
check_setup -verbose > $::env(PLACE_CHECKS)
check_placement -verbose -report_file_name $::env(PLACE_ILLEGAL)
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(PLACE_GRID_$net)
}

# congestion, from a global route of the placement
global_route -verbose -allow_congestion -congestion_report_file $::env(PLACE_CONGESTION)
