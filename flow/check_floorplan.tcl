# Floorplan and constraint check of a placed or routed ALOFI-RXEQ database. Exits non-zero on any failure.
#   RXEQ_LEVEL=tile|top  RXEQ_CHECK_DB=<odb>  (plus the usual RXEQ_LIBDIR, RXEQ_TILE_DIR for the top)
#   RXEQ_CHECK_TILE_DB=<odb>  the tile counted 16 times in the top's SLVT share (default: the tile's
#                database of the same stage in RXEQ_TILE_DIR)
# Checks:
#   sdc          the func SDC reads with an error on any object query that matches nothing
#   constrained  check_setup: no unconstrained endpoint, no unclocked register, no missing input delay
#   macros       every block instance placed (FIRM/LOCKED/PLACED), inside the die, on the site grid, no overlap
#   placement    check_placement (legal standard cells)
#   supply       every supply pin of every instance connected (VDD/VSS)
#   layers       routing layers recorded by the flow: tile M2-M5, top M2-M7
#   slvt         SLVT cells at most 35% of the standard cells (fill, taps and decap left out), per level,
#                and at the top also over the whole design (top plus 16 tiles)
#   wires        routed databases only: signal wires and vias on M1-M5 (tile) or M1-M7 (top); supply
#                wires up to M5 in the tile, and the top's mesh present on M8 and M9
#   tile         utilization ~58% (+-4%, fill, taps and decap left out), all signal pins on the north edge,
#                on M5 tracks, off the straps
#   top          16 tiles: even k south row R0, odd k north row MX, column k/2 west to east,
#                channels <= 10 um; pins on their edges (adc south, dec north, clk/ted south centre,
#                APB, pclk, presetn, rst_n, scan west)
source [file join [file dirname [info script]] common.tcl]
set db_path [rxeq_env RXEQ_CHECK_DB $rxeq_build/4_place.odb]
rxeq_read_libs SS 0
read_db $db_path
set block [ord::get_db_block]
set failures 0
set passes 0
proc result {name ok msg} {
  global failures passes
  puts [format "%-6s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $msg]
  if {$ok} { incr passes } else { incr failures }
}
puts "check_floorplan: $rxeq_level, $db_path"

# Fill, taps and decap count neither as cells nor in the utilization.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}
set routed [string match *route* [file tail $db_path]]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# ---------------------------------------------------------------- sdc: errors on empty matches
set empty {}
foreach cmd {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach ns {:: ::sta::} {
    if {[info commands ${ns}$cmd] eq ""} continue
    rename ${ns}$cmd ${ns}rxeq_orig_$cmd
    proc ${ns}$cmd {args} [format {
      set r [%s {*}$args]
      if {[llength $r] == 0 && "-quiet" ni $args} {
        lappend ::empty "%s $args"
        error "%s $args matches nothing"
      }
      return $r
    } ${ns}rxeq_orig_$cmd $cmd $cmd]
  }
}
set sdc_ok [expr {![catch {read_sdc $rxeq_sdc} err]}]
result sdc [expr {$sdc_ok && ![llength $empty]}] \
  [expr {$sdc_ok ? "[file tail $rxeq_sdc] read, no empty match" : "[file tail $rxeq_sdc]: $err"}]
foreach cmd {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach ns {:: ::sta::} {
    if {[info commands ${ns}rxeq_orig_$cmd] eq ""} continue
    rename ${ns}$cmd {}
    rename ${ns}rxeq_orig_$cmd ${ns}$cmd
  }
}
rxeq_set_rc

# ---------------------------------------------------------------- constrained
with_output_to_variable setup_out { check_setup -verbose }
set setup_out [string trim $setup_out]
result constrained [expr {$setup_out eq ""}] \
  [expr {$setup_out eq "" ? "check_setup clean (unconstrained endpoints, clocks, input delays, loops)" : "check_setup:\n$setup_out"}]

# ---------------------------------------------------------------- macros
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_w [rxeq_dbu 0.054]
set row_h [rxeq_dbu 0.27]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set st [$inst getPlacementStatus]
  set bb [$inst getBBox]
  if {$st ni {FIRM LOCKED PLACED COVER}} { lappend bad "[$inst getName] $st"; continue }
  if {[$bb xMin] < [$die xMin] || [$bb yMin] < [$die yMin] || [$bb xMax] > [$die xMax] || [$bb yMax] > [$die yMax]} {
    lappend bad "[$inst getName] outside the die"
  }
  if {([$bb xMin] - [$die xMin]) % $site_w || ([$bb yMin] - [$die yMin]) % (2 * $row_h)} {
    lappend bad "[$inst getName] off the site/row-pair grid at ([rxeq_um [$bb xMin]], [rxeq_um [$bb yMin]])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]; set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macros [expr {![llength $bad]}] "[llength $macros] macros[expr {[llength $bad] ? ": [join $bad {; }]" : " placed, inside the die, on the grid, no overlap"}]"

# ---------------------------------------------------------------- placement
set pl_ok [expr {![catch {with_output_to_variable pl_out { check_placement -verbose }} err]}]
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
result placement [expr {$pl_ok && $unplaced == 0}] \
  [expr {$pl_ok ? "check_placement passed; $unplaced unplaced instances" : "check_placement: $err; $unplaced unplaced instances"}]

# ---------------------------------------------------------------- supply pins
set open_pins {}
set n_supply 0
foreach inst [$block getInsts] {
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] ni {POWER GROUND}} continue
    incr n_supply
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$it getMTerm] getName]"
    }
  }
}
result supply [expr {![llength $open_pins]}] \
  "$n_supply supply pins, [llength $open_pins] unconnected[expr {[llength $open_pins] ? ": [lrange $open_pins 0 9]" : ""}]"

