# ECO steps of the top alone, sourced by eco.tcl on the top after clock_trunk.tcl (the tile's ECO
# stamp does not list this file).
#
# Port registers: sign-off wants every register on a path from or to a data port of clk within 5%
# of the period of the clock's mean arrival at every corner (the port budgets count from that
# mean). On the routed top of commit 6751a87 four of the 333 were up to 43.4 ps early at SS,
# against 42.7 ps (the ADC capture registers u_window.pin_raw[17] to [55] lay 30 to 43 ps
# early). The registers that are more than the limit less a margin (3 ps) early get a delay
# buffer, one for those of each clock net; a late one is reported, since only the rest of the
# tree could move to meet it.

# data ports of clk (constraints/rxeq_top.func.sdc)
set rxeq_port_patterns {adc_data* adc_valid dec_data* dec_valid ted_data* ted_valid}

# clock pins (OpenSTA pins) of the top's registers on paths from or to those ports, found by
# walking the netlist through combinational cells (macros end a walk)
proc rxeq_port_register_pins {} {
  global rxeq_port_patterns
  set block [ord::get_db_block]
  set regs [dict create]
  set ports 0
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $rxeq_port_patterns { if {[string match $pattern [$bterm getName]]} { set match 1 } }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    incr ports
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach it [$net getITerms] {
        if {$forward ? ![$it isInputSignal] : ![$it isOutputSignal]} continue
        set inst [$it getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { dict set regs [$inst getName] 1; continue }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  if {$ports == 0} { error "ECO: no data ports of clk among $rxeq_port_patterns" }
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $regs $name]} { lappend pins $pin; dict unset regs $name }
  }
  if {[dict size $regs]} { error "ECO: port registers without a clock pin: [lrange [dict keys $regs] 0 4]" }
  return $pins
}

# {pin name offset_ps corner}: the port registers whose arrival is more than 'bound' ps from the mean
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
    if {abs($worst) > $bound} { lappend found [list $pin [get_full_name $pin] $worst $at] }
  }
  return $found
}

proc rxeq_eco_top_needed {} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set margin [rxeq_env RXEQ_ECO_PORT_MARGIN 3]
  if {[llength [rxeq_port_offsets [expr {$limit - $margin}]]]} { return 1 }
  if {[rxeq_env RXEQ_ECO_TILE_PIN_SLEW 0] > 0 && [llength [rxeq_tile_pin_slews [rxeq_env RXEQ_ECO_TILE_PIN_SLEW]]]} { return 1 }
  return [expr {[llength [rxeq_slew_split_nets]] > 0}]
}

# Slew by splitting a net: sizing cannot meet a pin whose slew the wire sets. On the routed top
# of commit 42c407f the scan-enable net of the APB's snapshot coefficient registers (29 SE pins
# along 62 um of one row, x 260 to 322 um) kept 8 pins over the 320 ps limit at FF, up to
# 339.6 ps, with its driver sized up to BUFx24 (8_eco.lines.txt: five sizing rounds, 8 pins over
# after them). Every net with a pin over its limit and at least RXEQ_ECO_SPLIT_MIN loads
# (default 8) gets one buffer that takes the half of its loads farthest from the driver, placed
# at their centroid. Returns {net_name ...}.
proc rxeq_slew_split_nets {} {
  set least [rxeq_env RXEQ_ECO_SPLIT_MIN 8]
  set nets [dict create]
  foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "ECO: no pin $name of the slew report" }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] >= $least} { dict set nets [get_full_name $net] 1 }
  }
  return [dict keys $nets]
}

