# Stage 8: ECO on the routed database, in sessions of its own (flow/eco.sh runs them):
#   RXEQ_ECO_PHASE=repair  With the routed stage's extraction loaded for each corner, the top's
#     early clock groups get delay buffers until the register spread is within the skew target
#     (RXEQ_ECO_SKEW=0 leaves this out), the drivers of pins over their maximum slew are upsized
#     (RXEQ_ECO_SLEW=0 leaves this out), setup misses are repaired (RXEQ_ECO_SETUP=0 leaves this
#     out), and hold misses by delay buffers (RXEQ_ECO_HOLD=0 leaves this out); only the new and
#     resized cells move. Their nets and the nets of the detailed router's last violations lose
#     their wires and are routed again. Reads 7_route.odb, 7_route.spef and 7_route.drc.rpt.
#   RXEQ_ECO_PHASE=round   One more round on the violations left (see the keep-outs below).
#   RXEQ_ECO_PHASE=finish  Keep-outs removed, fill, supply ties; writes 8_eco.odb, extracts
#     8_eco.spef and writes the summary 8_eco.timing.txt.
# Between sessions: 8_eco.route.odb, 8_eco.drc.rpt, 8_eco.state (round, violations, changed),
# 8_eco.lines.txt (summary lines) and 8_eco.keepouts.txt.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl
set phase [rxeq_env RXEQ_ECO_PHASE repair]
if {$phase ni {repair round finish}} { error "ECO: unknown phase $phase" }
set rpt $rxeq_build/8_eco
rxeq_read_corners
read_db [expr {$phase eq "repair" ? "$rxeq_build/7_route.odb" : "$rpt.route.odb"}]
rxeq_set_rc
rxeq_clock_wires
rxeq_dont_use
rxeq_routing_layers
rxeq_padding
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc drc_nets {path} {
  set nets {}
  if {![file exists $path]} { return $nets }
  set fh [open $path]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    }
  }
  close $fh
  return [lsort -unique $nets]
}

# markers of the violations between a signal net and a supply net: {layer x1 y1 x2 y2} in um
proc supply_markers {path} {
  set markers {}
  if {![file exists $path]} { return $markers }
  set fh [open $path]
  set text [read $fh]
  close $fh
  set found [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  # every violation must have been read, or the report's form has changed
  set count [regexp -all -line {^\s*violation type} $text]
  if {[llength $found] != 7 * $count} { error "ECO: read [expr {[llength $found] / 7}] of $count violations in $path" }
  foreach {- srcs x1 y1 x2 y2 layer} $found {
    if {[regexp {net:(VDD|VSS)\M} $srcs] && [regexp {net:(?!VDD\M|VSS\M)\S+} $srcs]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2]
    }
  }
  return [lsort -unique $markers]
}

# Pins over their maximum slew, from report_check_types: every line of a violation is read, or
# the report's form has changed.
proc slew_pins {} {
  with_output_to_variable out { report_check_types -max_slew -violators }
  set text $out
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "ECO: unread slew line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The next stronger cell of a standard cell's family (same function name and threshold, the
# smallest larger drive that is not dont_use), or "" if there is none.
proc stronger_master {master} {
  if {![regexp {^(.+?)x([0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|SL|R)$} $master -> family drive - vt]} { return "" }
  set drive [string map {p .} $drive]
  set best ""; set best_drive 1e9
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x([0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|SL|R)$} $name -> f d]} continue
    if {$f ne $family || [get_property $cell dont_use]} continue
    set d [string map {p .} $d]
    if {$d > $drive && $d < $best_drive} { set best $name; set best_drive $d }
  }
  return $best
}

# Upsizes the drivers of the nets whose pins are over their maximum slew, at most 'rounds'
# times; drivers held with dont_touch, macro outputs and ports are left as they are.
proc slew_sizing {rounds} {
  set lines {}
  set sized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_pins]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "ECO: no pin $name of the slew report" }
      foreach d [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $d]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      set next [stronger_master $master]
      if {$next eq ""} continue
      replace_cell $cell $next
      incr changed
    }
    lappend lines [format "slew repair by sizing, round %d: %d pins over, %d drivers upsized" $round [llength $pins] $changed]
    incr sized $changed
    if {!$changed} break
  }
  lappend lines "slew repair by sizing: $sized drivers upsized, [llength [slew_pins]] pins over after it"
  return $lines
}

