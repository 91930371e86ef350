set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match {sg13g2_d[fl]*} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }

  # odb swaps only masters with the same pins, so the scan flop replaces the flop under its name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # each flop shifts its own output until the chains are stitched after placement
  if {![dict exists $connections Q]} {
    error "$name has no net on Q"
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

if {[llength $left]} {
  error "flops and latches without a scan twin: [join $left {, }]"
}
puts "scan swap: $swapped flops"
