# Stage 5: clock tree, setup and hold repair at SS and FF. Reads 4_place.odb, writes 5_cts.odb.
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl

rxeq_read_corners
read_db $rxeq_build/4_place.odb
read_sdc $rxeq_sdc
rxeq_set_rc
rxeq_clock_wires
rxeq_dont_use
rxeq_routing_layers
rxeq_padding

# clock tree
set tree_args {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
               -sink_clustering_enable -repair_clock_nets}
# The specification keeps the clock network in LVT: SLVT cells are barred while the tree builder
# picks its buffers and dummy loads and the top's branches are matched, and allowed again for the
# repairs after that.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {$rxeq_level eq "tile"} {
  clock_tree_synthesis {*}$tree_args
} else {
  # designed trunk, then a tree below each column's branch, below the clock gates and for pclk
  source $rxeq_flow_dir/clock_trunk.tcl
  set branches [rxeq_clock_trunk]
  set pclk_net [[[ord::get_db_block] findBTerm pclk] getNet]
  clock_tree_synthesis {*}$tree_args -clk_nets [concat $branches [rxeq_gated_nets] [$pclk_net getName]]
}
detailed_placement
estimate_parasitics -placement

# The top's registers of each column are delayed to meet the tile's registers behind its tree.
set match_lines {}
if {$rxeq_level eq "top"} {
  set_propagated_clock [all_clocks]
  set tile_latency [rxeq_env RXEQ_TILE_LATENCY_SS]
  set match_lines [rxeq_match_branches $tile_latency SS]
  detailed_placement
  # then again on the offsets that a trial global route shows (RXEQ_TRUNK_GRT_ITERATIONS=0 skips)
  set iterations [rxeq_env RXEQ_TRUNK_GRT_ITERATIONS 0]
  if {$iterations > 0} {
    lassign [rxeq_grt_targets $tile_latency SS $iterations] wanted grt_lines
    lappend match_lines {*}$grt_lines {*}[rxeq_match_branches $tile_latency SS $wanted _g]
    detailed_placement
  }
  lappend match_lines [rxeq_hold_trunk]
  foreach line $match_lines { puts "MATCH $line" }
}

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
rxeq_dont_use

# The port budgets count from the tree's mean arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [rxeq_corner_slacks]
foreach line $before { puts "TREE $line" }

# setup, then hold at both corners
set hold_margin [rxeq_env RXEQ_HOLD_MARGIN 5]
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# An input whose net still reaches logic directly gets a buffer beside its pin, since sign-off
# wants a buffer at every port that switches (after hold repair, la_entry[0] and [2] of the
# tile were still bare).
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set bare 0
  foreach it [$net getITerms] {
    if {[[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "CLK"} { set bare 0; break }
    if {![regexp {^(BUF|HB)} [[[$it getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] _ \\ {}} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [rxeq_um [expr {([$box xMin] + [$box xMax]) / 2}]] [rxeq_um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name input_buffer_$name -net_name input_buffer_${name}_out
  puts "input buffer for [$bterm getName]"
}
detailed_placement
optimize_mirroring
check_placement -verbose
rxeq_global_connect
estimate_parasitics -placement

# reports
set rpt $rxeq_build/5_cts
set lines [list {*}$match_lines "after the tree, before repair:" {*}$before "after repair (hold margin $hold_margin ps):"]
lappend lines {*}[rxeq_corner_slacks] {*}[rxeq_clock_lines] {*}[rxeq_cell_lines]
rxeq_write_summary $rpt.timing.txt "clock tree, SDC [file tail $rxeq_sdc], placement parasitics, propagated clocks" $lines
foreach corner {SS FF} {
  set fh [open $rpt.timing.txt a]
  puts $fh "\n---- $corner"
  close $fh
  report_clock_skew -setup -corner $corner -digits 1 >> $rpt.timing.txt
  report_clock_skew -hold -corner $corner -digits 1 >> $rpt.timing.txt
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $rpt.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.timing.txt
report_design_area

rxeq_write_db $rpt.odb
