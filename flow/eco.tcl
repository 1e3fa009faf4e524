# Stage 8: ECO on the routed database. The nets of the detailed router's last violations lose
# their wires and are routed again, then the database is extracted. Reads 7_route.odb and
# 7_route.drc.rpt, writes 8_eco.odb and 8_eco.spef.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl
rxeq_read_corners
read_db $rxeq_build/7_route.odb
rxeq_set_rc
rxeq_clock_wires
rxeq_dont_use
rxeq_routing_layers
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]
set rpt $rxeq_build/8_eco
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

set names [drc_nets $rxeq_build/7_route.drc.rpt]
set lines [list "nets of the router's violations: [llength $names]"]
set violations 0
if {[llength $names]} {
  lassign [rxeq_env RXEQ_GRT_ADJUST "0.30 0.25 0.15"] adjust_m2 adjust_m3 adjust_upper
  set_global_routing_layer_adjustment M2 $adjust_m2
  set_global_routing_layer_adjustment M3 $adjust_m3
  set_global_routing_layer_adjustment M4-$rxeq_max_layer $adjust_upper
  global_route -start_incremental

  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { lappend lines "  $name: not a signal net, left as it is"; continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend lines "  $name: routed again"
  }
  global_route -end_incremental
  detailed_route -output_drc $rpt.drc.rpt -droute_end_iter [rxeq_env RXEQ_DRT_END_ITER 64] -verbose 1
  if {[file exists $rpt.drc.rpt]} {
    set fh [open $rpt.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $fh]]
    close $fh
  }
} else {
  file delete -force $rpt.drc.rpt
}
lappend lines "detailed route after the ECO: $violations DRC violations"
rxeq_global_connect
rxeq_write_db $rpt.odb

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
