read_db $::env(CLOCK_DB)
foreach file $::env(TYPICAL_LIBS) {
  read_liberty $file
}
source constraints/func.sdc

# the clock buffer that drives the most register clock pins and nothing else, the widest spread of them first
set block [ord::get_db_block]
set chosen ""
set most 0
set widest 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_cells *]] {
  if {![get_property $cell is_buffer] || [get_property $cell ref_name] eq "sg13g2_buf_1"} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![sta::is_clock $output]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set leaf 1
  set box [[$block findInst [get_full_name $cell]] getBBox]
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  foreach load $loads {
    set load_cell [$load instance]
    if {![get_property $load is_register_clock] || [get_property $load_cell is_memory]} {
      set leaf 0
    }
    set box [[$block findInst [get_full_name $load_cell]] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$leaf && ([llength $loads] > $most || ([llength $loads] == $most && $span > $widest))} {
    set most [llength $loads]
    set widest $span
    set chosen $cell
  }
}
if {$chosen eq ""} {
  error "no clock buffer drives register clock pins alone"
}

set name [get_full_name $chosen]
set master [get_property $chosen ref_name]
set net [get_full_name [get_nets -of_objects [get_pins -of_objects $chosen -filter "direction == output"]]]
if {![replace_cell $chosen sg13g2_buf_1]} {
  error "$name was not resized"
}
puts "downsized clock buffer $name from $master to sg13g2_buf_1, driving $most register clock pins on $net,\
  [format %.1f [expr {$widest / double([$block getDbUnitsPerMicron])}]] um across"
write_db $::env(DOWNSIZED_DB)
