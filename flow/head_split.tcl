# Split of the window's head gates and placement of its tail register at the top's clock stage
# (called by rxeq_clock_trunk, before the trunk is built).
#
# The window zeroes the pin register's word with pin_valid after the register (rtl/rxeq_window.sv),
# so each sample bit has one NOR gate that feeds both its history register, at the sample's
# column in the west, and, for the head of word n+1, the windows of the east tiles (14 and 15).
# The placer puts that gate beside the history register and the pin register, so the valid bit
# runs from its register at the centre of the south edge west to the gate and then the whole die
# east to the tile: on the placed top of commit c33e73e the nine setup misses after the tree were
# all pin_valid to win_data of tile 15 (-40.5 ps at SS against the functional SDC, 575 ps of data
# path for about 400 um between the register and the tile's pin).
#
# Each gate in pin_valid's fanout (through buffers) whose output reaches tile pins more than
# RXEQ_HEAD_SPLIT_DISTANCE um (default 150) from it gets a copy that drives those tile pins alone.
# The copy takes the same inputs (the valid input straight from pin_valid's register when the
# buffers between are non-inverting) and stands at the coordinate-wise median of its three
# terminals (valid register, the other input's driver, the centre of its tile pins), which is
# the Steiner point of three pins. The buffers that fed only those tile pins go. The copy's output
# net is buffered by repair_design at once. Logic is unchanged: both copies compute the same
# function of the same nets.
proc rxeq_split_head {} {
  set block [ord::get_db_block]
  set limit [rxeq_dbu [rxeq_env RXEQ_HEAD_SPLIT_DISTANCE 150]]
  set reg [$block findInst {u_window.pin_valid$_DFF_P_}]
  if {$reg eq "NULL"} { error "head split: no u_window.pin_valid register" }
  set root ""
  foreach it [$reg getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set root [$it getNet] } }
  if {$root eq ""} { error "head split: pin_valid's register drives no net" }
  lassign [$reg getLocation] reg_x reg_y

  # gates behind pin_valid, through buffers and inverters, with the inversion parity to each
  set front [list [list $root 0]]
  set gates {}
  while {[llength $front]} {
    lassign [lindex $front 0] net parity
    set front [lrange $front 1 end]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend front [list [rxeq_head_out $inst] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend front [list [rxeq_head_out $inst] [expr {!$parity}]]
      } elseif {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        lappend gates [list $inst $it $parity]
      }
    }
  }

  set split 0; set removed 0
  foreach entry $gates {
    lassign $entry gate valid_it parity
    set out [rxeq_head_out $gate]
    if {$out eq "NULL"} continue
    # tile pins behind the gate's output, through non-inverting buffers only
    set tile_pins {}
    set front [list $out]
    set inverted 0
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        if {[[$inst getMaster] isBlock]} { lappend tile_pins $it; continue }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} { lappend front [rxeq_head_out $inst] }
        if {[regexp {^INV} $master]} { set inverted 1 }
      }
    }
    if {![llength $tile_pins] || $inverted} continue
    set sx 0; set sy 0
    foreach it $tile_pins {
      set box [$it getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set tx [expr {$sx / [llength $tile_pins]}]
    set ty [expr {$sy / [llength $tile_pins]}]
    lassign [$gate getLocation] gx gy
    if {abs($tx - $gx) + abs($ty - $gy) <= $limit} continue

    # the copy, its inputs and its location
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_head"]
    set other_x $gx; set other_y $gy
    foreach it [$gate getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
      set pin [[$it getMTerm] getName]
      if {$it eq $valid_it} {
        set net $root
        if {$parity} { set net [$it getNet] }
      } else {
        set net [$it getNet]
        foreach d [$net getITerms] {
          if {[$d isOutputSignal]} { lassign [[$d getInst] getLocation] other_x other_y }
        }
      }
      [$copy findITerm $pin] connect $net
    }
    set copy_out [odb::dbNet_create $block "[$out getName]_head"]
    foreach it [$copy getITerms] { if {[$it isOutputSignal]} { $it connect $copy_out } }
    set old_nets {}
    foreach it $tile_pins { lappend old_nets [$it getNet]; $it disconnect; $it connect $copy_out }
    set x [lindex [lsort -integer [list $reg_x $other_x $tx]] 1]
    set y [lindex [lsort -integer [list $reg_y $other_y $ty]] 1]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
    # buffers left without loads, back towards the gate
    foreach net [lsort -unique $old_nets] { incr removed [rxeq_head_prune $net] }
    puts [format "head split: %s -> %s at (%.1f, %.1f) for %d tile pins" [$gate getName] [$copy getName] \
      [rxeq_um $x] [rxeq_um $y] [llength $tile_pins]]
  }
  puts "head split: $split gates copied, $removed buffers removed"
  # the copies' output nets run a few hundred um unbuffered: buffered here for slew, capacitance
  # and wire length (the clock stage's setup repair left a copy at 1,332 ps of slew without it)
  if {$split} {
    estimate_parasitics -placement
    repair_design
  }
  return $split
}

