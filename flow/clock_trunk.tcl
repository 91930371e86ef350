# core_clk trunk: every net of the ungated tree that drives clock buffers or clock gates and no register
proc trunk_nets {net} {
  set found {}
  set loads [$net getITerms]
  set driven {}
  foreach iterm $loads {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
      lappend driven [$iterm getInst]
    } elseif {![string match sg13g2_*lgcp* $name]} {
      return {}
    }
  }
  lappend found $net
  foreach inst $driven {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[trunk_nets [$iterm getNet]]
      }
    }
  }
  return $found
}

# double width and spacing, and two cuts a via, so that the trunk's current rests on no single cut
# and the fill stands farther from it
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_cuts [expr {[info exists ::env(CLOCK_TRUNK_CUTS)] ? $::env(CLOCK_TRUNK_CUTS) : 2}]
foreach cut {Via1 Via2 Via3 Via4 TopVia1} {
  $trunk_rule setMinCuts [[ord::get_db_tech] findLayer $cut] $trunk_cuts
}

set root [[[ord::get_db_block] findBTerm core_clk] getNet]
set trunk [trunk_nets $root]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets of core_clk with the rule clock_trunk"
if {[llength $trunk] < 3} {
  error "clock trunk: only [llength $trunk] nets found from core_clk"
}
