# Core clock trunk of the top. The clk pin sits at the south edge in the central channel; the trunk
# climbs the channel to the spine and splits there as a binary tree along the spine, so that every
# column's tap sits behind the same wire length and buffer count. Each tap drives the clk pins of
# its column's two tiles, any clock gate of the column and one branch buffer; the clock tree builder
# then grows a tree below each branch for the top's own registers of that column, and below each
# gate. Delay buffers then align the columns (rxeq_match_branches).

source [file join [file dirname [info script]] head_split.tcl]

set rxeq_trunk_buffer BUFx16f_ASAP7_75t_L
set rxeq_branch_buffer BUFx4_ASAP7_75t_L
# longest trunk wire between two buffers (um)
set rxeq_trunk_span [rxeq_env RXEQ_TRUNK_SPAN 40.0]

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

# Branch of a register at (x, y) in dbu: column c and region, south band (s), spine (m) or north
# band (n). The tiles split the top's registers of a column into these three strips, and one tree
# across a tile would leave its legs and buffers on both sides of it.
proc rxeq_branch_of {x y} {
  global rxeq_branch_geometry
  if {![info exists rxeq_branch_geometry]} {
    array set tile [rxeq_tiles]
    set bounds {}
    for {set k 0} {$k < 7} {incr k} {
      lappend bounds [expr {([[$tile([expr {2 * $k}]) getBBox] xMax] + [[$tile([expr {2 * $k + 2}]) getBBox] xMin]) / 2}]
    }
    set rxeq_branch_geometry [list $bounds [expr {[[$tile(0) getBBox] yMax] - 20000}] [expr {[[$tile(1) getBBox] yMin] + 20000}]]
  }
  lassign $rxeq_branch_geometry bounds south north
  set c 0
  foreach bound $bounds { if {$x > $bound} { incr c } }
  if {$y < $south} { return ${c}_s }
  if {$y > $north} { return ${c}_n }
  return ${c}_m
}

# Splits each clock gate into one copy a branch region of its registers, each copy an LVT gate at
# the centre of its registers and with the original's enable. A single gate would sit a whole tree ahead of
# its registers, which leaves its enable (update, load or reset from across the spine) too little
# of the cycle. Records the gate of every gated register in rxeq_gate_of.
proc rxeq_split_gates {} {
  global rxeq_gate_of
  set rxeq_gate_of [dict create]
  set block [ord::get_db_block]
  set lvt [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    # The RTL's RVT gate needs 55 to 110 ps of enable setup at SS, the LVT one 40 to 95.
    $gate swapMaster $lvt
    set gclk [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach it [$gclk getITerms] {
      if {[$it isOutputSignal]} continue
      lassign [[$it getInst] getLocation] x y
      dict lappend groups [rxeq_branch_of $x $y] $it
    }
    set first 1
    dict for {key members} $groups {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gclk getName]_$key"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach it $members { $it disconnect; $it connect $net }
      }
      set sx 0; set sy 0
      foreach it $members {
        lassign [[$it getInst] getLocation] x y
        incr sx $x; incr sy $y
        dict set rxeq_gate_of [[$it getInst] getName] [$copy getName]
      }
      $copy setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $copy setPlacementStatus PLACED
      puts "clock gate [$copy getName]: [llength $members] registers ($key)"
    }
  }
}

