# a release's constraints may stand in a folder of their own
set ::constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set ::constraints_dir $::env(CONSTRAINTS_DIR)
}

set step $::env(VIEW_STEP)
set top $::env(VIEW_TOP)
set directory $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)

# abstract
if {$step eq "abstract"} {
  write_abstract_lef $directory/$top.abstract.lef
  exit
}

set mode $::env(VIEW_MODE)
set corners {slow typ fast}

# constraints of one mode, with every corner loaded
# the port budgets take their reference pin from the built tree only when it is marked built, and the pin is chosen
# as the register nearest the mean arrival at all three corners at once
if {$step eq "constraints"} {
  set_mode $mode
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty $lib
    }
    read_spef -name $corner $::env(VIEW_SPEF_$corner)
  }
  foreach corner $corners {
    define_scene $corner -mode $mode -liberty $::env(VIEW_LIBS_$corner) -spef $corner
  }
  set ::clock_tree_built 1
  source $::constraints_dir/$mode.sdc
  write_sdc -mode $mode $::env(VIEW_SDC)
  exit
}

# timing model of one mode at one corner
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS_$corner) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF_$corner)
read_sdc $::env(VIEW_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_${mode}_$corner $directory/${top}_${mode}_$corner.lib
