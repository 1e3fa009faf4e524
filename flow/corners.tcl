# Two-corner set-up and reports for the stages after placement (clock tree, routing)

proc rxeq_read_corners {} {
  global rxeq_libdir
  define_corners SS FF
  foreach corner {SS FF} {
    set files {}
    foreach v {LVT SLVT} {
      lappend files {*}[glob $rxeq_libdir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${v}_${corner}_nldm_*.lib]
    }
    lappend files {*}[glob $rxeq_libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
    if {$::rxeq_level eq "top"} { lappend files [rxeq_env RXEQ_TILE_DIR]/rxeq_tile_${corner}.lib }
    foreach f [lsort $files] { read_liberty -corner $corner $f }
  }
}

# Loads a database of the tile after its clock tree: both corners, the func SDC against the
# tree's mean arrival, propagated clocks.
proc rxeq_load_built {odb} {
  global rxeq_sdc
  rxeq_read_corners
  read_db $odb
  rxeq_set_rc
  rxeq_clock_wires
  rxeq_dont_use
  rxeq_routing_layers
  rxeq_padding
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $rxeq_sdc
  set_propagated_clock [all_clocks]
}

# The platform's clock-wire default (51 ohm/um) is far above M5's 19, where the tree runs.
proc rxeq_clock_wires {} {
  set_wire_rc -clock -layer M5
}

proc rxeq_corner_slacks {} {
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%s  setup WNS %7.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %8.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  return $lines
}

# Clock arrival at the tile's registers (clock gates left out), per corner
proc rxeq_clock_lines {} {
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  foreach corner [dict keys $means] {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
    set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    lappend lines [format "%s  insertion delay mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps over %d registers" \
      $corner [sta::time_sta_ui [dict get $means $corner]] $low $high [expr {$high - $low}] [llength $times]]
  }
  return $lines
}

proc rxeq_cell_lines {} {
  set std 0; set slvt 0; set area 0.0; set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    set name [$m getName]
    if {[$m isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr std
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match {BUF*} $name] || [string match {HB*} $name]} { incr buffers }
    set area [expr {$area + [rxeq_um [$m getWidth]] * [rxeq_um [$m getHeight]]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[rxeq_um [$core dx]] * [rxeq_um [$core dy]]}]
  return [list "standard cells (no taps, no fill) $std, buffers $buffers" \
    [format "SLVT %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($std, 1)}]] \
    [format "std cell area %.1f um2, utilization %.1f%%" $area [expr {100.0 * $area / $core_area}]]]
}

# Summary file of a stage; the lines go to the log too
proc rxeq_write_summary {path heading lines} {
  set fh [open $path w]
  puts $fh $heading
  foreach line $lines {
    puts $fh $line
    puts "SUMMARY $line"
  }
  close $fh
}