# ---------------------------------------------------------------- routing layers
proc prop {name} {
  set p [odb::dbStringProperty_find [ord::get_db_block] $name]
  return [expr {$p eq "NULL" ? "" : [$p getValue]}]
}
set want_max [expr {$rxeq_level eq "tile" ? "M5" : "M7"}]
set got_min [prop rxeq_min_routing_layer]
set got_max [prop rxeq_max_routing_layer]
result layers [expr {$got_max eq $want_max && $got_min eq "M2"}] "routing layers recorded $got_min-$got_max (want M2-$want_max)"

# ---------------------------------------------------------------- SLVT share
proc slvt_count {block} {
  set std 0
  set slvt 0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [physical_only $m]} continue
    incr std
    if {[string match *_ASAP7_75t_SL [$m getName]]} { incr slvt }
  }
  return [list $std $slvt]
}
proc slvt_result {name std slvt what} {
  set share [expr {100.0 * $slvt / max($std, 1)}]
  result $name [expr {$std > 0 && $share <= 35.0}] [format "%s: %d of %d standard cells SLVT (%.1f%%, at most 35%%)" $what $slvt $std $share]
}
lassign [slvt_count $block] std slvt
slvt_result slvt $std $slvt "$rxeq_level alone"
if {$rxeq_level eq "top"} {
  set stage [expr {$routed ? "7_route.odb" : "4_place.odb"}]
  set tile_db_path [rxeq_env RXEQ_CHECK_TILE_DB [rxeq_env RXEQ_TILE_DIR]/$stage]
  set tile_count {}
  if {[file readable $tile_db_path]} {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_db_path
    set tile_count [slvt_count [[$tile_db getChip] getBlock]]
    odb::dbDatabase_destroy $tile_db
  }
  set copies 0
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "rxeq_tile"} { incr copies } }
  if {[llength $tile_count] == 2} {
    lassign $tile_count tile_std tile_slvt
    slvt_result slvt_all [expr {$std + $copies * $tile_std}] [expr {$slvt + $copies * $tile_slvt}] \
      "top and $copies tiles ([file tail $tile_db_path]: $tile_slvt of $tile_std each)"
  } else {
    result slvt_all 0 "cannot read the tile's database $tile_db_path"
  }
}

