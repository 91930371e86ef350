lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows end at the keep-out's west edge, and the row on top of it goes too, as the cells' rails hang over their edge
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [$die dy] / 4}]
set keepout_y [expr {[$die yMin] + [$die dy] / 4 + [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMin] >= $keepout_y} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts "keep-out: $cut rows cut"