# Slew at the tiles' input pins. The tile is closed, and its timing model written, with its
# inputs driven by BUFx4 (interface document), about 15 ps at the pin; the top's wire delivered up
# to 281 ps at SS (routed top of commit 42c407f), where flat timing found the tiles' first hold
# cells 28 ps slower than in the tile's own run (-52.3 ps flat against -2.0 ps on the model, from
# cfg_coef[65] into tile 0). With RXEQ_ECO_TILE_PIN_SLEW set (ps; unset or 0: off, the default),
# every driver of a net into a tile input pin whose slew is over it at a loaded corner is sized
# up, at most RXEQ_ECO_TILE_PIN_ROUNDS times (default 3); a register, latch, port or held driver
# is left. On a copy of the ECO database of commit 4394354, without routing the resized cells'
# nets again, 120 ps sized 1,686 drivers in three rounds and left 551 of 2,078 pins over (the
# wire sets their slew), and flat timing at SS read -26.2 ps in place of -52.3 ps (150 ps: 832
# drivers, -39.0 ps); not yet run in a full ECO.
proc rxeq_tile_pin_slews {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach it [$inst getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
      if {[[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "clk"} continue
      set pin [sta::find_pin "[$inst getName]/[[$it getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} { error "ECO: no timing pin for [$inst getName]/[[$it getMTerm] getName]" }
      set slew 0.0
      foreach rf {rise fall} {
        set v [get_property $pin slew_max_$rf]
        if {![string is double -strict $v]} { error "ECO: no slew at [get_full_name $pin]" }
        set slew [expr {max($slew, $v)}]
      }
      if {$slew > $limit} { lappend over [list $pin $slew] }
    }
  }
  return $over
}

proc rxeq_eco_tile_pin_repair {} {
  set limit [rxeq_env RXEQ_ECO_TILE_PIN_SLEW]
  set rounds [rxeq_env RXEQ_ECO_TILE_PIN_ROUNDS 3]
  set first [llength [rxeq_tile_pin_slews $limit]]
  set lines {}
  set sized 0
  set left {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach item [rxeq_tile_pin_slews $limit] {
      set net [[sta::sta_to_db_pin [lindex $item 0]] getNet]
      set drv [$net getFirstOutput]
      if {$drv eq "NULL"} continue
      dict set drivers [[$drv getInst] getName] [$drv getInst]
    }
    set changed 0
    set left {}
    dict for {name inst} $drivers {
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential]} { lappend left $name; continue }
      set next [stronger_master [$master getName]]
      if {$next eq ""} { lappend left $name; continue }
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        set cell [sta::find_instance $name]
        if {$cell eq "" || $cell eq "NULL"} { error "ECO: no timing cell for $name" }
      }
      replace_cell $cell $next
      incr changed
    }
    incr sized $changed
    lappend lines [format "  round %d: %d drivers over the limit, %d sized up" $round [dict size $drivers] $changed]
    if {!$changed} break
  }
  set after [llength [rxeq_tile_pin_slews $limit]]
  return [list "tile input pins over $limit ps: $first, drivers sized up: $sized, pins over after it: $after (drivers left: [llength $left])" {*}$lines]
}

# {x y} in database units of an OpenSTA pin's cell origin
proc rxeq_pin_xy {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
}

proc rxeq_eco_slew_split {{buffer BUFx12_ASAP7_75t_L}} {
  set lines {}
  set index 0
  foreach name [rxeq_slew_split_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "ECO: net $name has [llength $driver] drivers" }
    set dinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[$dinst isDoNotTouch]} { lappend lines "  $name: driver held with dont_touch, left"; continue }
    lassign [rxeq_pin_xy $driver] dx dy
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lassign [rxeq_pin_xy $load] x y
      lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $load]
    }
    set far [lsort -real -decreasing -index 0 $far]
    set half [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
    set sx 0; set sy 0; set pins {}
    foreach item $half {
      lassign $item - x y load
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      lappend pins $load
    }
    set cx [rxeq_um [expr {$sx / [llength $half]}]]
    set cy [rxeq_um [expr {$sy / [llength $half]}]]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $cx $cy] \
      -buffer_name slew_split_$index -net_name slew_split_${index}_out
    # the new buffer drives the first load now
    set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {[[$inst getMaster] getName] ne $buffer} {
      error "ECO: no buffer ahead of [get_full_name [lindex $pins 0]] after insert_buffer on $name"
    }
    rxeq_connect_supply $inst
    lappend lines [format "  %s: %d of %d loads, the farthest from the driver, behind %s %s at (%.1f, %.1f) um" \
      $name [llength $pins] [llength $far] $buffer [$inst getName] $cx $cy]
    incr index
  }
  return [list "slew repair by splitting: $index nets" {*}$lines]
}

# Delay buffers for early port registers, one for the early registers of each clock net, at
# most 'rounds' times. Returns report lines.
proc rxeq_eco_top_repair {{rounds 2} {buffer BUFx2_ASAP7_75t_L}} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set margin [rxeq_env RXEQ_ECO_PORT_MARGIN 3]
  set bound [expr {$limit - $margin}]
  set lines [list [format "port registers of clk: limit %.1f ps from the mean, aimed at %.1f ps" $limit $bound]]
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set by_net [dict create]
    set early 0
    foreach item [rxeq_port_offsets $bound] {
      lassign $item pin name off corner
      if {$off > 0} {
        lappend lines [format "  round %d: %s %.1f ps late at %s (left: only the rest of the tree could meet it)" $round $name $off $corner]
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend by_net [$net getName] $pin
      incr early
    }
    if {!$early} break
    set index 0
    dict for {net_name pins} $by_net {
      set db_net [$block findNet $net_name]
      set held [$db_net isDoNotTouch]
      if {$held} { $db_net setDoNotTouch 0 }
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clk_port_${round}_$index \
        -net_name clk_port_${round}_${index}_out
      if {$held} { $db_net setDoNotTouch 1 }
      # the new buffer drives the first register's clock pin now
      set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      if {[$inst getName] eq "" || [[$inst getMaster] getName] ne $buffer} {
        error "ECO: no delay buffer ahead of [get_full_name [lindex $pins 0]] after insert_buffer"
      }
      rxeq_connect_supply $inst
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      incr index
      incr added
    }
    lappend lines [format "  round %d: %d early registers on %d clock nets, one delay buffer a net" $round $early [dict size $by_net]]
  }
  set left [rxeq_port_offsets $limit]
  lappend lines "port registers: $added delay buffers, [llength $left] registers beyond the limit after them (new nets without parasitics)"
  lappend lines {*}[rxeq_eco_slew_split]
  if {[rxeq_env RXEQ_ECO_TILE_PIN_SLEW 0] > 0} { lappend lines {*}[rxeq_eco_tile_pin_repair] }
  return $lines
}