# ---------------------------------------------------------------- routed wires
# The layers come from the wires themselves, vias included (a via from M5 to M6 puts the net on M6).
if {$routed} {
  set top_signal [expr {$rxeq_level eq "tile" ? 5 : 7}]
  set signal_layers {}
  set supply_layers {}
  set bad {}
  set wired 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set levels {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                               $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
          lappend levels [[$decoder getLayer] getRoutingLevel]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    if {![llength $levels]} continue
    set levels [lsort -integer -unique $levels]
    if {$supply} {
      foreach level $levels { dict incr supply_layers M$level }
      if {$rxeq_level eq "tile" && [lindex $levels end] > 5} { lappend bad "supply [$net getName] on M[lindex $levels end]" }
    } else {
      incr wired
      foreach level $levels { dict incr signal_layers M$level }
      if {[lindex $levels end] > $top_signal} { lappend bad "[$net getName] on M[lindex $levels end]" }
    }
  }
  if {$rxeq_level eq "top"} {
    foreach layer {M8 M9} { if {![dict exists $supply_layers $layer]} { lappend bad "no supply wire on $layer" } }
  }
  set seen [lsort -dictionary [dict keys $signal_layers]]
  set straps [lsort -dictionary [dict keys $supply_layers]]
  result wires [expr {$wired > 0 && ![llength $bad]}] \
    "$wired routed signal nets on [expr {[llength $seen] ? [join $seen {, }] : "no layer"}] (at most M$top_signal), supply on [expr {[llength $straps] ? [join $straps {, }] : "no layer"}][expr {[llength $bad] ? "; [llength $bad] violations: [lrange $bad 0 9]" : ""}]"
}

