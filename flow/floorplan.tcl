# Stage 2: floorplan. Reads build/<level>/1_synth.v, writes build/<level>/2_floorplan.odb.
# Tile: die from the synthesized (scan-swapped) cell area at 58% core utilization, near square,
#       height a whole number of row pairs; all signal pins on the north edge (M5 tracks).
# Top:  two rows of eight tiles (R0 south, MX north) facing a horizontal spine, west end for the
#       APB bank, bands north and south; pins on the south, north and west edges.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/scan_swap.tcl

rxeq_read_libs
read_verilog $rxeq_build/1_synth.v
link_design $rxeq_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_w 0.054
set row_h 0.270
set pair_h 0.540
proc ceil_to {x q} { return [expr {ceil($x / $q - 1e-9) * $q}] }
proc floor_to {x q} { return [expr {floor($x / $q + 1e-9) * $q}] }

# ---------------------------------------------------------------- scan flops
set swapped [rxeq_scan_swap]

# ---------------------------------------------------------------- die
proc std_area {} {
  set a 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock]} continue
    set a [expr {$a + [rxeq_um [$m getWidth]] * [rxeq_um [$m getHeight]]}]
  }
  return $a
}
set area [std_area]

# Half a row between the die edge and the first and last rails. With the rails on the die edge,
# pdngen dropped the via stacks of the bottom VSS rail, which left row 0 unconnected.
set rail_inset 0.270

if {$rxeq_level eq "tile"} {
  set util [rxeq_env RXEQ_TILE_UTIL 0.58]
  set core [expr {$area / $util}]
  set h [ceil_to [expr {sqrt($core)}] $pair_h]
  # width: multiple of 0.432 um (8 sites, 9 M5 tracks) so that the tile lands on both grids
  set w [ceil_to [expr {$core / $h}] 0.432]
  puts [format "tile: std cell area %.1f um2 (after scan swap), target utilization %.2f -> die %.3f x %.3f um (%d rows), utilization %.3f" \
        $area $util $w $h [expr {round($h / $row_h)}] [expr {$area / ($w * $h)}]]
  set h [expr {$h + 2 * $rail_inset}]
  initialize_floorplan -die_area [list 0 0 $w $h] -core_area [list 0 $rail_inset $w [expr {$h - $rail_inset}]] -site asap7sc7p5t
} else {
  # tile size from its abstract
  set tmaster [[ord::get_db] findMaster rxeq_tile]
  if {$tmaster eq "NULL"} { error "top: no rxeq_tile master (abstract LEF not read)" }
  set tw [rxeq_um [$tmaster getWidth]]
  set th [rxeq_um [$tmaster getHeight]]
  set west  [ceil_to [rxeq_env RXEQ_TOP_WEST 30] 0.432]
  set chan  [ceil_to [rxeq_env RXEQ_TOP_CHANNEL 8] 0.432]
  set east  [ceil_to [rxeq_env RXEQ_TOP_EAST 5] 0.432]
  set spine [ceil_to [rxeq_env RXEQ_TOP_SPINE 20] $pair_h]
  set band  [ceil_to [rxeq_env RXEQ_TOP_BAND 6] $pair_h]
  set pitch_x [expr {$tw + $chan}]
  set pitch_x [ceil_to $pitch_x 0.432]
  set chan [expr {$pitch_x - $tw}]
  set w [ceil_to [expr {$west + 8 * $tw + 7 * $chan + $east}] 0.432]
  set h [expr {2 * $band + 2 * $th + $spine}]
  set h [expr {[ceil_to $h $pair_h] + 2 * $rail_inset}]
  puts [format "top: tile %.3f x %.3f um, west %.3f, channel %.3f, spine %.3f, bands %.3f -> die %.3f x %.3f um (%.2f:1)" \
        $tw $th $west $chan $spine $band $w $h [expr {$w / $h}]]
  puts [format "top: std cell area %.1f um2 (after scan swap)" $area]
  initialize_floorplan -die_area [list 0 0 $w $h] -core_area [list 0 $rail_inset $w [expr {$h - $rail_inset}]] -site asap7sc7p5t

  # 16 tiles: g_tile[k].u_tile, column c = k/2 west to east; even k south row R0, odd k north row MX.
  # Each tile's die edge on a row pair of the top (a multiple of 0.54 um from the die's edge), so
  # that the tile's rails continue the top's: its first rail, half a row inside its edge, then
  # falls on one of the top's VSS rails.
  set y_south $band
  set y_north [expr {$band + $th + $spine}]
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxeq_tile"} continue
    if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> k]} { error "top: tile instance [$inst getName] has no index" }
    set c [expr {$k / 2}]
    set x [expr {$west + $c * $pitch_x}]
    if {$k % 2 == 0} { set y $y_south; set o R0 } else { set y $y_north; set o MX }
    $inst setOrient $o
    $inst setLocation [rxeq_dbu $x] [rxeq_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "  %-20s column %d  %s at (%.3f, %.3f)" [$inst getName] $c $o $x $y]
    incr found
  }
  if {$found != 16} { error "top: found $found rxeq_tile instances, expected 16" }
}

