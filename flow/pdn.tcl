# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are the block's supply pins
# the rails join TopMetal1 directly. A Metal5 strap laid along a rail gets a via stack down its whole length,
# which no vertical wire on Metal2 or Metal4 can cross, so the core has no Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the y span shared by all Metal4 shapes of a macro's supply pin, in R0
proc supply_band {master pin} {
  set low -1e9
  set high 1e9
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal4"} {
        set low [expr {max($low, [$box yMin])}]
        set high [expr {min($high, [$box yMax])}]
      }
    }
  }
  if {$low >= $high} {
    error "[$master getName] $pin has no common Metal4 span"
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# macro grids: Metal5 straps inside each supply band, VDD and VSS in turn, about 15 um apart
set strap_width 4.0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
dict for {master_name master} $macro_masters {
  set height [ord::dbu_to_microns [$master getHeight]]
  foreach orientation {R0 MX} {
    set grid "${master_name}_$orientation"
    define_pdn_grid -macro -name $grid -cells [list $master_name] -orient $orientation -halo 4 -voltage_domains CORE
    foreach pin {VDD! VDDARRAY!} {
      lassign [supply_band $master $pin] low high
      if {$orientation eq "MX"} {
        lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
      }
      set count [expr {max(1, int(($high - $low) / 15.0))}]
      for {set index 0} {$index < $count} {incr index} {
        set centre [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -number_of_straps 1 \
          -offset [format %.2f [expr {$centre - $strap_width / 2}]] -nets [expr {$index % 2 ? "VSS" : "VDD"}]
      }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}
