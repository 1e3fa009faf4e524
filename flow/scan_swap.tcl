# Swap every plain flop of the netlist to its scan twin (ASAP7): DFFHQNx<n> -> SDFHx<n>,
# DFFLQNx<n> -> SDFLx<n>, same Vt. D, CLK and QN keep their nets; SE goes to the scan_en port.
# SI is tied to the flop's own QN until the chains are stitched (a placeholder that adds no
# wire and leaves every pin driven). Flops with asynchronous pins (DFFASRHQN: reset
# synchronizers, the ready bit and its first synchronizer stage) have no scan twin and stay as
# they are, as the specification says.
proc rxeq_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set se_bterm [$block findBTerm scan_en]
  if {$se_bterm eq "NULL"} { error "scan swap: no scan_en port" }
  set se_net [$se_bterm getNet]
  if {$se_net eq "NULL"} {
    set se_net [odb::dbNet_create $block scan_en]
    $se_bterm connect $se_net
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $m -> edge drive vt]} {
      if {[regexp {^(DFF|ASYNC)} $m]} { lappend kept "[$inst getName] ($m)" }
      continue
    }
    set new [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$new eq "NULL"} { error "scan swap: no scan twin for $m" }
    set name [$inst getName]
    set nets {}
    foreach t {D CLK QN} { dict set nets $t [[$inst findITerm $t] getNet] }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_qn_unused"]
    }
    odb::dbInst_destroy $inst
    set ni [odb::dbInst_create $block $new $name]
    foreach t {D CLK QN} {
      set n [dict get $nets $t]
      if {$n ne "NULL"} { [$ni findITerm $t] connect $n }
    }
    [$ni findITerm SE] connect $se_net
    [$ni findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan swap: $swapped flops swapped to scan flops, [llength $kept] kept (asynchronous pins)"
  foreach k $kept { puts "  kept: $k" }
  return $swapped
}

# Stitch the tile's one scan chain (scan_in -> every scan flop -> scan_out) once the cells have
# positions: flops in bands of 5.4 um, serpentine west-east / east-west, so that each SI wire is
# short. QN feeds the next SI (the chain inverts at each flop; ATPG accounts for it). Whatever
# drove scan_out before (the RTL's placeholder tie) is cut off; a buffer drives the port.
# The top, with bus scan ports, has chains of its own (rxeq_scan_stitch_top).
proc rxeq_scan_stitch {} {
  set block [ord::get_db_block]
  set si_bt [$block findBTerm scan_in]
  set so_bt [$block findBTerm scan_out]
  if {$si_bt eq "NULL" || $so_bt eq "NULL"} {
    return [rxeq_scan_stitch_top]
  }
  set band [rxeq_dbu 5.4]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set b [expr {$y / $band}]
    set kx [expr {$b % 2 ? -$x : $x}]
    lappend keyed [list $b $kx $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]  ;# lsort is a stable merge sort
  set prev [$si_bt getNet]
  if {$prev eq "NULL"} {
    set prev [odb::dbNet_create $block scan_in]
    $si_bt connect $prev
  }
  foreach k $keyed {
    set f [lindex $k 2]
    set si [$f findITerm SI]
    $si disconnect
    $si connect $prev
    set prev [[$f findITerm QN] getNet]
  }
  # scan_out keeps its net; its old driver (the RTL's placeholder tie) is cut off and a buffer
  # from the last flop drives it (odb edits on instance pins only, which the timer follows).
  set out_net [$so_bt getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out]
    $so_bt connect $out_net
  }
  set removed 0
  foreach it [$out_net getITerms] {
    if {[$it isOutputSignal]} { $it disconnect; incr removed }
  }
  set buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buf]
  [$buf findITerm A] connect $prev
  [$buf findITerm Y] connect $out_net
  lassign [[lindex $keyed end 2] getLocation] lx ly
  $buf setLocation $lx $ly
  $buf setPlacementStatus PLACED
  puts "scan stitch: [llength $keyed] flops chained scan_in -> scan_out, $removed old scan_out driver(s) cut off"
  return [llength $keyed]
}

# Clock port that reaches a clock pin, back through clock gates and buffers (before the tree).
proc rxeq_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bt [$net getBTerms] { return [$bt getName] }
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it; break } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set m [[$inst getMaster] getName]
    if {[string match ICG* $m]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $m]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc rxeq_new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The flop whose D a synchronizer's first stage reaches through at most three gates, or "".
