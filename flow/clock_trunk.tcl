# Core clock trunk of the top. The clk pin sits at the south edge in the central channel; the trunk
# climbs the channel to the spine and splits there as a binary tree along the spine, so that every
# column's tap sits behind the same wire length and buffer count. Each tap drives the clk pins of
# its column's two tiles and one branch buffer; the clock tree builder then grows a tree below each
# branch for the top's own registers of that column (rxeq_clock_branches). The branches are later
# delayed by the tile's own insertion delay (rxeq_match_branches).

set rxeq_trunk_buffer BUFx16f_ASAP7_75t_L
set rxeq_branch_buffer BUFx4_ASAP7_75t_L
# longest trunk wire between two buffers (um)
set rxeq_trunk_span 90.0

proc rxeq_tiles {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> k]} { set tile($k) $inst }
  }
  if {[array size tile] != 16} { error "clock trunk: found [array size tile] tiles, expected 16" }
  return [array get tile]
}

# A buffer at (x, y) in um whose input joins net 'from'; returns its output net.
proc rxeq_trunk_buffer {name x y from {master ""}} {
  global rxeq_trunk_buffer
  if {$master eq ""} { set master $rxeq_trunk_buffer }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [rxeq_dbu $x] [rxeq_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# Buffers from (x0, y0) to (x1, y1), at most rxeq_trunk_span apart, the last one at (x1, y1).
proc rxeq_trunk_wire {name x0 y0 x1 y1 from} {
  global rxeq_trunk_span
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $rxeq_trunk_span - 1e-9)))}]
  set net $from
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {double($i) / $count}]
    set net [rxeq_trunk_buffer ${name}_$i [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] $net]
  }
  return $net
}

