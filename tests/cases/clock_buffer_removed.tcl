read_db $::env(CLOCK_DB)
foreach file $::env(TYPICAL_LIBS) {
  read_liberty $file
}
source constraints/func.sdc
set block [ord::get_db_block]

# the leaf buffer of the clock tree with the most loads, first by name, whose loads move to the net that feeds it
set chosen ""
set most 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_cells *]] {
  if {![get_property $cell is_buffer]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![sta::is_clock $output]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set leaf 1
  foreach load $loads {
    set load_cell [$load instance]
    if {[get_property $load_cell is_buffer] || [get_property $load_cell is_clock_gate]} {
      set leaf 0
    }
  }
  if {$leaf && [llength $loads] > $most} {
    set most [llength $loads]
    set chosen [$block findInst [get_full_name $cell]]
    set input_pin [get_property [get_pins -of_objects $cell -filter "direction == input"] name]
    set output_pin [get_property $output name]
  }
}
if {$chosen eq ""} {
  error "no leaf clock buffer found"
}

set input_net [[$chosen findITerm $input_pin] getNet]
set output_net [[$chosen findITerm $output_pin] getNet]
set name [$chosen getName]
set moved 0
foreach iterm [$output_net getITerms] {
  if {[$iterm getInst] ne $chosen} {
    $iterm disconnect
    $iterm connect $input_net
    incr moved
  }
}
odb::dbInst_destroy $chosen
odb::dbNet_destroy $output_net
puts "removed clock buffer $name, $moved loads moved to [$input_net getName]"
write_db $::env(BROKEN_DB)