# summary lines and state, carried from one session to the next
proc save_lines {lines} {
  global rpt
  set fh [open $rpt.lines.txt a]
  foreach line $lines { puts $fh $line }
  close $fh
}
proc save_state {round violations changed} {
  global rpt
  set fh [open $rpt.state w]
  puts $fh "round $round\nviolations $violations\nchanged $changed"
  close $fh
}
proc read_state {} {
  global rpt
  set fh [open $rpt.state]
  set text [read $fh]
  close $fh
  foreach key {round violations changed} {
    if {![regexp -line "^$key (\[0-9\]+)\$" $text -> v]} { error "ECO: no $key in $rpt.state" }
    lappend state $v
  }
  return $state
}
proc drc_count {path} {
  if {![file exists $path]} { return 0 }
  set fh [open $path]
  set n [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
  return $n
}

# Detailed route of the ECO: in single steps of the router (flow/eco_route.tcl), which keep the
# wires that are there and, after the incremental pass and two passes over every net in a window,
# rip up only the nets at a violation; at most 'passes' passes after the incremental one. The
# router's whole schedule, which a detailed_route call runs, took the routed top of commit
# 1ad6af2 from 504 violations to 3,200 (runs/clean_signoff.rst).
source $rxeq_flow_dir/eco_route.tcl
proc eco_detailed_route {passes} {
  global rpt
  return [rxeq_eco_route_steps $rpt.drc.rpt $passes]
}

if {$phase eq "repair"} {
set names [drc_nets $rxeq_build/7_route.drc.rpt]
file delete -force $rpt.lines.txt $rpt.keepouts.txt $rpt.state
set lines [list "nets of the router's violations: [llength $names]"]
set violations 0
set changed_any 0

# skew and hold on the routed stage's extraction
set hold_margin [rxeq_env RXEQ_HOLD_MARGIN 5]
set hold_eco [rxeq_env RXEQ_ECO_HOLD 1]
set skew_eco [expr {$rxeq_level eq "top" && [rxeq_env RXEQ_ECO_SKEW 1]}]
# the skew target of the requirements, less a margin for the ECO's own estimate
set skew_limit 100.0
set skew_margin [rxeq_env RXEQ_ECO_SKEW_MARGIN 15]
foreach corner {SS FF} { read_spef -corner $corner $rxeq_build/7_route.spef }
lappend lines "routed stage, extracted parasitics:" {*}[rxeq_corner_slacks] {*}[rxeq_clock_lines]
if {$skew_eco} {
  source $rxeq_flow_dir/clock_trunk.tcl
  set tile_latency [rxeq_env RXEQ_TILE_LATENCY_SS]
  set hi 0.0; set lo 1e9
  dict for {group v} [rxeq_group_arrivals SS $tile_latency] {
    set lo [expr {min($lo, [lindex $v 0])}]; set hi [expr {max($hi, [lindex $v 1])}]
  }
  set skew_eco [expr {$hi - $lo > $skew_limit - $skew_margin}]
  lappend lines [format "register spread at SS with the tiles' registers: %.1f ps" [expr {$hi - $lo}]]
}
set hold_eco [expr {$hold_eco && [worst_slack -min] < 0}]
set setup_eco [expr {[rxeq_env RXEQ_ECO_SETUP 1] && [worst_slack -max] < 0}]
set slew_eco [expr {[rxeq_env RXEQ_ECO_SLEW 1] && [llength [slew_pins]] > 0}]
# steps of the top alone (flow/eco_top.tcl: delay buffers for early port registers)
set top_eco 0
if {$rxeq_level eq "top"} {
  source $rxeq_flow_dir/clock_trunk.tcl
  source $rxeq_flow_dir/eco_top.tcl
  set top_eco [rxeq_eco_top_needed]
}

if {[llength $names] || $hold_eco || $skew_eco || $setup_eco || $slew_eco || $top_eco} {
  lassign [rxeq_env RXEQ_GRT_ADJUST "0.30 0.25 0.15"] adjust_m2 adjust_m3 adjust_upper
  set_global_routing_layer_adjustment M2 $adjust_m2
  set_global_routing_layer_adjustment M3 $adjust_m3
  set_global_routing_layer_adjustment M4-$rxeq_max_layer $adjust_upper
  global_route -start_incremental

  if {$hold_eco || $skew_eco || $setup_eco || $slew_eco || $top_eco} {
    # what stands before the repair, and how it is placed
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    remove_fillers
    set changed_any 1
    if {$skew_eco} {
      lappend lines {*}[rxeq_eco_skew $tile_latency SS $skew_limit $skew_margin]
    }
    if {$top_eco} {
      lappend lines {*}[rxeq_eco_top_repair]
    }
    # Slew by sizing, before setup repair so that it sees the larger cells: on the routed top of
    # commit 6751a87, 142 pins were over the library's 320 ps on extracted parasitics (a flop's
    # QN into 42.7 fF of wire, a BUFx10 into 72 scan-enable pins), which the repair at global
    # route had not seen. On a copy of that database three rounds of this left 79 pins over, most on
    # a scan-enable net whose slew the wire sets, and cost 3.1 ps of setup before repair.
    if {$slew_eco} {
      lappend lines {*}[slew_sizing [rxeq_env RXEQ_ECO_SLEW_ROUNDS 6]]
    }
    # setup, then hold, with the skew ECO's buffers in place
    # On the routed database the resizer's new buffers and clones need a tree from the global
    # guides, which a detailed-routed net may not give: on the top of commit 6751a87 setup repair
    # stopped with RSZ-0074 (route to 1 of 2 pins). Setup is repaired here by sizing, threshold
    # swaps and pin swaps only.
    if {[worst_slack -max] < 0} {
      repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    if {[worst_slack -min] < 0} {
      repair_timing -hold -hold_margin $hold_margin
    }
    # only new and resized cells move: the rest is locked while the placer legalizes
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} { lappend changed $inst; continue }
      lassign [dict get $before $name] master status
      if {[[$inst getMaster] getName] ne $master} { lappend changed $inst; continue }
      if {$status in {PLACED LOCKED}} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement
    set touched 0
    foreach inst $changed {
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend names [$net getName]
      }
      incr touched
    }
    lappend lines "skew, slew, setup and hold repair (hold margin $hold_margin ps): $touched new or resized cells"
  }

  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { lappend lines "  $name: not a signal net, left as it is"; continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[incr rerouted] <= 20} { lappend lines "  $name: routed again" }
  }
  lappend lines "nets routed again: $rerouted"
  # RXEQ_GRT_ALLOW_CONGESTION=1 (the top, as in its route stage) leaves the global router's
  # overflow to the detailed router: on the routed top of commit 6751a87 the incremental global
  # route stopped with GRT-0116 after the ECO's repair.
  set grt_end [list -end_incremental]
  if {[rxeq_env RXEQ_GRT_ALLOW_CONGESTION 0]} {
    lappend grt_end -allow_congestion -congestion_report_file $rpt.congestion.rpt
  }
  global_route {*}$grt_end
  lappend lines {*}[eco_detailed_route [rxeq_env RXEQ_ECO_STEPS 30]]
  set violations [drc_count $rpt.drc.rpt]
  lappend lines "ECO route, round 1: $violations DRC violations"
} else {
  file delete -force $rpt.drc.rpt
}
save_lines $lines
save_state 1 $violations $changed_any
rxeq_write_db $rpt.route.odb
}

