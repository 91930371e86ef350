set fanout_limit 8

# the flop's cluster has its clock within the functional registers' arrivals (1.419 to 1.633 ns at slow), and sits
# beside read_hold[3]; the decode and the next-state gates share the cluster at the register port, and the read's
# select comes from the next cluster east
set flop_cluster spare_c08
set port_cluster spare_c01
set read_cluster spare_c09

proc spare {cluster part master} {
  set inst [instance ${cluster}_$part]
  if {[[$inst getMaster] getName] ne $master} {
    stop "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc q {name} {
  return [pin_net [instance $name] Q]
}

proc load_count {net} {
  return [llength [loads $net]]
}

# a register's output as release 1.1 tapped it, else the output itself
proc tapped {register} {
  set net [q $register]
  foreach term [loads $net] {
    set inst [$term getInst]
    if {[string match eco_dark_tap_* [$inst getName]]} {
      return [pin_net $inst X]
    }
  }
  return $net
}

proc free_slot {net what} {
  if {[load_count $net] >= $::fanout_limit} {
    stop "[$net getName], $what, has [load_count $net] loads already"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    stop "no net $name in the database"
  }
  return $net
}

# spare cells
set flop [spare $flop_cluster flop sg13g2_sdfrbpq_1]
set read_gate [spare $flop_cluster aoi21 sg13g2_a21oi_1]
set read_inverter [spare $flop_cluster inv_0 sg13g2_inv_1]
set select_gate [spare $read_cluster mux2 sg13g2_mux2_1]
set finished_gate [spare $flop_cluster mux2 sg13g2_mux2_1]
set upper_gate [spare $flop_cluster nor2_0 sg13g2_nor2_1]
set lower_gate [spare $flop_cluster nor2_1 sg13g2_nor2_1]
set zero_gate [spare $flop_cluster nand2_0 sg13g2_nand2_1]
set bit0_inverter [spare $flop_cluster inv_1 sg13g2_inv_1]
set clear_gate [spare $flop_cluster nand2_1 sg13g2_nand2_1]
set next_gate [spare $port_cluster aoi21 sg13g2_a21oi_1]
set next_inverter [spare $port_cluster inv_0 sg13g2_inv_1]
set bits12_gate [spare $port_cluster nor2_0 sg13g2_nor2_1]
set bits34_gate [spare $port_cluster nor2_1 sg13g2_nor2_1]
set address_gate [spare $port_cluster nand2_0 sg13g2_nand2_1]
set access_gate [spare $port_cluster nand2_1 sg13g2_nand2_1]
set write_gate [spare $port_cluster mux2 sg13g2_mux2_1]
set quiet_gate [spare $port_cluster oai21 sg13g2_o21ai_1]
set perform_gate [spare $flop_cluster oai21 sg13g2_o21ai_1]
set perform_inverter [spare $port_cluster inv_1 sg13g2_inv_1]
set used [list $flop $read_gate $read_inverter $select_gate $finished_gate $upper_gate $lower_gate $zero_gate $bit0_inverter \
  $clear_gate $next_gate $next_inverter $bits12_gate $bits34_gate $address_gate $access_gate $write_gate $quiet_gate \
  $perform_gate $perform_inverter]

# a mux with A0 low is an AND2, an OAI21 with A2 low a NAND2 and with B1 high a NOR2
set kept_ties [list $finished_gate A0 $write_gate A0 $perform_gate A2]

# every input to be used on its cluster's tie, every output to be used free
proc tie {inst pin master} {
  set cluster [regsub {_[a-z0-9]+(_[0-9])?$} [$inst getName] {}]
  set source [driver [pin_net $inst $pin]]
  if {$source eq "NULL" || ![string match ${cluster}_tie* [[$source getInst] getName]] ||
      [[[$source getInst] getMaster] getName] ne $master} {
    stop "[$inst getName]/$pin is not on a $master of $cluster"
  }
}

proc kept {inst pin} {
  foreach {other other_pin} $::kept_ties {
    if {$other eq $inst && $other_pin eq $pin} {
      return 1
    }
  }
  return 0
}

set rewired {}
foreach inst $used {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {$inst eq $flop && $pin ni {D RESET_B}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$inst ne $flop && [$term getNet] ne "NULL"} {
        stop "[$inst getName]/$pin is in use"
      }
      continue
    }
    if {[kept $inst $pin]} {
      tie $inst $pin sg13g2_tielo
      continue
    }
    tie $inst $pin [expr {$inst eq $flop && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    lappend rewired $inst $pin
  }
}
note "spares: [llength $used] cells of $flop_cluster, $port_cluster and $read_cluster, every input to be used on its own tie"

# registers and release 1.1's decode nets, by query
set address {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend address [free_slot [tapped "u_register_port.held_addr\[$bit\]\$_DFFE_PP_"] "held_addr\[$bit\]"]
}
set write_enable [free_slot [tapped {u_register_port.held_we$_DFFE_PP_}] held_we]
set write_bit [free_slot [tapped {u_register_port.held_wdata[3]$_DFFE_PP_}] "held_wdata\[3\]"]
set middle [free_slot [named_net eco_dark_read_middle_net] "address bits 5 to 8 clear"]
set high [free_slot [named_net eco_dark_read_high_net] "address bits 9 to 11 clear"]
set valid [free_slot [named_net eco_dark_read_valid_net] "the access valid"]
set done [free_slot [named_net eco_dark_read_done_net] "the access done"]
set macro_write [free_slot [tapped {u_gain_memory.macro_write$_DFF_PP0_}] macro_write]
set read_wait [free_slot [tapped {u_gain_memory.read_wait[2]$_DFF_PP0_}] "read_wait\[2\]"]
set high_tie [free_slot [pin_net [instance ${port_cluster}_tiehi] L_HI] "${port_cluster}'s tie-high"]
set flop_high [free_slot [pin_net [instance ${flop_cluster}_tiehi] L_HI] "${flop_cluster}'s tie-high"]

# release 1.1's and-or at read_hold[3]'s data pin, (dark enable & count) | read logic. The bit enters on its product
# side, which the slow read logic does not reach: (dark enable | finished) & (finished ? bit : count), the two
# enables never high together.
set hold [instance {u_register_port.read_hold[3]$_DFFE_PP_}]
set read_data [instance eco_dark_read_data_3]
if {[[$read_data getMaster] getName] ne "sg13g2_a21o_1" || [[driver [pin_net $hold D]] getInst] ne $read_data} {
  stop "read_hold\[3\]/D is not driven by release 1.1's and-or eco_dark_read_data_3"
}
set dark_enable [pin_net $read_data A1]
set count [pin_net $read_data A2]
if {![string match eco_dark_read_enable_net* [$dark_enable getName]]} {
  stop "eco_dark_read_data_3/A1 is on [$dark_enable getName], not release 1.1's read enable"
}
note "read: eco_dark_read_data_3 with A1 on [$dark_enable getName] ([load_count $dark_enable] loads, one moved\
  to the new or) and A2 on [$count getName] ([load_count $count] loads, one moved to the select)"
note "taps: held_addr\[0:4\] on [lmap net $address {$net getName}], held_we on [$write_enable getName],\
  held_wdata\[3\] on [$write_bit getName]"

# drum_tick after its input buffer, through release 1.1's tap where there is one
set port [$::block findBTerm drum_tick]
if {$port eq "NULL"} {
  stop "no port drum_tick"
}
set input_loads [loads [$port getNet]]
if {[llength $input_loads] != 1} {
  stop "drum_tick has [llength $input_loads] loads, not its input buffer alone"
}
set tick [pin_net [[lindex $input_loads 0] getInst] X]
foreach term [loads $tick] {
  if {[string match eco_dark_tap_* [[$term getInst] getName]]} {
    set tick [pin_net [$term getInst] X]
  }
}
free_slot $tick "drum_tick"
set tick_driver [[driver $tick] getInst]
note "tick: [$tick getName], driven by [$tick_driver getName], [load_count $tick] loads"

# the core reset: the buffer tree of status[0]'s reset, and in it the net with a free load nearest the flop
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
set net [pin_net [instance {u_control_registers.status[0]$_DFF_PP0_} ] RESET_B]
while {[driver $net] ne "NULL" && [is_buffer [[driver $net] getInst]]} {
  set net [pin_net [[driver $net] getInst] A]
}
set root $net
set pending [list $root]
set tree {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree $net
  foreach term [loads $net] {
    if {[is_buffer [$term getInst]] && [[$term getMTerm] getName] eq "A"} {
      lappend pending [pin_net [$term getInst] X]
    }
  }
}
lassign [centre $flop] flop_x flop_y
set reset ""
foreach net $tree {
  if {[load_count $net] >= $fanout_limit || [driver $net] eq "NULL"} {
    continue
  }
  lassign [centre [[driver $net] getInst]] x y
  set away [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$reset eq "" || $away < $reset_away} {
    lassign [list $net $away] reset reset_away
  }
}
if {$reset eq ""} {
  stop "no net of the core reset tree from [$root getName] has a free load"
}
note [format "reset: %s of the tree from %s (%d nets), %d loads, driver %.1f um from the flop" [$reset getName] \
  [$root getName] [llength $tree] [load_count $reset] $reset_away]

# the flop keeps its clock leaf and its place on the scan chain
set flop_q [pin_net $flop Q]
note "flop: [$flop getName] on [[pin_net $flop CLK] getName], Q on [$flop_q getName] with [load_count $flop_q] load"

# paths timed before and after
timed_path "tick into the flop" -through [$tick_driver getName]/X -to [$flop getName]/D
timed_path "flop into read_hold\[3\]" -from [$flop getName]/CLK -to [$hold getName]/D
timed_path "clear crossing from held_we" -from {u_register_port.held_we$_DFFE_PP_/CLK} -to [$flop getName]/D
timed_path "clear crossing from held_wdata\[3\]" -from {u_register_port.held_wdata[3]$_DFFE_PP_/CLK} \
  -to [$flop getName]/D
timed_path "read crossing from held_addr\[0\]" -from {u_register_port.held_addr[0]$_DFFE_PP_/CLK} -to [$hold getName]/D
timed_path "read_hold\[3\] data" -to [$hold getName]/D
timed_path "flop data" -to [$flop getName]/D
timed_path "flop reset" -to [$flop getName]/RESET_B

proc wire {inst pin net} {
  reconnect $inst $pin $net
}

proc rewire {} {
  global flop read_gate read_inverter finished_gate upper_gate lower_gate zero_gate bit0_inverter clear_gate next_gate \
    next_inverter bits12_gate bits34_gate address_gate access_gate write_gate rewired address write_enable write_bit \
    middle high valid done hold tick reset flop_q quiet_gate perform_gate perform_inverter macro_write \
    read_wait high_tie flop_high select_gate read_data dark_enable count

  foreach {inst pin} $rewired {
    reconnect $inst $pin NULL
  }

  # finished STATUS access: address 0x001, valid, and done as release 1.1 takes it
  set bits12 [new_net tick_seen_address_bits_1_2_clear]
  set bits34 [new_net tick_seen_address_bits_3_4_clear]
  set address_zero [new_net tick_seen_address_bits_1_4_set]
  set bit0 [new_net tick_seen_address_bit_0_clear]
  set upper_set [new_net tick_seen_address_upper_set]
  set not_access [new_net tick_seen_access_pending]
  set upper [new_net tick_seen_upper]
  set lower [new_net tick_seen_lower]
  set finished [new_net tick_seen_status_finished]
  wire $bits12_gate A [lindex $address 1]
  wire $bits12_gate B [lindex $address 2]
  wire $bits12_gate Y $bits12
  wire $bits34_gate A [lindex $address 3]
  wire $bits34_gate B [lindex $address 4]
  wire $bits34_gate Y $bits34
  wire $zero_gate A $bits12
  wire $zero_gate B $bits34
  wire $zero_gate Y $address_zero
  wire $bit0_inverter A [lindex $address 0]
  wire $bit0_inverter Y $bit0
  wire $address_gate A $middle
  wire $address_gate B $high
  wire $address_gate Y $upper_set
  wire $access_gate A $valid
  wire $access_gate B $done
  wire $access_gate Y $not_access
  wire $upper_gate A $upper_set
  wire $upper_gate B $not_access
  wire $upper_gate Y $upper
  wire $lower_gate A $address_zero
  wire $lower_gate B $bit0
  wire $lower_gate Y $lower
  wire $finished_gate A1 $upper
  wire $finished_gate S $lower
  wire $finished_gate X $finished

  # the clear, a write of one to bit 3 in that access, performed only with the gain memory idle: a finished
  # access may also be a gain access's last cycle
  set not_done [new_net tick_seen_gain_not_done]
  set perform_low [new_net tick_seen_write_inverted]
  set perform [new_net tick_seen_write]
  set write_one [new_net tick_seen_write_one]
  set kept [new_net tick_seen_kept]
  wire $quiet_gate A1 $macro_write
  wire $quiet_gate A2 $read_wait
  wire $quiet_gate B1 $high_tie
  wire $quiet_gate Y $not_done
  wire $perform_gate A1 $write_enable
  wire $perform_gate B1 $not_done
  wire $perform_gate Y $perform_low
  wire $perform_inverter A $perform_low
  wire $perform_inverter Y $perform
  wire $write_gate A1 $write_bit
  wire $write_gate S $perform
  wire $write_gate X $write_one
  wire $clear_gate A $finished
  wire $clear_gate B $write_one
  wire $clear_gate Y $kept

  # next state: tick, or the bit kept
  set next_low [new_net tick_seen_next_inverted]
  set next [new_net tick_seen_next]
  wire $next_gate A1 $flop_q
  wire $next_gate A2 $kept
  wire $next_gate B1 $tick
  wire $next_gate Y $next_low
  wire $next_inverter A $next_low
  wire $next_inverter Y $next
  wire $flop D $next
  wire $flop RESET_B $reset

  # read: the bit in a finished STATUS access, on the product side of read_hold[3]'s and-or
  set enable_low [new_net tick_seen_read_enable_inverted]
  set enable [new_net tick_seen_read_enable]
  set selected [new_net tick_seen_read_selected]
  wire $read_gate A1 $finished
  wire $read_gate A2 $flop_high
  wire $read_gate B1 $dark_enable
  wire $read_gate Y $enable_low
  wire $read_inverter A $enable_low
  wire $read_inverter Y $enable
  wire $select_gate A0 $count
  wire $select_gate A1 $flop_q
  wire $select_gate S $finished
  wire $select_gate X $selected
  wire $read_data A1 $enable
  wire $read_data A2 $selected
}