# ---------------------------------------------------------------- level targets
set std_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [physical_only $m]} continue
  set std_area [expr {$std_area + [rxeq_um [$m getWidth]] * [rxeq_um [$m getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[rxeq_um [$core dx]] * [rxeq_um [$core dy]]}]
set macro_area 0.0
foreach m $macros { set bb [$m getBBox]; set macro_area [expr {$macro_area + [rxeq_um [$bb getDX]] * [rxeq_um [$bb getDY]]}] }

proc pin_boxes {bterm} {
  set out {}
  foreach bp [$bterm getBPins] { foreach box [$bp getBoxes] { lappend out $box } }
  return $out
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return N }
  if {[$box yMin] == [$die yMin]} { return S }
  if {[$box xMin] == [$die xMin]} { return W }
  if {[$box xMax] == [$die xMax]} { return E }
  return inside
}

if {$rxeq_level eq "tile"} {
  set target [rxeq_env RXEQ_TILE_UTIL 0.58]
  set util [expr {$std_area / $core_area}]
  result utilization [expr {abs($util - $target) <= 0.04}] [format "core utilization %.3f (target %.2f +- 0.04), std cell area %.1f um2, core %.1f um2" $util $target $std_area $core_area]
  # pins: north edge, M5, on tracks, clear of the M5 power straps
  set bad {}
  set n 0
  set straps {}
  foreach sn [$block getNets] {
    if {[$sn getSigType] ni {POWER GROUND}} continue
    foreach sw [$sn getSWires] { foreach sb [$sw getWires] {
      if {![$sb isVia] && [[$sb getTechLayer] getName] eq "M5"} { lappend straps [list [$sb xMin] [$sb xMax]] }
    } }
  }
  foreach bt [$block getBTerms] {
    if {[$bt getSigType] in {POWER GROUND}} continue
    incr n
    foreach box [pin_boxes $bt] {
      set e [edge_of $box]
      set layer [[$box getTechLayer] getName]
      if {$e ne "N"} { lappend bad "[$bt getName] on edge $e" }
      if {$layer ne "M5"} { lappend bad "[$bt getName] on $layer" }
      set xc [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($xc - [rxeq_dbu 0.012]) % [rxeq_dbu 0.048]} { lappend bad "[$bt getName] off the M5 track grid" }
      foreach s $straps {
        if {[$box xMin] < [lindex $s 1] + [rxeq_dbu 0.04] && [lindex $s 0] < [$box xMax] + [rxeq_dbu 0.04]} {
          lappend bad "[$bt getName] too close to an M5 strap"; break
        }
      }
    }
  }
  result pins [expr {![llength $bad]}] "$n signal pins checked: north edge, M5 tracks, clear of the M5 straps[expr {[llength $bad] ? "; violations: [lrange $bad 0 9]" : ""}]"
  # clock pin near the middle of the edge
  set cb [lindex [pin_boxes [$block findBTerm clk]] 0]
  set cx [expr {([$cb xMin] + [$cb xMax]) / 2.0 / [$die dx]}]
  result clk_pin [expr {abs($cx - 0.5) < 0.1}] [format "clk at %.0f%% of the north edge" [expr {100 * $cx}]]
  set asp [expr {double([$die dx]) / [$die dy]}]
  result shape [expr {$asp > 0.8 && $asp < 1.25 && [$die dy] % (2 * $row_h) == 0}] \
    [format "die %.3f x %.3f um, aspect %.2f, %d row pairs" [rxeq_um [$die dx]] [rxeq_um [$die dy]] $asp [expr {[$die dy] / (2 * $row_h)}]]
} else {
  # tiles by index: row and orientation, column order, channels
  set bad {}
  set cols {}
  foreach m $macros {
    if {[[$m getMaster] getName] ne "rxeq_tile"} continue
    if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$m getName] -> k]} { lappend bad "[$m getName]: no index"; continue }
    set want [expr {$k % 2 ? "MX" : "R0"}]
    if {[$m getOrient] ne $want} { lappend bad "[$m getName] is [$m getOrient], want $want" }
    dict set cols [expr {$k / 2}] [expr {$k % 2}] $m
  }
  if {[dict size $cols] != 8} { lappend bad "[dict size $cols] columns, want 8" }
  set south_y {}; set north_y {}
  set channels {}
  for {set c 0} {$c < 8} {incr c} {
    if {![dict exists $cols $c 0] || ![dict exists $cols $c 1]} { lappend bad "column $c incomplete"; continue }
    set s [[dict get $cols $c 0] getBBox]; set nn [[dict get $cols $c 1] getBBox]
    if {[$s xMin] != [$nn xMin]} { lappend bad "column $c: tiles not aligned" }
    if {[$s yMax] > [$nn yMin]} { lappend bad "column $c: tile [expr {2 * $c}] not south of tile [expr {2 * $c + 1}]" }
    lappend south_y [$s yMin]; lappend north_y [$nn yMin]
    if {$c > 0 && [dict exists $cols [expr {$c - 1}] 0]} {
      set prev [[dict get $cols [expr {$c - 1}] 0] getBBox]
      set ch [rxeq_um [expr {[$s xMin] - [$prev xMax]}]]
      lappend channels $ch
      if {$ch <= 0} { lappend bad "column $c not east of column [expr {$c - 1}]" }
      if {$ch > 10.0} { lappend bad [format "channel %d-%d is %.2f um (> 10)" [expr {$c - 1}] $c $ch] }
    }
  }
  if {[llength [lsort -unique $south_y]] > 1 || [llength [lsort -unique $north_y]] > 1} { lappend bad "rows not straight" }
  set chs [lsort -real $channels]
  result tiles [expr {![llength $bad]}] "[llength $macros] tiles, R0 south / MX north by index, columns west to east, channels [format %.2f [lindex $chs 0]]-[format %.2f [lindex $chs end]] um (<= 10)[expr {[llength $bad] ? "; [join $bad {; }]" : ""}]"
  set asp [expr {double([$die dx]) / [$die dy]}]
  result shape [expr {$asp > 3.0 && $asp < 5.0}] [format "die %.1f x %.1f um, aspect %.2f:1" [rxeq_um [$die dx]] [rxeq_um [$die dy]] $asp]
  # pins by edge
  set bad {}
  set xmid [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach bt [$block getBTerms] {
    if {[$bt getSigType] in {POWER GROUND}} continue
    set name [$bt getName]
    set want W
    if {[string match adc_* $name] || [string match ted_* $name] || $name eq "clk"} { set want S }
    if {[string match dec_* $name]} { set want N }
    foreach box [pin_boxes $bt] {
      set e [edge_of $box]
      if {$e ne $want} { lappend bad "$name on $e (want $want)" }
      if {$name eq "clk" || [string match ted_* $name]} {
        if {abs(([$box xMin] + [$box xMax]) / 2.0 - $xmid) > [$die dx] * 0.05} { lappend bad "$name not at the centre of the south edge" }
      }
    }
  }
  # adc samples west to east
  set last -1
  for {set i 0} {$i < 32} {incr i} {
    set bt [$block findBTerm "adc_data\[[expr {7 * $i}]\]"]
    if {$bt eq "NULL"} { lappend bad "no adc_data bit [expr {7 * $i}]"; continue }
    set x [[lindex [pin_boxes $bt] 0] xMin]
    if {$x <= $last} { lappend bad "adc sample $i not east of sample [expr {$i - 1}]" }
    set last $x
  }
  result pins [expr {![llength $bad]}] "pins by edge (adc_* S in sample order, clk/ted_* S centre, dec_* N, the rest W)[expr {[llength $bad] ? ": [lrange $bad 0 9]" : ""}]"
  set util [expr {$std_area / ($core_area - $macro_area)}]
  puts [format "INFO   utilization of the area outside the tiles: %.3f (std cell area %.1f um2)" $util $std_area]
}

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