source $rxeq_platform/openRoad/make_tracks.tcl
rxeq_routing_layers

# ---------------------------------------------------------------- pins
# A pin on the track grid of a vertical (M5) or horizontal (M4) layer.
set pin_len 0.096
proc put_pin {name layer x y} {
  global pin_len
  if {$layer eq "M5"} { set sz [list 0.024 $pin_len] } else { set sz [list $pin_len 0.024] }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $sz -force_to_die_boundary
}
# Positions of n pins spread evenly over [x0, x1] on M5 tracks, skipping tracks in 'blocked'.
proc track_positions {n x0 x1 {blocked {}}} {
  set pitch 0.048
  set off 0.012
  set tracks {}
  for {set t [expr {int(ceil(($x0 - $off) / $pitch))}]} {$off + $t * $pitch <= $x1} {incr t} {
    set x [expr {$off + $t * $pitch}]
    set ok 1
    foreach {b0 b1} $blocked { if {$x > $b0 && $x < $b1} { set ok 0; break } }
    if {$ok} { lappend tracks $x }
  }
  set nt [llength $tracks]
  if {$nt < $n} { error "pins: $n pins but only $nt free tracks in \[$x0, $x1\]" }
  set pos {}
  for {set i 0} {$i < $n} {incr i} {
    lappend pos [lindex $tracks [expr {int(($i + 0.5) * $nt / double($n))}]]
  }
  return $pos
}
proc port_bits {name} {
  set bits {}
  foreach b [[ord::get_db_block] getBTerms] {
    set bn [$b getName]
    if {$bn eq $name} { return [list $bn] }
    if {[string first "$name\[" $bn] == 0 && [regexp {\[([0-9]+)\]$} $bn -> i]} { lappend bits [list $i $bn] }
  }
  set out {}
  foreach p [lsort -integer -index 0 $bits] { lappend out [lindex $p 1] }
  return $out
}
proc bit {name i} { return "$name\[$i\]" }

set all_pins {}
foreach b [$block getBTerms] {
  if {[$b getSigType] in {POWER GROUND}} continue
  lappend all_pins [$b getName]
}