# Builds the trunk and returns the branch nets, three a column, for the tree builder.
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
  set y [rxeq_um $spine_y]
  rxeq_split_gates
  rxeq_split_head
  rxeq_place_tail

  # sinks by branch, taken off the port's net
  set sinks [dict create]
  foreach it [$clk_net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> k
      dict lappend sinks tiles[expr {$k / 2}] $it
      continue
    }
    lassign [$inst getLocation] x y_inst
    set branch [rxeq_branch_of $x $y_inst]
    # a clock gate starts its own tree, so it hangs on the tap, ahead of the column's trees
    if {[rxeq_is_lockup $inst]} {
      dict lappend sinks [lindex [split $branch _] 0]_l $it
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend sinks tiles[lindex [split $branch _] 0] $it
    } else {
      dict lappend sinks $branch $it
    }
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
        # one branch buffer a region, at the centre of its registers
        foreach region {s m n} {
          if {![dict exists $sinks ${c}_$region]} continue
          set members [dict get $sinks ${c}_$region]
          set sx 0.0; set sy 0.0
          foreach it $members {
            lassign [[$it getInst] getLocation] ix iy
            set sx [expr {$sx + $ix}]; set sy [expr {$sy + $iy}]
          }
          set bx [rxeq_um [expr {$sx / [llength $members]}]]
          set by [rxeq_um [expr {$sy / [llength $members]}]]
          set branch [rxeq_trunk_buffer clk_branch_${c}_$region $bx $by $tap $rxeq_branch_buffer]
          foreach it $members { $it connect $branch }
          lappend branches [$branch getName]
          puts [format "clock trunk: column %d region %s, branch at (%.1f, %.1f) um, %d registers" $c $region $bx $by [llength $members]]
        }
        # The scan lockup latches open on the falling edge, which reaches them later than the
        # rising edge reaches the registers beside them (about 55 ps at SS at the end of a column's
        # tree). They get a buffer of their own on the tap, with no tree below it, so that the
        # branch alignment can place their falling edge among the registers' rising edges.
        if {[dict exists $sinks ${c}_l]} {
          set members [dict get $sinks ${c}_l]
          set sx 0.0; set sy 0.0
          foreach it $members {
            lassign [[$it getInst] getLocation] ix iy
            set sx [expr {$sx + $ix}]; set sy [expr {$sy + $iy}]
          }
          set bx [rxeq_um [expr {$sx / [llength $members]}]]
          set by [rxeq_um [expr {$sy / [llength $members]}]]
          set branch [rxeq_trunk_buffer clk_branch_${c}_l $bx $by $tap $rxeq_branch_buffer]
          foreach it $members { $it connect $branch }
          puts [format "clock trunk: column %d, %d lockup latches on a buffer of their own at (%.1f, %.1f) um" $c [llength $members] $bx $by]
        }
      }
    }
  }
  # trunk wires at twice the width and spacing, so that routed and estimated delays stay close
  if {[rxeq_env RXEQ_TRUNK_NDR 1]} {
    create_ndr -name rxeq_trunk -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
      -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
    set count 0
    foreach net [$block getNets] {
      if {[regexp {^clk_(trunk|tap)_.*_out$} [$net getName]] || $net eq $clk_net} {
        assign_ndr -ndr rxeq_trunk -net [$net getName]
        incr count
      }
    }
    puts "clock trunk: $count nets at double width and spacing"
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

# Mean clk arrival (ps) at one corner: {branch {top_mean count}} for the top's registers of each
# branch, and {tiles_c tile_pin_mean} for each column's tile clk pins.
proc rxeq_column_arrivals {corner} {
  array set tile [rxeq_tiles]
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set t [rxeq_register_arrival $pin $corner]
    if {$t eq ""} continue
    lassign [$inst getLocation] x y
    if {[rxeq_is_lockup $inst]} {
      lappend times([lindex [split [rxeq_branch_of $x $y] _] 0]_l) $t
    } elseif {[dict exists $::rxeq_gate_of [$inst getName]]} {
      lappend times(gate:[dict get $::rxeq_gate_of [$inst getName]]) $t
    } else {
      lappend times([rxeq_branch_of $x $y]) $t
    }
  }
  set result {}
  foreach branch [lsort [array names times]] {
    dict set result $branch [list [expr {[tcl::mathop::+ {*}$times($branch)] / [llength $times($branch)]}] [llength $times($branch)]]
  }
  for {set c 0} {$c < 8} {incr c} {
    set pins {}
    foreach k [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
      set t [rxeq_pin_arrival [sta::find_pin "[$tile($k) getName]/clk"] $corner]
      if {$t eq ""} { error "clock trunk: no clk arrival at [$tile($k) getName]/clk at $corner" }
      lappend pins $t
    }
    dict set result tiles_$c [list [expr {[tcl::mathop::+ {*}$pins] / 2.0}] 2]
  }
  return $result
}

