# Setup at SS on the routed database, path by path: extracted parasitics against the global
# router's estimate (diagnostic, no verdict). RXEQ_GAP_MODE=spef reports the RXEQ_GAP_N worst
# endpoints on the SPEF; RXEQ_GAP_MODE=grt routes globally again on the same database and reports
# the same endpoints on the estimate. Each line: endpoint, slack, launch clock arrival, data
# arrival, required time (ps), startpoint. Defaults: 7_route.odb and 7_route.spef of RXEQ_BUILD,
# output RXEQ_BUILD/estimate_gap.<mode>.txt (make top-gap, tile-gap).
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl
set mode [rxeq_env RXEQ_GAP_MODE]
if {$mode ni {spef grt}} { error "estimate_gap: RXEQ_GAP_MODE must be spef or grt" }
set db [rxeq_env RXEQ_GAP_DB $rxeq_build/7_route.odb]
set gap_out [rxeq_env RXEQ_GAP_OUT $rxeq_build/estimate_gap]
rxeq_read_corners
read_db $db
rxeq_set_rc
rxeq_clock_wires
rxeq_routing_layers
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]
proc emit {out p} {
  set ep [get_full_name [get_property $p endpoint]]
  set sp [get_full_name [get_property $p startpoint]]
  set pts [get_property $p points]
  set launch [get_property [lindex $pts 0] arrival]
  set arr [get_property [lindex $pts end] arrival]
  set slack [get_property $p slack]
  puts $out [format "%s %.1f %.1f %.1f %.1f %s" $ep $slack $launch $arr [expr {$slack + $arr}] $sp]
}
set out [open $gap_out.$mode.txt w]
if {$mode eq "spef"} {
  read_spef -corner SS [rxeq_env RXEQ_GAP_SPEF $rxeq_build/7_route.spef]
  foreach p [find_timing_paths -path_delay max -corner SS -group_path_count [rxeq_env RXEQ_GAP_N 50] -endpoint_path_count 1] { emit $out $p }
} else {
  lassign [rxeq_env RXEQ_GRT_ADJUST "0.30 0.20 0.0"] a2 a3 au
  set_global_routing_layer_adjustment M2 $a2
  set_global_routing_layer_adjustment M3 $a3
  set_global_routing_layer_adjustment M4-$rxeq_max_layer $au
  if {[rxeq_env RXEQ_GRT_RESISTANCE_AWARE 0]} { global_route -allow_congestion -resistance_aware } else { global_route -allow_congestion }
  estimate_parasitics -global_routing
  set fh [open $gap_out.spef.txt]
  set eps {}
  foreach line [split [string trim [read $fh]] "\n"] { lappend eps [lindex $line 0] }
  close $fh
  if {![llength $eps]} { error "estimate_gap: no endpoints in $gap_out.spef.txt (run RXEQ_GAP_MODE=spef first)" }
  foreach ep $eps {
    set pin [get_pins -quiet $ep]
    if {$pin eq ""} { set pin [get_ports $ep] }
    set found [find_timing_paths -path_delay max -corner SS -to $pin -group_path_count 1]
    # an endpoint with no path on the estimate (a clock gate's enable, say) is kept as a line
    if {![llength $found]} { puts $out "$ep n/a n/a n/a n/a -"; continue }
    emit $out [lindex $found 0]
  }
}
close $out
