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
