set block [ord::get_db_block]
set tech [ord::get_db_tech]

# keep-out at the south-east corner, a quarter of the die height on a side
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]
set keepout [list [expr {[$die xMax] - $side}] [$die yMin] [$die xMax] [expr {[$die yMin] + $side}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
puts "keep-out: [lmap value $keepout {ord::dbu_to_microns $value}] um"

source flow/scan_swap.tcl