# Violations left at the end of a route send their signal nets back for another round, in a
# session of its own (RXEQ_ECO_ROUND_ITER iterations): the tile's route of commit f9f40b8 held two
# M3 spacings to the supply's vias through 28 iterations of the first round. Each violation
# between a signal net and a supply shape also gets a keep-out: an obstruction on its layer over
# the marker and RXEQ_ECO_KEEPOUT um around it, kept to the last round and removed in the finish
# phase. A wire that is legal beside the obstruction is legal beside the supply shape inside it.
# Rerouting alone left those two M3 spacings in place through three rounds
# (runs/tile_hold_band.rst). Keep-outs made in the same session as an earlier detailed route
# did not clear them either (commits 8d16941 and e689556), while keep-outs made in a fresh session
# on the routed database, before its first detailed route and with the old guides, did: so each
# round is a session of its own, and its keep-outs are made before its router starts.
if {$phase eq "round"} {
  lassign [read_state] round violations changed_any
  incr round
  set lines {}
  set keepout [rxeq_env RXEQ_ECO_KEEPOUT 0.054]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set margin [expr {round($keepout * $dbu)}]
  set fh [open $rpt.keepouts.txt a]
  foreach marker [supply_markers $rpt.drc.rpt] {
    lassign $marker layer x1 y1 x2 y2
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "ECO: no layer $layer for the keep-out at $x1 $y1" }
    set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    odb::dbObstruction_create $block $tech_layer {*}$box
    puts $fh "$layer $box"
    lappend lines "  keep-out on $layer at ($x1, $y1) - ($x2, $y2), $keepout um around it"
  }
  close $fh
  set again 0
  foreach name [drc_nets $rpt.drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr again }
  }
  lappend lines "  $again nets of those violations routed again, in a session of their own"
  if {$again} {
    lappend lines {*}[eco_detailed_route [rxeq_env RXEQ_ECO_ROUND_ITER 10]]
    set violations [drc_count $rpt.drc.rpt]
  }
  lappend lines "ECO route, round $round: $violations DRC violations"
  save_lines $lines
  save_state $round $violations $changed_any
  rxeq_write_db $rpt.route.odb
}

