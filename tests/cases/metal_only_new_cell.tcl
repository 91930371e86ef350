# a change that adds a cell, which the route-only script must refuse
set probe [instance _2420_]
proc rewire {} {
  global probe
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_1] metal_only_added_inverter]
  $inst setLocation {*}[$probe getLocation]
  $inst setPlacementStatus PLACED
}
