# Stage 4: placement. Reads 3_pdn.odb, writes 4_place.odb.
# Timing-driven global placement, scan stitching (tile), repair_design (slew, capacitance, fanout, long wires),
# optionally setup repair (RXEQ_PLACE_REPAIR_TIMING=1), detailed placement, then the timing report
# at SS with the func SDC (5% derate and uncertainty in the SDC), parasitics estimated from placement.
# RXEQ_PLACE_PHASE=global stops after the stitching (4_global.odb) and =detail goes on from there
# in a fresh session. The top runs in two phases: repair_design crashed on the resizer's own
# buffers from timing-driven placement once the stitching had removed some of them.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/scan_swap.tcl
set phase [rxeq_env RXEQ_PLACE_PHASE all]

if {$phase ne "detail"} {
  rxeq_load $rxeq_build/3_pdn.odb
  set density [rxeq_env RXEQ_PLACE_DENSITY [expr {$rxeq_level eq "tile" ? 0.68 : 0.60}]]
  set gpl_args [list -density $density -timing_driven]
  if {[rxeq_env RXEQ_PLACE_ROUTABILITY 1]} { lappend gpl_args -routability_driven }
  puts "global_placement $gpl_args"
  global_placement {*}$gpl_args

  # scan chains through the placed flops
  rxeq_scan_stitch
  if {$phase eq "global"} {
    rxeq_write_db $rxeq_build/4_global.odb
    exit
  }
} else {
  rxeq_load $rxeq_build/4_global.odb
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
if {[rxeq_env RXEQ_PLACE_REPAIR_TIMING 0]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
}
detailed_placement
optimize_mirroring
check_placement -verbose
rxeq_global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set rpt $rxeq_build/4_place
rxeq_timing_report $rpt.timing.txt
set fh [open $rpt.timing.txt a]
close $fh
# full reports (tee to file)
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
with_output_to_variable tns {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# worst endpoints: start, end, slack and the number of cells on the path (buffers included,
# the launching flop's clock-to-Q counted as one)
set summary {}
foreach pe [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach p [[$pe path] pins] {
    if {[get_property $p direction] eq "output" && ![$p is_top_level_port]} { incr cells }
  }
  lappend summary [format "%9.1f  %3d cells  %s -> %s" [get_property $pe slack] $cells \
    [get_full_name [get_property $pe startpoint]] [get_full_name [get_property $pe endpoint]]]
}
set fh [open $rpt.timing.txt a]
puts $fh "worst endpoints (slack ps, cells on path, start -> end):"
foreach l $summary { puts $fh "  $l" }
puts $fh ""
puts $fh $tns
puts $fh $paths
close $fh

# cell counts and utilization after placement
set std 0; set slvt 0; set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [string match TAPCELL* [$m getName]]} continue
  incr std
  if {[string match *_ASAP7_75t_SL [$m getName]]} { incr slvt }
  set area [expr {$area + [rxeq_um [$m getWidth]] * [rxeq_um [$m getHeight]]}]
}
set fh [open $rpt.cells.txt w]
puts $fh "standard cells (no taps) $std"
puts $fh [format "SLVT %d (%.1f%%, limit 35%%)" $slvt [expr {100.0 * $slvt / max($std, 1)}]]
puts $fh [format "std cell area %.1f um2" $area]
close $fh
puts [format "cells %d, SLVT %.1f%%, area %.1f um2" $std [expr {100.0 * $slvt / max($std,1)}] $area]
report_design_area

rxeq_write_db $rxeq_build/4_place.odb
rxeq_image $rxeq_build/4_place.png 1
