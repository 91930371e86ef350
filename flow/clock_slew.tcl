# clock nets whose loads see a slower transition than the aim get a stronger driver; a clock gate, which comes in
# one size only, gets a small buffer beside it
proc repair_clock_slew {aim} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set resized 0
    foreach inst [get_cells *] {
      set master [get_property $inst ref_name]
      if {$master ne "sg13g2_slgcp_1" && [lsearch -exact $sizes $master] < 0} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {![sta::is_clock $output]} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $aim} {
        continue
      }
      if {$master eq "sg13g2_slgcp_1"} {
        set location [[sta::sta_to_db_inst $inst] getLocation]
        set x [ord::dbu_to_microns [lindex $location 0]]
        set y [ord::dbu_to_microns [lindex $location 1]]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] -location [list $x $y] \
          -buffer_name clkgate_buf -net_name clkgate_net
        incr resized
      } else {
        set index [lsearch -exact $sizes $master]
        if {$index < [llength $sizes] - 1} {
          replace_cell $inst [lindex $sizes [expr {$index + 1}]]
          incr resized
        }
      }
    }
    puts "clock slew repair, pass $pass: $resized cells resized against an aim of [format %.0f [expr {$aim * 1000}]] ps"
    incr total $resized
    if {!$resized} {
      break
    }
  }
  return $total
}