proc rxeq_head_out {inst} {
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }
  return NULL
}

# Removes a net that has no loads left and, if a buffer drives it, the buffer, then the same for
# the buffer's input net. Returns the number of buffers removed.
proc rxeq_head_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} { return $removed }
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {[llength [$net getBTerms]]} { return $removed }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $removed }
    set in NULL
    foreach it [$driver getITerms] { if {[$it isInputSignal]} { set in [$it getNet] } }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $in
  }
  return $removed
}

# Tail register beside the tiles it feeds (called by rxeq_clock_trunk, after the head split).
#
# The window's tail register holds the last POST samples of word n-1 for tiles 0 to 5. The placer
# kept it beside the history register that it copies: on the routed top of commit 1ad6af2 its
# bits stood at x = 380 to 610 um, 300 to 500 um east of the tiles that read them, and flat
# timing missed by 34.5 ps at SS on tail_data[69] into tile 1 (about 440 ps of buffered wire).
# Each bit now moves, with its output inverter, to the centre of the tile pins it drives. The
# buffers of its output nets and the buffers that feed only its D input go first, and
# repair_design buffers the new wires. The copy from the history register then has the whole
# cycle for the distance, and the wire into the tiles is short.
proc rxeq_tail_unbuffer {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set buffer [$it getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
      set out [rxeq_head_out $buffer]
      if {$out eq "NULL" || [llength [$out getBTerms]]} continue
      set sinks {}
      foreach sink [$out getITerms] { if {[$sink isInputSignal]} { lappend sinks $sink } }
      foreach sink $sinks { $sink disconnect; $sink connect $net }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

proc rxeq_place_tail {} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  foreach reg [$block getInsts] {
    if {![string match {u_window.tail_data*} [$reg getName]]} continue

    # input side: buffers that feed only this register
    set d_it [$reg findITerm D]
    set net [$d_it getNet]
    while {$net ne "NULL"} {
      set sinks 0; set driver ""
      foreach it [$net getITerms] {
        if {[$it isInputSignal]} { incr sinks }
        if {[$it isOutputSignal]} { set driver [$it getInst] }
      }
      if {$sinks != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set in NULL
      foreach it [$driver getITerms] { if {[$it isInputSignal]} { set in [$it getNet] } }
      $d_it disconnect
      $d_it connect $in
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $in
    }

    # output side: unbuffered, through the output inverters, to the tile pins
    set followers [list $reg]
    set nets [list [rxeq_head_out $reg]]
    set sum_x 0; set sum_y 0; set pins 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      incr removed [rxeq_tail_unbuffer $net]
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set sink [$it getInst]
        if {[[$sink getMaster] getName] eq "rxeq_tile"} {
          set box [$it getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr pins
        } elseif {[regexp {^INV} [[$sink getMaster] getName]]} {
          lappend followers $sink
          lappend nets [rxeq_head_out $sink]
        }
      }
    }
    if {!$pins} { error "tail register [$reg getName] drives no tile pin" }
    foreach inst $followers {
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  if {!$moved} { error "tail register: no u_window.tail_data* register" }
  puts "tail register: $moved bits moved to the centre of their tile pins, $removed buffers removed"
  estimate_parasitics -placement
  repair_design
  return $moved
}
