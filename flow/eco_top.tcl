# ECO steps of the top alone, sourced by eco.tcl on the top after clock_trunk.tcl (the tile's ECO
# stamp does not list this file).
#
# Port registers: sign-off wants every register on a path from or to a data port of clk within 5%
# of the period of the clock's mean arrival at every corner (the port budgets count from that
# mean). On the routed top of commit 6751a87 four of the ADC capture registers were 43.4 ps
# early at SS, against 42.7 ps. Each register that is more than the limit less a margin early
# gets a delay buffer on its clock pin; a late one is reported, since only the rest of the tree
# could move to meet it.

# data ports of clk (constraints/rxeq_top.func.sdc)
set rxeq_port_patterns {adc_data* adc_valid dec_data* dec_valid ted_data* ted_valid}

# clock pins (OpenSTA pins) of the top's registers on paths from or to those ports
proc rxeq_port_register_pins {} {
  global rxeq_port_patterns
  set inputs {}; set outputs {}
  foreach pattern $rxeq_port_patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} { error "ECO: no data ports of clk among $rxeq_port_patterns" }
  set pins [dict create]
  foreach pin [all_fanout -from $inputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] getMaster] isBlock} continue
    foreach clk_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] { dict set pins [get_full_name $clk_pin] $clk_pin }
  }
  foreach pin [all_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] getMaster] isBlock} continue
    foreach clk_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] { dict set pins [get_full_name $clk_pin] $clk_pin }
  }
  return [dict values $pins]
}

# {name offset_ps corner}: the port registers whose arrival is more than 'bound' ps from the mean
# at any loaded corner, signed (negative: early), the worst corner's
proc rxeq_port_offsets {bound} {
  lassign [::clock_arrival::measure clk] name - means
  if {![dict size $means]} { error "ECO: no mean arrival of clk" }
  set found {}
  foreach pin [rxeq_port_register_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times clk]} continue
    set worst 0.0; set at ""
    dict for {corner time} [dict get $times clk] {
      set off [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
      if {abs($off) > abs($worst)} { set worst $off; set at $corner }
    }
    if {abs($worst) > $bound} { lappend found [list [get_full_name $pin] $worst $at] }
  }
  return $found
}

proc rxeq_eco_top_needed {} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set margin [rxeq_env RXEQ_ECO_PORT_MARGIN 5]
  return [expr {[llength [rxeq_port_offsets [expr {$limit - $margin}]]] > 0}]
}

# Delay buffers on the clock pins of early port registers, at most 'rounds' times. Returns report
# lines.
proc rxeq_eco_top_repair {{rounds 2} {buffer BUFx2_ASAP7_75t_L}} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set margin [rxeq_env RXEQ_ECO_PORT_MARGIN 5]
  set bound [expr {$limit - $margin}]
  set lines [list [format "port registers of clk: limit %.1f ps from the mean, aimed at %.1f ps" $limit $bound]]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [rxeq_port_offsets $bound]
    if {![llength $offsets]} break
    set early 0
    foreach item $offsets {
      lassign $item name off corner
      if {$off > 0} {
        lappend lines [format "  round %d: %s %.1f ps late at %s (left: only the rest of the tree could meet it)" $round $name $off $corner]
        continue
      }
      set pin [get_pins $name]
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set held {}
      if {[$db_net isDoNotTouch]} { $db_net setDoNotTouch 0; lappend held $db_net }
      set label [string map {[ _ ] _ . _ / _ $ _ \\ {}} $name]
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clk_port_${label}_$round \
        -net_name clk_port_${label}_${round}_out
      foreach object $held { $object setDoNotTouch 1 }
      set inst [[ord::get_db_block] findInst clk_port_${label}_$round]
      if {$inst eq "NULL"} { error "ECO: no delay buffer clk_port_${label}_$round after insert_buffer" }
      rxeq_connect_supply $inst
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      lappend lines [format "  round %d: %s %.1f ps early at %s gets a delay buffer" $round $name $off $corner]
      incr early
      incr added
    }
    if {!$early} break
  }
  set left [rxeq_port_offsets $limit]
  lappend lines "port registers: $added delay buffers, [llength $left] registers beyond the limit after them (new nets without parasitics)"
  return $lines
}
