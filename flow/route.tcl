# Stages 6 and 7: global route, then detailed route and fill. Reads 5_cts.odb, writes 6_grt.odb
# and 7_route.odb.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl
set grt $rxeq_build/6_grt
set rpt $rxeq_build/7_route
# RXEQ_ROUTE_START=grt resumes at detailed route from 6_grt.odb, which keeps the global routes
set resume [expr {[rxeq_env RXEQ_ROUTE_START place] eq "grt"}]
rxeq_load_built [expr {$resume ? "$grt.odb" : "$rxeq_build/5_cts.odb"}]

if {!$resume} {
  # global route
  # Lower layers keep more headroom than the upper ones, which moves wires up to M4 and above and
  # eases detailed routing on M2. At 0.50 on M2, and at 0.40 once the tile's hold buffers grew, the
  # router could not clear the overflow.
  lassign [rxeq_env RXEQ_GRT_ADJUST "0.30 0.25 0.15"] adjust_m2 adjust_m3 adjust_upper
  set_global_routing_layer_adjustment M2 $adjust_m2
  set_global_routing_layer_adjustment M3 $adjust_m3
  set_global_routing_layer_adjustment M4-$rxeq_max_layer $adjust_upper
  pin_access
  set grt_args [list -congestion_iterations [rxeq_env RXEQ_GRT_ITERATIONS 100] -congestion_report_file $grt.congestion.rpt -verbose]
  # RXEQ_GRT_RESISTANCE_AWARE=1: layer assignment by wire resistance. Without it the top's long
  # nets and clock branches stayed on M2 to M4 (setup -154 ps, register spread 159 ps at SS on
  # the global-route estimate; with it -31 ps and 106 ps, on the same clock-tree database).
  if {[rxeq_env RXEQ_GRT_RESISTANCE_AWARE 0]} { lappend grt_args -resistance_aware }
  # RXEQ_GRT_ALLOW_CONGESTION=1 leaves the last overflow to the detailed router
  if {[rxeq_env RXEQ_GRT_ALLOW_CONGESTION 0]} { lappend grt_args -allow_congestion }
  if {[catch {global_route {*}$grt_args} err]} {
    rxeq_write_db $grt.failed.odb
    error "global route left overflow ($err); see $grt.congestion.rpt and $grt.failed.odb"
  }

  # timing at global route
  estimate_parasitics -global_routing
  set lines [list "after global route:" {*}[rxeq_corner_slacks]]
  foreach line $lines { puts "GRT $line" }

  # A small miss is repaired here, on global-route parasitics, with the routes kept up to date.
  set setup_floor [rxeq_env RXEQ_GRT_SETUP_FLOOR -50]
  set hold_margin [rxeq_env RXEQ_HOLD_MARGIN 5]
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  if {$setup_wns < $setup_floor} {
    rxeq_write_db $grt.odb
    rxeq_write_summary $grt.timing.txt "global route, SDC [file tail $rxeq_sdc]" $lines
    error [format "setup WNS %.1f ps at global route is below %s ps: stopped before detailed route" $setup_wns $setup_floor]
  }
  # RXEQ_GRT_REPAIR=1 repairs with the incremental global router. On the top that router stopped
  # with GRT-0228 (an edge usage of 65535), so RXEQ_GRT_REPAIR=full repairs on the global-route
  # estimate, legalizes, and then routes every net again from scratch. 0 skips the repair.
  set repair_mode [rxeq_env RXEQ_GRT_REPAIR 1]
  if {$repair_mode eq "full" && ($setup_wns < 0 || $hold_wns < 0)} {
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    rxeq_global_connect
    lappend lines "after repair on the global-route estimate:" {*}[rxeq_corner_slacks]
    pin_access
    if {[catch {global_route {*}$grt_args} err]} {
      rxeq_write_db $grt.failed.odb
      error "second global route left overflow ($err); see $grt.congestion.rpt and $grt.failed.odb"
    }
    estimate_parasitics -global_routing
    lappend lines "after the second global route:" {*}[rxeq_corner_slacks]
  } elseif {$repair_mode ne "0" && $repair_mode ne "full" && ($setup_wns < 0 || $hold_wns < 0)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $grt.congestion_repair.rpt
    rxeq_global_connect
    estimate_parasitics -global_routing
    lappend lines "after repair at global route:" {*}[rxeq_corner_slacks]
  }
  lappend lines {*}[rxeq_clock_lines] {*}[rxeq_cell_lines]
  rxeq_write_summary $grt.timing.txt "global route, SDC [file tail $rxeq_sdc], global-route parasitics" $lines
  rxeq_write_db $grt.odb
  # RXEQ_ROUTE_STOP=grt ends the run here, to judge a change at global route
  if {[rxeq_env RXEQ_ROUTE_STOP route] eq "grt"} { exit }
}

# detailed route
set end_iteration [rxeq_env RXEQ_DRT_END_ITER 64]
detailed_route -output_drc $rpt.drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations 0
if {[file exists $rpt.drc.rpt]} {
  set fh [open $rpt.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
puts "DRC violations after detailed route: $violations"

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement
rxeq_global_connect
rxeq_write_db $rpt.odb

# timing on extracted parasitics
# STA only sees the extraction through a SPEF, read once for each corner (read once, the fast
# corner's hold came out a few ps off).
set parasitics "extracted parasitics (OpenRCX)"
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rxeq_platform/rcx_patterns.rules
  write_spef $rpt.spef
  foreach corner {SS FF} { read_spef -corner $corner $rpt.spef }
} err]} {
  puts "WARNING: extraction failed ($err); timing from the global-route estimate"
  set parasitics "global-route parasitics"
  estimate_parasitics -global_routing
}
set lines [list "detailed route: $violations DRC violations" "$parasitics:" {*}[rxeq_corner_slacks]]
lappend lines {*}[rxeq_clock_lines] {*}[rxeq_cell_lines]
rxeq_write_summary $rpt.timing.txt "detailed route, SDC [file tail $rxeq_sdc], $parasitics" $lines
foreach corner {SS FF} {
  set fh [open $rpt.timing.txt a]
  puts $fh "\n---- $corner"
  close $fh
  report_clock_skew -setup -corner $corner -digits 1 >> $rpt.timing.txt
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.timing.txt
report_design_area