if {$phase eq "finish"} {
lassign [read_state] round violations changed_any
set lines {}
# the keep-outs of the rounds, by layer and box
set removed 0
if {[file exists $rpt.keepouts.txt]} {
  set fh [open $rpt.keepouts.txt]
  set wanted [split [string trim [read $fh]] "\n"]
  close $fh
  foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    set key "[[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
    if {$key in $wanted} { odb::dbObstruction_destroy $obstruction; incr removed }
  }
  if {$removed != [llength [lsort -unique $wanted]]} {
    error "ECO: removed $removed keep-outs of [llength [lsort -unique $wanted]] in $rpt.keepouts.txt"
  }
  lappend lines "keep-outs removed: $removed"
}
# a last step of the top alone, on the routed result, if flow/eco_top.tcl has one
if {$rxeq_level eq "top"} {
  source $rxeq_flow_dir/clock_trunk.tcl
  source $rxeq_flow_dir/eco_top.tcl
  if {[info procs rxeq_eco_top_after] ne ""} { lappend lines {*}[rxeq_eco_top_after $rpt] }
}
if {$changed_any} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement
}
lappend lines "detailed route after the ECO: $violations DRC violations"
rxeq_global_connect
# global_connect passes over cells held with dont_touch (the top's clock trunk and skew buffers):
# their supply pins are tied here, or they stay on no net (sign-off grid on the routed top of
# commit 6751a87: 304 pins)
set tied 0
foreach inst [$block getInsts] {
  set held [$inst isDoNotTouch]
  foreach it [$inst getITerms] {
    set pin [[$it getMTerm] getName]
    if {$pin ni {VDD VSS} || [$it getNet] ne "NULL"} continue
    if {$held} { $inst setDoNotTouch 0 }
    $it connect [$block findNet $pin]
    if {$held} { $inst setDoNotTouch 1 }
    incr tied
  }
}
lappend lines "supply pins tied beside global_connect (cells held with dont_touch): $tied"
rxeq_write_db $rpt.odb
set fh [open $rpt.lines.txt]
set lines [concat [split [string trimright [read $fh] "\n"] "\n"] $lines]
close $fh

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rxeq_platform/rcx_patterns.rules
write_spef $rpt.spef
foreach corner {SS FF} { read_spef -corner $corner $rpt.spef }
lappend lines "extracted parasitics (OpenRCX):" {*}[rxeq_corner_slacks] {*}[rxeq_clock_lines] {*}[rxeq_cell_lines]
rxeq_write_summary $rpt.timing.txt "ECO, SDC [file tail $rxeq_sdc], extracted parasitics" $lines
foreach corner {SS FF} {
  set fh [open $rpt.timing.txt a]
  puts $fh "\n---- $corner"
  close $fh
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.timing.txt
if {$violations} { puts "WARNING: $violations DRC violations remain after the ECO" }
}
