read_db $::env(VIEW_ODB)

# parasitics and abstract, once
if {$::env(VIEW_CORNER) eq "none"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(VIEW_RCX)
  write_spef $::env(VIEW_DIR)/$::env(VIEW_TOP).spef
  write_abstract_lef $::env(VIEW_DIR)/$::env(VIEW_TOP).lef
  exit
}

# timing model of one corner, in a session of its own
# the constraints lose set_driving_cell here, which the model would otherwise add to every arc from the clock ports
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_DIR)/$::env(VIEW_TOP).spef
set core_period 8.68
set reg_period 20.0
set test_setting 0
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(VIEW_TOP)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "typ"} {
  write_sdc $::env(VIEW_DIR)/$::env(VIEW_TOP).sdc
}