# clk arrival (ps) of a rising edge at a pin, midway between early and late, at one corner
proc rxeq_pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# clk arrival (ps) of a register's active edge (a latch's opening edge), as the sign-off's
# clock_arrival::latencies and the flat timing's core skew count it
proc rxeq_register_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { return "" }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc rxeq_is_lockup {inst} {
  return [expr {[string match scan_lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]}]
}

# Delay buffers align every branch on one target: the latest mean arrival at the top's registers
# of a branch or at the tiles' registers (clk pin plus the tile's insertion delay). A branch whose
# registers are early gets buffers ahead of its branch buffer, a column whose tiles are early gets
# them ahead of the two tiles' clk pins, until each is within half a buffer. Returns report lines.
#
# With a dict of wanted means (branch -> ps on the placement estimate, from
# rxeq_grt_targets), each branch is brought to its own wanted mean instead of the common target.
# Delay buffers only ever add delay; a buffer goes in while a branch is more than 12 ps short.
proc rxeq_match_branches {tile_latency corner {wanted {}} {tag ""} {buffer BUFx4_ASAP7_75t_L} {max_added 12}} {
  array set tile [rxeq_tiles]
  set lines {}
  estimate_parasitics -placement
  set target 0.0
  dict for {branch values} [rxeq_column_arrivals $corner] {
    lassign $values mean count
    if {[string match tiles_* $branch]} { set mean [expr {$mean + $tile_latency}] }
    set target [expr {max($target, $mean)}]
    set line [format "%-9s before: registers %.1f ps (%d)" $branch $mean $count]
    if {[dict exists $wanted $branch]} { append line [format ", wanted %.1f ps" [dict get $wanted $branch]] }
    lappend lines $line
  }
  if {![dict size $wanted]} { lappend lines [format "target %.1f ps" $target] }
  for {set round 0} {$round < $max_added} {incr round} {
    set added 0
    dict for {branch values} [rxeq_column_arrivals $corner] {
      lassign $values mean count
      if {[string match tiles_* $branch]} { set mean [expr {$mean + $tile_latency}] }
      set goal [expr {[dict exists $wanted $branch] ? [dict get $wanted $branch] : $target}]
      if {$goal - $mean <= 12.0} continue
      if {[string match tiles_* $branch]} {
        set c [lindex [split $branch _] 1]
        set loads [list [sta::find_pin "[$tile([expr {2 * $c}]) getName]/clk"] [sta::find_pin "[$tile([expr {2 * $c + 1}]) getName]/clk"]]
      } elseif {[string match gate:* $branch]} {
        set loads [list [sta::find_pin "[string range $branch 5 end]/CLK"]]
      } else {
        set loads [get_pins clk_branch_$branch/A]
      }
      set label [string map {gate: gate_ . _ [ _ ] _ \\ {}} $branch]
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -buffer_name clk_delay${tag}_${label}_$round -net_name clk_delay${tag}_${label}_${round}_out
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  dict for {branch values} [rxeq_column_arrivals $corner] {
    lassign $values mean count
    if {[string match tiles_* $branch]} { set mean [expr {$mean + $tile_latency}] }
    lappend lines [format "%-9s after: registers %.1f ps" $branch $mean]
  }
  return $lines
}

# Supply pins of one cell onto VDD and VSS. global_connect passes over cells held with
# dont_touch, which left the 304 supply pins of the trunk's cells on no net in the routed top of
# commit 6751a87 (sign-off grid and ir).
proc rxeq_connect_supply {inst} {
  set block [ord::get_db_block]
  set held [$inst isDoNotTouch]
  foreach it [$inst getITerms] {
    set pin [[$it getMTerm] getName]
    if {$pin ni {VDD VSS} || [$it getNet] ne "NULL"} continue
    if {$held} { $inst setDoNotTouch 0 }
    $it connect [$block findNet $pin]
    if {$held} { $inst setDoNotTouch 1 }
  }
}

# Timing repair must not resize or swap the trunk once it is aligned: it had swapped trunk
# buffers to SLVT, which moved whole columns.
proc rxeq_hold_trunk {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_(trunk|tap|branch|delay)_} [$inst getName]]} continue
    rxeq_connect_supply $inst
    $inst setDoNotTouch 1
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { [$it getNet] setDoNotTouch 1 }
    }
    incr held
  }
  return "trunk cells held against repair: $held"
}