# Setup on the routed result by threshold swaps alone: an LVT cell outside the clock network on
# a path that misses becomes its SLVT twin, which has the same footprint and pins, so no wire
# changes. On the top of commit 42c407f the ECO's sizing before its route left the routed result
# at -2.0 ps at SS on two endpoints (the top's cfg_thr[14] register into tile 14's pin). A first
# version of this step, without the clock-network test, swapped 18 cells, six of them clock
# buffers, against the specification's LVT clock buffers (runs/clean_signoff.rst). Timing here
# is on the ECO's extraction (8_eco.spef), which the caller loads. Each round swaps the LVT cells
# of the worst path of every endpoint that misses (at most RXEQ_ECO_VT_ROUNDS rounds); if hold at
# SS or FF then falls below zero and below its value before them, every swap is undone. Run by
# flow/eco_top_after.tcl in a session of its own after the ECO: extract_parasitics drops the
# wires' patches from the database in memory, and the step's first home, the ECO's finish phase,
# extracted before writing 8_eco.odb, so that the routed top of commit 4394354 lost every M2
# minimum-area patch (sign-off: 27,628 Min_Area markers on M2 and 27,061 V1.M2.EN.2 in the GDS).
# Returns report lines.
# Cells of the clock network: buffers, inverters, clock gates and the tree's dummy loads reached
# from the clock ports through buffers, inverters and clock gates (a register or tile ends a walk).
# Returns {db_inst ...}.
proc rxeq_clock_network_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "ECO: no clock port $port" }
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend todo [$other getNet] }
        }
      }
    }
  }
  if {![dict size $cells]} { error "ECO: no clock network cells found" }
  return [dict values $cells]
}

# The clock network stays LVT (specification, Vt use), but the clock stage leaves SLVT cells in
# it: the resizer's buffers on the long pclk wire from the west edge (wire16396, wire16397 on the
# top of commit 42c407f) and the tree's dummy loads (95 clkload cells). Each becomes its LVT
# twin, with the same footprint and pins, so no wire changes. Returns report lines.
proc rxeq_clock_cells_lvt {} {
  set swapped 0
  set cells [rxeq_clock_network_cells]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {$twin eq ""} { error "ECO: no LVT twin of $master ([$inst getName])" }
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} { error "ECO: no single timing cell for [$inst getName]" }
    replace_cell $cell ${base}_ASAP7_75t_L
    if {$held} { $inst setDoNotTouch 1 }
    incr swapped
  }
  set left 0
  foreach inst $cells { if {[string match *_SL [[$inst getMaster] getName]]} { incr left } }
  if {$left} { error "ECO: $left clock network cells still SLVT" }
  return [list "clock network: $swapped of [llength $cells] cells from SLVT to their LVT twins"]
}

proc rxeq_eco_top_vt {} {
  set rounds [rxeq_env RXEQ_ECO_VT_ROUNDS 4]
  set clock_lines [rxeq_clock_cells_lvt]
  set clock_cells [dict create]
  foreach inst [rxeq_clock_network_cells] { dict set clock_cells [$inst getName] 1 }
  set before [worst_slack -max]
  set hold_before [worst_slack -min]
  set lines [list {*}$clock_lines [format "threshold swaps on the routed result: setup %.1f ps at SS, hold %.1f ps before" $before $hold_before]]
  set swapped {}
  for {set round 1} {$round <= $rounds && [worst_slack -max] < 0} {incr round} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$end path] pins] {
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        # clock buffers and the tree's loads stay LVT (specification, Vt use): a path's pins
        # include its launch clock's network
        set on_clock [dict exists $clock_cells [$inst getName]]
        foreach it [$inst getITerms] {
          set net [$it getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} continue
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {$twin eq "" || [get_property [lindex $twin 0] dont_use]} continue
        dict set cells $cell [list $master ${base}_ASAP7_75t_SL]
      }
    }
    if {![dict size $cells]} break
    dict for {cell pair} $cells {
      replace_cell $cell [lindex $pair 1]
      lappend swapped $cell [lindex $pair 0]
    }
    lappend lines [format "  round %d: %d cells to SLVT, setup %.1f ps at SS" $round [dict size $cells] [worst_slack -max]]
  }
  set hold [worst_slack -min]
  if {$hold < 0 && $hold < $hold_before} {
    foreach {cell master} $swapped { replace_cell $cell $master }
    lappend lines [format "  hold %.1f ps after the swaps: all %d undone" $hold [expr {[llength $swapped] / 2}]]
  } else {
    lappend lines [format "  %d cells swapped, setup %.1f ps and hold %.1f ps after them" [expr {[llength $swapped] / 2}] [worst_slack -max] $hold]
  }
  return $lines
}
