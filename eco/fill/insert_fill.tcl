read_db $::env(FILL_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# counts before, so that the script can be seen to change nothing but fill
set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]
set old_fills [llength [$block getFills]]

set added [dict create]
set stream [open $::env(FILL_RECTS)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[llength $line] != 5} {
    error "insert_fill: $::env(FILL_RECTS):$line_number: expected LAYER x1 y1 x2 y2"
  }
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "insert_fill: $::env(FILL_RECTS):$line_number: no layer $layer_name"
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  dict incr added $layer_name
}
close $stream

set fills [llength [$block getFills]]
puts "insert_fill: fill shapes before $old_fills, after $fills"
dict for {layer_name count} $added {
  puts "insert_fill: $layer_name $count"
}
if {[llength [$block getInsts]] != $instances || [llength [$block getNets]] != $nets} {
  error "insert_fill: instances or nets changed"
}
if {$fills != $old_fills + $line_number} {
  error "insert_fill: [expr {$fills - $old_fills}] fill shapes added for $line_number lines"
}

write_db $::env(FILL_OUTPUT)
