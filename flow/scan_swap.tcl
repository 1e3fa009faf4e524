# Swap every plain flop of the netlist to its scan twin (ASAP7): DFFHQNx<n> -> SDFHx<n>,
# DFFLQNx<n> -> SDFLx<n>, same Vt. D, CLK and QN keep their nets; SE goes to the scan_en port.
# SI is tied to the flop's own QN until the chains are stitched (a placeholder that adds no
# wire and leaves every pin driven). Flops with asynchronous pins (DFFASRHQN: reset
# synchronizers, core_down) have no scan twin and stay as they are, as the specification says.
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
# A level with bus scan ports (the top) is left as it is: its chains run through the tiles in the RTL.
proc rxeq_scan_stitch {} {
  set block [ord::get_db_block]
  set si_bt [$block findBTerm scan_in]
  set so_bt [$block findBTerm scan_out]
  if {$si_bt eq "NULL" || $so_bt eq "NULL"} {
    puts "scan stitch: no single scan_in/scan_out port, chains left as in the netlist"
    return 0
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
