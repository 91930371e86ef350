set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc snap_to_row {value core row_height} {
  expr {[$core yMin] + round(double($value - [$core yMin]) / $row_height) * $row_height}
}

# lanes in a column along the east edge, each in a band level with its own codes' pins, lane 0 at the top
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} {
  error "no lane instances found"
}

set gain_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_gain_memory.*" [$inst getName]]} {
    set gain_west [expr {min($gain_west, [[$inst getBBox] xMin])}]
  }
}

set bands {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set low 1e12
  set high -1e12
  for {set bit [expr {10 * $lane}]} {$bit < 10 * ($lane + 1)} {incr bit} {
    set box [[$block findBTerm "drv_code\[$bit\]"] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  lappend bands [list $lane $low $high]
}

# bands meet halfway between neighbouring lanes' pins
set bands [lsort -integer -decreasing -index 1 $bands]
for {set index 0} {$index < $lane_count} {incr index} {
  lassign [lindex $bands $index] lane low high
  set top [expr {$index == 0 ? $high : ($high + [lindex $bands [expr {$index - 1}] 1]) / 2}]
  set bottom [expr {$index == $lane_count - 1 ? $low : ($low + [lindex $bands [expr {$index + 1}] 2]) / 2}]
  set top [snap_to_row $top $core $row_height]
  set bottom [snap_to_row $bottom $core $row_height]

  set region [odb::dbRegion_create $block "lane_$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $gain_west $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region "lane_$lane"]
  foreach inst [dict get $lanes $lane] {
    $group addInst $inst
  }
}
puts "regions: $lane_count lanes between [ord::dbu_to_microns $gain_west] and [ord::dbu_to_microns [$core xMax]] um"