# Builds the trunk and returns the branch nets, one a column, for the tree builder.
proc rxeq_clock_trunk {} {
  global rxeq_branch_buffer
  set block [ord::get_db_block]
  array set tile [rxeq_tiles]
  set clk_bterm [$block findBTerm clk]
  set clk_net [$clk_bterm getNet]

  # column centres (the tiles' clk pins) and the spine's centre line
  set spine_y [expr {([[$tile(0) getBBox] yMax] + [[$tile(1) getBBox] yMin]) / 2}]
  for {set c 0} {$c < 8} {incr c} {
    set box [[$tile([expr {2 * $c}]) findITerm clk] getBBox]
    set col_x($c) [rxeq_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set bounds {}
  for {set c 0} {$c < 7} {incr c} {
    lappend bounds [expr {([[$tile([expr {2 * $c}]) getBBox] xMax] + [[$tile([expr {2 * $c + 2}]) getBBox] xMin]) / 2}]
  }
  set y [rxeq_um $spine_y]

  # sinks by column, taken off the port's net
  set sinks [dict create]
  foreach it [$clk_net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> k
      dict lappend sinks tiles[expr {$k / 2}] $it
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set c 0
    foreach b $bounds { if {$x > $b} { incr c } }
    dict lappend sinks top$c $it
  }
  foreach list [dict values $sinks] { foreach it $list { $it disconnect } }

  # south pin, up the central channel, then a binary tree along the spine
  set pin_box [lindex [[lindex [$clk_bterm getBPins] 0] getBoxes] 0]
  set x0 [rxeq_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set root [rxeq_trunk_buffer clk_trunk_pin $x0 1.0 $clk_net]
  set root [rxeq_trunk_wire clk_trunk_up $x0 1.0 $x0 $y $root]
  set branches {}
  for {set j 0} {$j < 2} {incr j} {
    set x1 [expr {($col_x([expr {4 * $j}]) + $col_x([expr {4 * $j + 3}])) / 2}]
    set level1 [rxeq_trunk_wire clk_trunk_l1_$j $x0 $y $x1 $y $root]
    for {set i [expr {2 * $j}]} {$i < 2 * $j + 2} {incr i} {
      set x2 [expr {($col_x([expr {2 * $i}]) + $col_x([expr {2 * $i + 1}])) / 2}]
      set level2 [rxeq_trunk_wire clk_trunk_l2_$i $x1 $y $x2 $y $level1]
      for {set c [expr {2 * $i}]} {$c < 2 * $i + 2} {incr c} {
        set tap [rxeq_trunk_wire clk_tap_$c $x2 $y $col_x($c) $y $level2]
        foreach it [dict get $sinks tiles$c] { $it connect $tap }
        set branch [rxeq_trunk_buffer clk_branch_$c $col_x($c) $y $tap $rxeq_branch_buffer]
        if {[dict exists $sinks top$c]} {
          foreach it [dict get $sinks top$c] { $it connect $branch }
        }
        lappend branches [$branch getName]
        puts [format "clock trunk: column %d at x %.1f um, %d top sinks" $c $col_x($c) \
          [expr {[dict exists $sinks top$c] ? [llength [dict get $sinks top$c]] : 0}]]
      }
    }
  }
  return $branches
}

# Gated clock nets below the branches (the clock gates' outputs), which the tree builder must
# also be given.
proc rxeq_gated_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}

# Mean clk arrival (ps) at the top's registers of each column and at its tiles' clk pins, at one
# corner: {column {top_mean tile_pin_mean register_count}}.
proc rxeq_column_arrivals {corner} {
  set block [ord::get_db_block]
  array set tile [rxeq_tiles]
  set bounds {}
  for {set c 0} {$c < 7} {incr c} {
    lappend bounds [expr {([[$tile([expr {2 * $c}]) getBBox] xMax] + [[$tile([expr {2 * $c + 2}]) getBBox] xMin]) / 2}]
  }
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set t [rxeq_pin_arrival $pin $corner]
    if {$t eq ""} continue
    set x [lindex [$inst getLocation] 0]
    set c 0
    foreach b $bounds { if {$x > $b} { incr c } }
    lappend top($c) $t
  }
  set result {}
  for {set c 0} {$c < 8} {incr c} {
    set pins {}
    foreach k [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
      set t [rxeq_pin_arrival [sta::find_pin "[$tile($k) getName]/clk"] $corner]
      if {$t eq ""} { error "clock trunk: no clk arrival at [$tile($k) getName]/clk at $corner" }
      lappend pins $t
    }
    set mean ""
    if {[info exists top($c)]} { set mean [expr {[tcl::mathop::+ {*}$top($c)] / [llength $top($c)]}] }
    dict set result $c [list $mean [expr {[tcl::mathop::+ {*}$pins] / 2.0}] \
      [expr {[info exists top($c)] ? [llength $top($c)] : 0}]]
  }
  return $result
}

# clk arrival (ps) of a rising edge at a pin, midway between early and late, at one corner
proc rxeq_pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Delay buffers ahead of each branch until the top's registers of the column see the clock the
# tile's insertion delay after its tiles' clk pins (within half a buffer). Returns report lines.
proc rxeq_match_branches {tile_latency corner {buffer BUFx4_ASAP7_75t_L} {max_added 12}} {
  set lines {}
  for {set round 0} {$round <= $max_added} {incr round} {
    estimate_parasitics -placement
    set arrivals [rxeq_column_arrivals $corner]
    set added 0
    dict for {c values} $arrivals {
      lassign $values top pins count
      if {$top eq ""} continue
      set need [expr {$pins + $tile_latency - $top}]
      if {$round == 0 || $round == $max_added} {
        lappend lines [format "column %d: tile pins %.1f ps, top registers %.1f ps (%d), short by %.1f ps" $c $pins $top $count $need]
      }
      if {$need > 12.0 && $round < $max_added} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins clk_branch_$c/A] \
          -buffer_name clk_delay_${c}_$round -net_name clk_delay_${c}_${round}_out
        incr added
      }
    }
    if {!$added} break
  }
  set arrivals [rxeq_column_arrivals $corner]
  dict for {c values} $arrivals {
    lassign $values top pins count
    if {$top ne ""} {
      lappend lines [format "column %d after matching: tile registers %.1f ps, top registers %.1f ps" $c [expr {$pins + $tile_latency}] $top]
    }
  }
  return $lines
}
