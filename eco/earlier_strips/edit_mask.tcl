# the terms and registers by query, each as the netlist gave it; anything else stops the ECO before an edit
set load [instance $load_register]
set load_previous [instance $load_previous_register]
set terms {}
foreach {half name polarity driver pin expected} $mask_terms {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    stop "no net $name for full_match\[$half\]"
  }
  set source [driver $net]
  if {$source eq "NULL" || [term_name $source] ne "$driver/$pin"} {
    stop "net $name is not driven by $driver/$pin"
  }
  set found [lsort [lmap term [loads $net] {term_name $term}]]
  set wanted [lsort [lmap {inst load_pin} $expected {string cat $inst / $load_pin}]]
  if {$found ne $wanted} {
    stop "net $name has the loads $found, not $wanted"
  }
  lappend terms $half $net $polarity
}
note "terms: [expr {[llength $terms] / 3}] nets carry full_match, each with its driver and loads as in the netlist"
foreach register [list $load $load_previous] {
  if {[llength [loads [pin_net $register Q]]] >= $::fanout_limit} {
    stop "[$register getName] drives [llength [loads [pin_net $register Q]]] loads already"
  }
}

# load_rise = load & ~load_previous, once, between the load registers and the terms
set points [list [centre $load] [centre $load_previous]]
foreach {half net polarity} $terms {
  lappend points [centre [[driver $net] getInst]]
}
set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set rise [new_inst sg13g2_nor2b_1 eco_load_rise $x $y]
set load_rise [new_net eco_load_rise_net]
connect $rise A [pin_net $load_previous Q]
connect $rise B_N [pin_net $load Q]
connect $rise Y $load_rise

# each term masked beside its driver, the mask taking over every load of the term
foreach {half net polarity} $terms {
  set label eco_full_mask_${half}_[string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
  set source [[driver $net] getInst]
  set masked [new_net ${label}_net]
  set moved_loads [loads $net]
  if {$polarity eq "true"} {
    set mask [new_inst sg13g2_nor2b_1 $label {*}[centre $source]]
    connect $mask A $load_rise
    connect $mask B_N $net
    connect $mask Y $masked
  } else {
    set mask [new_inst sg13g2_or2_1 $label {*}[centre $source]]
    connect $mask A $net
    connect $mask B $load_rise
    connect $mask X $masked
  }
  foreach term $moved_loads {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    $term disconnect
    connect $inst $pin $masked
  }
  note "mask: full_match\[$half\] on [$net getName] ($polarity) through [$mask getName] to [llength $moved_loads] loads"
}

