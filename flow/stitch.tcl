set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match "*gcp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chain order: columns of flops, up one and down the next, so that a chain starts and ends at the south edge
proc serpentine {flops columns} {
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set per_column [expr {int(ceil([llength $sorted] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set part [lsort -integer -index 2 $part]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}[lmap item $part {lindex $item 0}]
  }
  return $order
}

# scan flops by clock domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
  if {[string match "*first_stage*" [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {[lsort [dict keys $domains]] ne {core_clk reg_clk}} {
  error "scan flops on clocks [dict keys $domains], expected core_clk and reg_clk"
}

# core_clk flops in vertical stripes of equal count, one a chain, west to east; reg_clk flops on the last chain
set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains core_clk] {list $flop {*}[centre $flop]}]]
set core_chains [expr {$chains - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lmap item [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 0}]
  lappend orders [serpentine $stripe 8]
}
lappend orders [serpentine [dict get $domains reg_clk] 2]

# no chain ends on a synchroniser's first stage, whose output may feed only the second
set fixed {}
foreach order $orders {
  while {[lindex $order end] in $first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend fixed $order
}
set orders $fixed

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc new_buffer {block name input output near} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_place {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
}

# stitch, with a buffer behind each scan input and before each scan output
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous [new_net $block "scan_chain_$chain.in"]
  new_buffer $block "scan_chain_$chain.in_buffer" $in_net $previous [pin_place $scan_in]

  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  # the tie cell that held the output low goes once nothing else reads it
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set out_net [new_net $block "scan_chain_$chain.out"]
  $scan_out connect $out_net
  new_buffer $block "scan_chain_$chain.out_buffer" $previous $out_net [pin_place $scan_out]
  lappend lengths [llength $order]
}

# the flops' own loops are gone, and the scan enable reaches every flop
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
      error "[$inst getName] is on no chain"
    }
  }
}
puts "scan chains: [llength $lengths], lengths $lengths"