if {$rxeq_level eq "tile"} {
  # West to east along the north edge (the edge that faces the spine). MX keeps x, so both rows
  # of the top see the same order:
  #   scan_in, scan_en | window sample m with its coefficient c_m (sample order) | word tags |
  #   cfg_dfe, cfg_thr | clk at the centre | la_map, la_entry (prefix network) | dec_code |
  #   cfg_err_* | mm_sum, lms_* (reduction) | scan_out
  set nwin [expr {[llength [port_bits win_data]] / 7}]
  set ntaps [expr {[llength [port_bits cfg_coef]] / 8}]
  set order [list scan_in scan_en]
  for {set m 0} {$m < $nwin} {incr m} {
    for {set b 0} {$b < 7} {incr b} { lappend order [bit win_data [expr {7 * $m + $b}]] }
    if {$m < $ntaps} { for {set b 0} {$b < 8} {incr b} { lappend order [bit cfg_coef [expr {8 * $m + $b}]] } }
  }
  lappend order win_valid win_pam8 win_adapt
  foreach p {cfg_dfe cfg_thr} { lappend order {*}[port_bits $p] }
  set east_part {}
  foreach p {la_map la_entry dec_code cfg_err_dfe cfg_err_gain cfg_err_lvl mm_sum lms_tap lms_dfe lms_lvl scan_out} {
    lappend east_part {*}[port_bits $p]
  }
  set listed [concat $order $east_part clk]
  set extra {}
  foreach p $all_pins { if {$p ni $listed} { lappend extra $p } }
  if {[llength $extra]} { puts "WARNING: tile ports not in the pin order, put at the east end: $extra" }
  set east_part [concat $east_part $extra]
  # clk at the middle of the edge
  set west_part $order
  set ordered [concat $west_part $east_part]
  set n [llength $ordered]
  set mid [expr {$n / 2}]
  set ordered [linsert $ordered $mid clk]
  foreach p $ordered { if {$p ni $all_pins} { error "tile: no port $p" } }
  # M5 power straps of the tile (pdn.tcl) run to the north edge: keep pins off them (pdngen puts
  # the VSS/VDD pair within about a track of the offset, so keep 0.16 um clear on each side).
  dict with rxeq_tile_m5 {
    set blocked {}
    for {set x $offset} {$x < $w} {set x [expr {$x + $pitch}]} {
      lappend blocked [expr {$x - 0.16}] [expr {$x + 2 * $width + $spacing + 0.16}]
    }
  }
  set xs [track_positions [llength $ordered] 0.5 [expr {$w - 0.5}] $blocked]
  foreach p $ordered x $xs { put_pin $p M5 $x $h }
  puts "tile: [llength $ordered] pins on the north edge (M5), clk at x = [lindex $xs $mid]"
} else {
  set placed {}
  proc col_x0 {c} { return [expr {$::west + $c * $::pitch_x}] }
  # Centre of the south and north edges: the middle of the central channel (between columns 3 and 4),
  # where clk climbs to the spine.
  set xc [expr {[col_x0 4] - $chan / 2.0}]
  # South edge: adc_data, sample i over the column that holds its tile (c = i/4), bits LSB first.
  for {set c 0} {$c < 8} {incr c} {
    set names {}
    for {set i [expr {4 * $c}]} {$i < 4 * $c + 4} {incr i} {
      for {set b 0} {$b < 7} {incr b} { lappend names [bit adc_data [expr {7 * $i + $b}]] }
    }
    set x0 [col_x0 $c]
    set xs [track_positions [llength $names] [expr {$x0 + 0.5}] [expr {$x0 + $tw - 0.5}]]
    foreach p $names x $xs { put_pin $p M5 $x 0; lappend placed $p }
  }
  # clk at the centre of the south edge, adc_valid and ted_* beside it in the central channel.
  set centre [concat [list adc_valid] [port_bits ted_data] [list ted_valid]]
  set half [expr {[llength $centre] / 2}]
  set centre [linsert $centre $half clk]
  set xs [track_positions [llength $centre] [expr {$xc - $chan / 2.0 + 0.6}] [expr {$xc + $chan / 2.0 - 0.6}]]
  foreach p $centre x $xs { put_pin $p M5 $x 0; lappend placed $p }
  # North edge: dec_data pair k (bits 6k..6k+5) over column k/2, west to east; dec_valid at the centre.
  for {set c 0} {$c < 8} {incr c} {
    set names {}
    for {set b [expr {12 * $c}]} {$b < 12 * $c + 12} {incr b} { lappend names [bit dec_data $b] }
    set x0 [col_x0 $c]
    set xs [track_positions [llength $names] [expr {$x0 + 0.5}] [expr {$x0 + $tw - 0.5}]]
    foreach p $names x $xs { put_pin $p M5 $x $h; lappend placed $p }
  }
  put_pin dec_valid M5 [lindex [track_positions 1 [expr {$xc - 1}] [expr {$xc + 1}]] 0] $h
  lappend placed dec_valid
  # West edge (M4), south to north: rst_n, scan, then the APB group with pclk in its middle.
  set wlist [list rst_n scan_en {*}[port_bits scan_in] {*}[port_bits scan_out]]
  set apb [list presetn apb_sel apb_enable apb_write {*}[port_bits apb_addr] {*}[port_bits apb_wdata] \
               {*}[port_bits apb_rdata] apb_ready apb_slverr]
  set apb [linsert $apb [expr {[llength $apb] / 2}] pclk]
  set wlist [concat $wlist $apb]
  set extra {}
  foreach p $all_pins { if {$p ni $placed && $p ni $wlist} { lappend extra $p } }
  if {[llength $extra]} { puts "WARNING: top ports not in the pin plan, put on the west edge: $extra" }
  set wlist [concat $wlist $extra]
  # M4 tracks: offset 0.012, pitch 0.048 (y)
  set ys [track_positions [llength $wlist] [expr {$band + 1}] [expr {$h - $band - 1}]]
  foreach p $wlist y $ys { put_pin $p M4 0 $y }
  puts "top: [llength $placed] pins on the south and north edges, [llength $wlist] on the west edge"
}

# ---------------------------------------------------------------- rows around tiles, taps
# Tap cells every 25 um (platform rule); at the top the rows are cut around the tiles with a halo,
# which keeps the top's cells in the channels, bands, spine and west end.
set halo [rxeq_env RXEQ_TILE_HALO 1.08]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

set fh [open $rxeq_build/2_floorplan.txt w]
puts $fh [format "std cell area (scan-swapped) %.1f um2" $area]
puts $fh [format "die %.3f x %.3f um" [rxeq_um [[$block getDieArea] dx]] [rxeq_um [[$block getDieArea] dy]]]
puts $fh "scan flops swapped: $swapped"
close $fh

rxeq_write_db $rxeq_build/2_floorplan.odb
rxeq_image $rxeq_build/2_floorplan.png