# The clock stage estimates clock wires on M5, but after global routing the big branches came out
# up to 60 ps later than the small ones (register spread 159 ps at SS, against 67 to 99 ps on the
# estimate). A trial global route measures each branch's mean arrival on global-route parasitics;
# the result is the mean that each branch should reach on the placement estimate so that all
# branches end at the latest one on global-route parasitics. Returns {wanted lines}.
proc rxeq_grt_targets {tile_latency corner iterations} {
  lassign [rxeq_env RXEQ_GRT_ADJUST "0.30 0.25 0.15"] adjust_m2 adjust_m3 adjust_upper
  set_global_routing_layer_adjustment M2 $adjust_m2
  set_global_routing_layer_adjustment M3 $adjust_m3
  set_global_routing_layer_adjustment M4-$::rxeq_max_layer $adjust_upper
  set args [list -congestion_iterations $iterations -allow_congestion]
  if {[rxeq_env RXEQ_GRT_RESISTANCE_AWARE 0]} { lappend args -resistance_aware }
  global_route {*}$args
  estimate_parasitics -global_routing
  set routed [rxeq_column_arrivals $corner]
  set lines [list "trial global route, $iterations iterations:" {*}[rxeq_clock_lines]]
  estimate_parasitics -placement
  set placed [rxeq_column_arrivals $corner]
  set target 0.0
  dict for {branch values} $routed {
    set mean [lindex $values 0]
    if {[string match tiles_* $branch]} { set mean [expr {$mean + $tile_latency}] }
    set target [expr {max($target, $mean)}]
  }
  set wanted {}
  dict for {branch values} $routed {
    set mean [lindex $values 0]
    set est [lindex [dict get $placed $branch] 0]
    if {[string match tiles_* $branch]} {
      set mean [expr {$mean + $tile_latency}]
      set est [expr {$est + $tile_latency}]
    }
    dict set wanted $branch [expr {$est + $target - $mean}]
    lappend lines [format "%-9s global route %.1f ps, estimate %.1f ps, short by %.1f ps" $branch $mean $est [expr {$target - $mean}]]
  }
  lappend lines [format "target on global-route parasitics %.1f ps" $target]
  return [list $wanted $lines]
}

# Clock group of a register's clock pin (a dbITerm) on the built tree: the first branch buffer or
# clock gate above it, found by walking up through the tree's buffers. Returns the branch name
# (as in rxeq_branch_of), gate:NAME, trunk, or "" when the walk finds neither.
proc rxeq_clock_group {it} {
  set net [$it getNet]
  for {set step 0} {$step < 40} {incr step} {
    if {$net eq "NULL"} { return "" }
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { return trunk }
    set inst [$drv getInst]
    set name [$inst getName]
    if {[regexp {^clk_branch_(.+)$} $name -> branch]} { return $branch }
    if {[string match ICG* [[$inst getMaster] getName]]} { return gate:$name }
    if {[regexp {^clk_(trunk|tap)_} $name]} { return trunk }
    set in [$inst findITerm A]
    if {$in eq "NULL"} { return "" }
    set net [$in getNet]
  }
  return ""
}

