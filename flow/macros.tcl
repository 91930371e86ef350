set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# corner-turn banks by half and bank, from their instance names
set banks {}
set gains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    if {![regexp {u_corner_turn\.gen_half\\?\[(\d)\\?\]\.gen_bank\\?\[(\d)\\?\]} $name -> half bank]} {
      error "unexpected corner-turn macro $name"
    }
    dict set banks [string index "AB" $half]$bank $name
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    if {![regexp {u_gain_memory\.gen_macro\\?\[(\d)\\?\]} $name -> index]} {
      error "unexpected gain macro $name"
    }
    dict set gains G$index $name
  }
}
if {[dict size $banks] != 8 || [dict size $gains] != 2} {
  error "expected eight corner-turn and two gain macros, found [dict keys $banks] [dict keys $gains]"
}

set bank_width [ord::dbu_to_microns [[[$block findInst [dict get $banks A0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [dict get $banks A0]] getMaster] getHeight]]
set gain_width [ord::dbu_to_microns [[[$block findInst [dict get $gains G0]] getMaster] getWidth]]
set gain_height [ord::dbu_to_microns [[[$block findInst [dict get $gains G0]] getMaster] getHeight]]

# strips: the formatter's column at the west edge, then two banks side by side
set formatter_width 120.0
set bank_gap 4.8
set back_gap 7.56
set column_0 [expr {$core_x0 + $formatter_width}]
set column_1 [expr {$column_0 + $bank_width + $bank_gap}]

# half A on top, half B below, each two rows facing a channel; B2 and B3 sit on the core's bottom edge
set channel [expr {($core_y1 - $core_y0 - 4 * $bank_height - $back_gap) / 2}]
set row_a_top [expr {$core_y1 - $bank_height}]
set row_a_bottom [expr {$row_a_top - $channel - $bank_height}]
set row_b_top [expr {$row_a_bottom - $back_gap - $bank_height}]
set row_b_bottom [expr {$row_b_top - $channel - $bank_height}]

# pins on a bank's bottom edge in R0, on its top edge in MX
set bank_places [dict create \
  A0 [list $column_0 $row_a_top R0] A1 [list $column_1 $row_a_top R0] \
  A2 [list $column_0 $row_a_bottom MX] A3 [list $column_1 $row_a_bottom MX] \
  B0 [list $column_0 $row_b_top R0] B1 [list $column_1 $row_b_top R0] \
  B2 [list $column_0 $row_b_bottom MX] B3 [list $column_1 $row_b_bottom MX]]
dict for {key place} $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [dict get $banks $key] -location [list $x $y] -orientation $orientation -exact
}

# back-to-back rows of A and B hold no cells
odb::dbBlockage_create $block {*}[lmap value [list $column_0 [expr {$row_b_top + $bank_height}] \
  [expr {$column_1 + $bank_width}] $row_a_bottom] {ord::microns_to_dbu $value}]

# gain pair in the north-east corner, facing the gain channel
set gain_channel 40.0
set gain_x [expr {$core_x1 - $gain_width}]
set gain_top [expr {$core_y1 - $gain_height}]
set gain_bottom [expr {$gain_top - $gain_channel - $gain_height}]
place_macro -macro_name [dict get $gains G0] -location [list $gain_x $gain_top] -orientation R0 -exact
place_macro -macro_name [dict get $gains G1] -location [list $gain_x $gain_bottom] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts "macros: channel $channel um, gain channel $gain_channel um"
