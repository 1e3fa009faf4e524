# Stage 8, the top's last step, in a session of its own after flow/eco.sh: the clock network's
# SLVT cells become their LVT twins and the LVT cells on paths that still miss setup their SLVT
# twins (flow/eco_top.tcl, rxeq_eco_top_vt), with the same footprints, so that no wire changes.
# Timing is on the ECO's extraction. The database is written before this session extracts again,
# since extract_parasitics drops the wires' patches from the database in memory. Then 8_eco.spef
# is extracted afresh and 8_eco.timing.txt written again with the step's lines.
# Reads and writes 8_eco.odb, 8_eco.spef and 8_eco.timing.txt.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl
if {$rxeq_level ne "top"} { error "eco_top_after: the top's step, not the ${rxeq_level}'s" }
set rpt $rxeq_build/8_eco
rxeq_read_corners
read_db $rpt.odb
rxeq_set_rc
rxeq_clock_wires
rxeq_dont_use
rxeq_routing_layers
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $rpt.spef }
source $rxeq_flow_dir/clock_trunk.tcl
source $rxeq_flow_dir/eco_top.tcl

# the ECO's summary lines, before its reports
set fh [open $rpt.timing.txt]
set text [read $fh]
close $fh
set end [string first "\n---- SS" $text]
if {$end < 0} { error "eco_top_after: no '---- SS' section in $rpt.timing.txt" }
set old [split [string range $text 0 [expr {$end - 1}]] "\n"]
set heading [lindex $old 0]
set lines [lrange $old 1 end]
if {![llength $lines]} { error "eco_top_after: no summary lines in $rpt.timing.txt" }

set step [rxeq_eco_top_vt]
rxeq_write_db $rpt.odb

# timing on parasitics extracted afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rxeq_platform/rcx_patterns.rules
write_spef $rpt.spef
foreach corner {SS FF} { read_spef -corner $corner $rpt.spef }
lappend lines "last step of the top, in a session of its own:" {*}$step \
  "extracted parasitics (OpenRCX) after it:" {*}[rxeq_corner_slacks] {*}[rxeq_clock_lines] {*}[rxeq_cell_lines]
rxeq_write_summary $rpt.timing.txt $heading $lines
foreach corner {SS FF} {
  set fh [open $rpt.timing.txt a]
  puts $fh "\n---- $corner"
  close $fh
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.timing.txt