# Clock arrivals by group at one corner, on whatever parasitics are loaded:
# {group {min max mean count}}, the tiles of column c as tiles_c with the tile's own insertion
# delay added to their clk pins.
proc rxeq_group_arrivals {corner tile_latency} {
  array set tile [rxeq_tiles]
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set t [rxeq_register_arrival $pin $corner]
    if {$t eq ""} continue
    set it [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$it eq "NULL"} { error "clock groups: no pin [get_full_name $pin]" }
    set group [rxeq_clock_group $it]
    if {$group eq ""} { error "clock groups: [get_full_name $pin] has no branch buffer or clock gate above it" }
    lappend times($group) $t
  }
  for {set c 0} {$c < 8} {incr c} {
    foreach k [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
      set t [rxeq_pin_arrival [sta::find_pin "[$tile($k) getName]/clk"] $corner]
      if {$t eq ""} { error "clock groups: no clk arrival at [$tile($k) getName]/clk at $corner" }
      lappend times(tiles_$c) [expr {$t + $tile_latency}]
    }
  }
  set result {}
  foreach group [lsort [array names times]] {
    set list $times($group)
    dict set result $group [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [llength $list]]
  }
  return $result
}

# Skew ECO on the routed top: the register spread (latest less earliest arrival over the top's
# registers and the tiles' registers) is brought under 'limit' less 'margin' by delay buffers
# ahead of the early groups. A group gets a buffer while its earliest register is below the goal
# and its latest register stays below the overall latest. Returns report lines; the new buffers
# are named clk_skew_*.
proc rxeq_eco_skew {tile_latency corner limit margin {buffer BUFx4_ASAP7_75t_L} {rounds 6}} {
  array set tile [rxeq_tiles]
  set groups [rxeq_group_arrivals $corner $tile_latency]
  set hi 0.0; set lo 1e9
  dict for {group v} $groups {
    lassign $v gmin gmax
    set hi [expr {max($hi, $gmax)}]; set lo [expr {min($lo, $gmin)}]
  }
  set goal [expr {$hi - ($limit - $margin)}]
  set lines [list [format "clock groups at %s: earliest %.1f ps, latest %.1f ps, spread %.1f ps; goal: every group from %.1f ps" \
    $corner $lo $hi [expr {$hi - $lo}] $goal]]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {group v} [rxeq_group_arrivals $corner $tile_latency] {
      lassign $v gmin gmax
      if {$gmin >= $goal || $hi - $gmax < 25.0} continue
      if {[string match tiles_* $group]} {
        set c [lindex [split $group _] 1]
        set loads [list [sta::find_pin "[$tile([expr {2 * $c}]) getName]/clk"] [sta::find_pin "[$tile([expr {2 * $c + 1}]) getName]/clk"]]
      } elseif {[string match gate:* $group]} {
        set loads [list [sta::find_pin "[string range $group 5 end]/CLK"]]
      } elseif {$group eq "trunk"} {
        continue
      } else {
        set loads [get_pins clk_branch_$group/A]
      }
      # the trunk's cells and nets are held against repair; the skew ECO may change them
      set db_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
      set held [list $db_net]
      foreach it [$db_net getITerms] { lappend held [$it getInst] }
      set held [lmap object $held { if {[$object isDoNotTouch]} { $object setDoNotTouch 0; set object } else continue }]
      set label [string map {gate: gate_ . _ [ _ ] _ \\ {}} $group]
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -buffer_name clk_skew_${label}_$round -net_name clk_skew_${label}_${round}_out
      foreach object $held { $object setDoNotTouch 1 }
      lappend lines [format "  round %d: %s (%.1f to %.1f ps) gets a delay buffer" $round $group $gmin $gmax]
      incr added
    }
    if {!$added} break
  }
  set hi 0.0; set lo 1e9
  dict for {group v} [rxeq_group_arrivals $corner $tile_latency] {
    lassign $v gmin gmax
    set hi [expr {max($hi, $gmax)}]; set lo [expr {min($lo, $gmin)}]
  }
  lappend lines [format "after the skew ECO (new nets without parasitics): earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
    $lo $hi [expr {$hi - $lo}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_skew_* [$inst getName]]} {
      rxeq_connect_supply $inst
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  return $lines
}