proc rxeq_sync_second {meta} {
  set nets [list [[$meta findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
          if {[[$it getMTerm] getName] eq "D"} { return $inst }
          continue
        }
        if {[regexp {^(DFF|ASYNC|ICG|DLL|DHL)} $master] || [[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Chains of the top, once its cells are placed. Chain c (0-7) runs scan_in[c] -> tile 2c ->
# lockup latch -> tile 2c+1 -> lockup latch -> the top's clk flops of column c (east to west) ->
# scan_out[c]; chain 8 runs scan_in[8] -> every pclk flop -> scan_out[8]. Each tile has its own
# clock tree, so a latch that is open while clk is low follows every tile's chain. A
# synchronizer's first stage is always followed by its second stage, so a chain never ends on it.
proc rxeq_scan_stitch_top {} {
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set band [rxeq_dbu 5.4]

  # tiles by index; column c holds tiles 2c and 2c+1, split from its neighbours mid-channel
  foreach inst [$block getInsts] {
    if {[regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> k]} { set tile($k) $inst }
  }
  if {[array size tile] != 16} { error "scan stitch: found [array size tile] tiles, expected 16" }
  set bounds {}
  for {set c 0} {$c < 7} {incr c} {
    lappend bounds [expr {([[$tile([expr {2 * $c}]) getBBox] xMax] + [[$tile([expr {2 * $c + 2}]) getBBox] xMin]) / 2}]
  }

  # scan flops by clock domain and column
  set items [dict create]
  set paired {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  foreach inst $flops {
    if {[regexp {\.meta\$} [$inst getName]]} {
      set second [rxeq_sync_second $inst]
      if {$second eq ""} { error "scan stitch: no second stage for [$inst getName]" }
      dict set pair_of [$inst getName] $second
      lappend paired [$second getName]
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $paired} continue
    set port [rxeq_clock_port [$inst findITerm CLK]]
    set members [list $inst]
    if {[info exists pair_of] && [dict exists $pair_of $name]} { lappend members [dict get $pair_of $name] }
    lassign [$inst getLocation] x y
    if {$port eq "pclk"} {
      set chain 8
      set key [list [expr {$y / $band}] [expr {($y / $band) % 2 ? -$x : $x}]]
    } elseif {$port eq "clk"} {
      set chain 0
      foreach b $bounds { if {$x > $b} { incr chain } }
      set b [expr {$x / $band}]
      set key [list [expr {-$b}] [expr {$b % 2 ? -$y : $y}]]
    } else {
      error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend items $chain [list {*}$key $members]
  }

  set total 0
  for {set chain 0} {$chain <= 8} {incr chain} {
    if {![dict exists $items $chain]} { error "scan stitch: chain $chain has no flops" }
    set list [lsort -integer -index 1 [dict get $items $chain]]
    set list [lsort -integer -index 0 $list]
    set si_bt [$block findBTerm "scan_in\[$chain\]"]
    set so_bt [$block findBTerm "scan_out\[$chain\]"]
    if {$si_bt eq "NULL" || $so_bt eq "NULL"} { error "scan stitch: no scan_in/scan_out\[$chain\]" }

    if {$chain < 8} {
      set tile_a $tile([expr {2 * $chain}])
      set tile_b $tile([expr {2 * $chain + 1}])
      # latch between the two tiles
      set a_out [[$tile_a findITerm scan_out] getNet]
      set b_in [$tile_b findITerm scan_in]
      set box [$b_in getBBox]
      set latch [rxeq_new_cell DLLx1_ASAP7_75t_L "scan_lockup_${chain}_0" [$box xMin] [$box yMin]]
      [$latch findITerm D] connect $a_out
      [$latch findITerm CLK] connect $clk_net
      $b_in disconnect
      set net [odb::dbNet_create $block "scan_lockup_${chain}_0_q"]
      [$latch findITerm Q] connect $net
      $b_in connect $net
      # latch after the second tile; the tile's scan_out leaves the port's net for a net of its own
      set b_out_it [$tile_b findITerm scan_out]
      set port_net [$b_out_it getNet]
      $b_out_it disconnect
      set b_out [odb::dbNet_create $block "scan_tile_[expr {2 * $chain + 1}]_out"]
      $b_out_it connect $b_out
      set box [$b_out_it getBBox]
      set latch [rxeq_new_cell DLLx1_ASAP7_75t_L "scan_lockup_${chain}_1" [$box xMin] [$box yMin]]
      [$latch findITerm D] connect $b_out
      [$latch findITerm CLK] connect $clk_net
      set prev [odb::dbNet_create $block "scan_lockup_${chain}_1_q"]
      [$latch findITerm Q] connect $prev
    } else {
      set prev [$si_bt getNet]
      if {$prev eq "NULL"} { error "scan stitch: scan_in\[8\] has no net" }
      # the RTL ties scan_out[8] low; cut off that driver
      set port_net [$so_bt getNet]
      if {$port_net eq "NULL"} { error "scan stitch: scan_out\[8\] has no net" }
      foreach it [$port_net getITerms] { if {[$it isOutputSignal]} { $it disconnect } }
    }

    set count 0
    foreach item $list {
      foreach f [lindex $item 2] {
        set si [$f findITerm SI]
        $si disconnect
        $si connect $prev
        set prev [[$f findITerm QN] getNet]
        incr count
        set last $f
      }
    }
    lassign [$last getLocation] x y
    set buf [rxeq_new_cell BUFx2_ASAP7_75t_L "scan_out_buf_$chain" $x $y]
    [$buf findITerm A] connect $prev
    [$buf findITerm Y] connect $port_net
    puts "scan stitch: chain $chain, $count top flops"
    incr total $count
  }

  # buffers and ties left without a load by the cuts
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $m]} continue
    set used 0
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [llength [[$it getNet] getITerms]] + [llength [[$it getNet] getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { puts "scan stitch: removed [$inst getName] ($m), no load"; odb::dbInst_destroy $inst }
  }
  puts "scan stitch: $total of [llength $flops] top scan flops in 9 chains, 16 lockup latches"
  if {$total != [llength $flops]} { error "scan stitch: [expr {[llength $flops] - $total}] flops left out" }
}
