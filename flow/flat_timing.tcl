# Flat timing of rxeq_top with the netlists and parasitics of all sixteen tiles

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting RXEQ_FLAT_LEVEL top]
set out [file normalize [setting RXEQ_FLAT_OUT $root/build/flat]]
set threads [setting RXEQ_FLAT_THREADS 4]
set mode [setting RXEQ_FLAT_MODE ""]
set corner [setting RXEQ_FLAT_CORNER ""]
if {$level ni {top tile}} {
  puts stderr "RXEQ_FLAT_LEVEL must be top or tile, not $level"
  exit 1
}
file mkdir $out

# sessions
# Without a mode the script only starts one session for each mode and corner and collects their
# results. It needs no STA for that, so it also runs under tclsh.
if {$mode eq ""} {
  set sta [setting RXEQ_STA sta]
  set jobs [setting RXEQ_FLAT_JOBS 1]
  set limit [setting RXEQ_FLAT_TIMEOUT 3600]
  set script [file normalize [info script]]
  set pending {}
  foreach m {func shift} { foreach c {SS FF} { lappend pending [list $m $c] } }
  set running 0
  set status {}

  proc copy {chan log key} {
    puts -nonewline $log [read $chan]
    if {![eof $chan]} return
    close $log
    fconfigure $chan -blocking 1
    set rc 0
    if {[catch {close $chan}]} {
      set rc [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 1}]
    }
    dict set ::status $key $rc
    incr ::running -1
  }

  set started [clock seconds]
  while {[llength $pending] || $running} {
    while {[llength $pending] && $running < $jobs} {
      set pending [lassign $pending key]
      lassign $key m c
      set ::env(RXEQ_FLAT_MODE) $m
      set ::env(RXEQ_FLAT_CORNER) $c
      set log $out/${level}_${m}_$c.log
      puts "start $level $m $c: $log"
      set chan [open "|timeout $limit $sta -no_init -no_splash -threads $threads -exit $script < /dev/null 2>@1" r]
      fconfigure $chan -blocking 0
      fileevent $chan readable [list copy $chan [open $log w] $key]
      incr running
    }
    vwait running
  }

  set failed 0
  puts ""
  foreach m {func shift} {
    foreach c {SS FF} {
      set log $out/${level}_${m}_$c.log
      set rc [dict get $status [list $m $c]]
      set lines {}
      set summary ""
      if {[file exists $log]} {
        set fh [open $log]
        foreach line [split [read $fh] "\n"] {
          if {[regexp {^(PASS|FAIL|INFO|Error:) } $line]} { lappend lines $line }
          if {[string match "FLAT *" $line]} { set summary $line }
        }
        close $fh
      }
      if {$rc == 124} { set summary "FLAT $level $m $c: timed out after $limit s" }
      if {$summary eq ""} { set summary "FLAT $level $m $c: no summary (exit $rc), see $log" }
      if {$rc != 0 || [string match "* FAIL" $summary]} { incr failed }
      foreach line $lines { puts "$m $c  $line" }
      puts $summary
    }
  }
  puts [format "flat timing: %d of 4 sessions failed, %d s" $failed [expr {[clock seconds] - $started}]]
  exit [expr {$failed ? 1 : 0}]
}

# one session
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts stderr "RXEQ_FLAT_MODE must be func or shift and RXEQ_FLAT_CORNER SS or FF"
  exit 1
}
sta::set_thread_count $threads
set tag ${level}_${mode}_$corner
set started [clock seconds]
set failures 0
proc result {name ok msg} {
  puts [format "%-6s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $msg]
  if {!$ok} { incr ::failures }
}
proc elapsed {what} { puts [format "%-40s %4d s" $what [expr {[clock seconds] - $::started}]] }
proc ps {seconds} { return [sta::time_sta_ui $seconds] }

set libdir [file normalize [setting RXEQ_LIBDIR $root/build/lib]]
set tile_v [setting RXEQ_FLAT_TILE_V $root/build/tile/rxeq_tile.v]
set tile_spef [setting RXEQ_FLAT_TILE_SPEF $root/build/tile/rxeq_tile.spef]
set top_v [setting RXEQ_FLAT_TOP_V $root/build/top/rxeq_top.v]
set top_spef [setting RXEQ_FLAT_TOP_SPEF $root/build/top/rxeq_top.spef]
set design [expr {$level eq "top" ? "rxeq_top" : "rxeq_tile"}]
set sdc [setting RXEQ_FLAT_SDC $root/constraints/$design.$mode.sdc]
set inputs [list $tile_v $tile_spef $sdc]
if {$level eq "top"} {
  lappend inputs $top_v
  if {$top_spef ne "none"} { lappend inputs $top_spef }
}
foreach path $inputs {
  if {![file readable $path]} { error "cannot read $path" }
}
puts "flat timing: $design, $mode, $corner, [file tail $sdc]"

# Liberty as in flow/corners.tcl
set libs {}
foreach vt {LVT SLVT} {
  lappend libs {*}[glob $libdir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib]
}
lappend libs {*}[glob $libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
foreach lib [lsort $libs] { read_liberty $lib }
elapsed "Liberty ([llength $libs] files)"

# netlists
read_verilog $tile_v
if {$level eq "top"} { read_verilog $top_v }
link_design $design
elapsed "netlists linked"

# Every cell without Liberty becomes a black box and drops out of timing, so only the
# physical cells may lack it.
set boxes {}
set it [sta::library_iterator]
while {[$it has_next]} {
  set lib [$it next]
  if {[$lib name] ne "verilog"} continue
  foreach cell [$lib find_cells_matching * 0 0] {
    set name [$cell name]
    if {$name in {rxeq_top rxeq_tile}} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    lappend boxes $name
  }
}
$it finish
result cells [expr {![llength $boxes]}] \
  "[sta::network_leaf_instance_count] leaf instances, [llength $boxes] masters without Liberty[expr {[llength $boxes] ? ": [lrange $boxes 0 9]" : ""}]"

# tile instances
set tiles {}
if {$level eq "top"} {
  set bad {}
  for {set k 0} {$k < 16} {incr k} {
    set tile [get_cells -quiet "g_tile\\\[$k\\\].u_tile"]
    if {![llength $tile] || [get_property $tile ref_name] ne "rxeq_tile"} { lappend bad "g_tile\[$k\].u_tile missing"; continue }
    if {![llength [get_cells -quiet "g_tile\\\[$k\\\].u_tile/*"]]} { lappend bad "g_tile\[$k\].u_tile is empty" }
    lappend tiles [get_full_name $tile]
  }
  result tiles [expr {![llength $bad] && [llength $tiles] == 16}] "[llength $tiles] of 16 tile instances linked to the tile's netlist[expr {[llength $bad] ? ": $bad" : ""}]"
}

# parasitics
# A warning while reading (a net or pin of the SPEF not in the netlist) means that the SPEF belongs
# to another netlist, even where most nets still get annotated.
set spef_messages {}
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} err]
  set text [sta::redirect_string_end]
  if {$failed} { error "$args: $err" }
  return $text
}
proc spef {args} {
  set text [captured read_spef {*}$args]
  lappend ::spef_messages {*}[regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}
if {$level eq "top"} {
  if {$top_spef ne "none"} { spef $top_spef }
  foreach tile $tiles { spef -path $tile $tile_spef }
} else {
  spef $tile_spef
}
result spef [expr {![llength $spef_messages]}] \
  "[llength $spef_messages] warnings while reading[expr {[llength $spef_messages] ? ": [lrange $spef_messages 0 2]" : ""}]"
elapsed "parasitics read"

# unannotated drivers
# A driver with no load (a clock tree's dummy load, an unused input) has no wire to annotate.
# Without the top's SPEF only the tiles' own nets are held to it.
proc load_count {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} { if {[[$edges next] role] eq "wire"} { incr loads } }
    $edges finish
  }
  return $loads
}
set annotation $out/$tag.annotation.txt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set kind ""
set missing {}
set counted 0
set skipped 0
set fh [open $annotation]
foreach line [split [read $fh] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set kind [expr {$partial ne "" ? "partial" : "none"}]
    continue
  }
  # the unannotated loads of a partly annotated driver
  if {$kind eq "partial" && [regexp {^  \S+$} $line]} continue
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} { error "$annotation: unparsed line '$line'" }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "$annotation: no pin $name" }
  incr counted
  if {[load_count $pin] == 0} { incr skipped; continue }
  if {$level eq "top" && $top_spef eq "none" && ($kind eq "partial" || ![string match {g_tile*} $name])} {
    incr skipped
    continue
  }
  lappend missing "$name ($kind)"
}
close $fh
result annotation [expr {![llength $missing]}] \
  "[llength $missing] drivers with loads lack parasitics, $skipped of $counted listed left out[expr {[llength $missing] ? ": [lrange $missing 0 9]" : ""}]"

# constraints against the built tree
set ::clock_tree_built 1
set sdc_messages [regexp -all -inline -line {^(?:Warning|Error).*$} [captured read_sdc $sdc]]
result sdc [expr {![llength $sdc_messages]}] \
  "[file tail $sdc]: [llength $sdc_messages] warnings[expr {[llength $sdc_messages] ? ": [lrange $sdc_messages 0 2]" : ""}]"
set_propagated_clock [all_clocks]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
elapsed "timing updated"

# check_setup is held to a clean result in the functional mode only. In shift the flops behind the
# clock gates are unclocked in OpenSTA (ALOFI-RXEQ physical flow, Known limits).
set setup_out [string trim [captured check_setup -verbose]]
if {$mode eq "func"} {
  result constrained [expr {$setup_out eq ""}] \
    [expr {$setup_out eq "" ? "check_setup clean" : "check_setup: [lrange [split $setup_out "\n"] 0 5]"}]
} else {
  puts "INFO   check_setup in shift: [llength [split $setup_out "\n"]] lines"
}
# An infinite slack means that nothing was timed.
result setup [expr {$setup_wns >= 0 && $setup_wns < 1e6}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
result hold [expr {$hold_wns >= 0 && $hold_wns < 1e6}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

set paths $out/$tag.paths.txt
file delete $paths
set fields {-fields {slew cap fanout input_pin} -digits 1 -format full_clock_expanded}
report_checks -path_delay max -group_path_count 3 {*}$fields >> $paths
report_checks -path_delay min -group_path_count 3 {*}$fields >> $paths

# clock arrival at every register
# The latency of a register is midway between its early and late arrival, as in the SDC's port
# references, so the spread below is the one that the tile's clock-tree report gives.
set latency {}
set core_skew ""
if {$mode eq "func"} {
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    dict set latency [get_full_name [$pin instance]] [ps [lindex [dict values $corners] 0]]
  }
  set groups {}
  dict for {inst time} $latency {
    set group [expr {[regexp {^(g_tile\[\d+\]\.u_tile)/} $inst -> tile] ? $tile : $design}]
    dict lappend groups $group $time
  }
  set times [dict values $latency]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set core_skew [expr {$high - $low}]
  set fh [open $out/$tag.skew.txt w]
  puts $fh [format "%-20s %9s %9s %9s %9s %7s" group registers "min ps" "mean ps" "max ps" spread]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    set group_low [tcl::mathfunc::min {*}$values]
    set group_high [tcl::mathfunc::max {*}$values]
    puts $fh [format "%-20s %9d %9.1f %9.1f %9.1f %7.1f" $group [llength $values] $group_low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $group_high [expr {$group_high - $group_low}]]
  }
  puts $fh [format "%-20s %9d %9.1f %9s %9.1f %7.1f" all [llength $times] $low "" $high $core_skew]
  close $fh
  result core_skew [expr {[llength $times] && $core_skew <= 100.0}] \
    [format "clk at %d registers: %.1f to %.1f ps, skew %.1f ps (at most 100)" [llength $times] $low $high $core_skew]
}

# paths across a tile boundary
# One search through every pin of every tile gives the worst such path to each endpoint, setup and
# hold. The skew of a path is its capture register's clock latency less its launch register's.
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  return [expr {[string match {g_tile*} $name] ? "tile" : "top"}]
}
if {$level eq "top"} {
  set boundary {}
  foreach tile $tiles {
    lappend boundary {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $tile]/*"]
  }
  set ends [find_timing_paths -through $boundary -path_delay min_max -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set classes {}
  foreach path_end $ends {
    set start_pin [[[$path_end path] start_path] pin]
    set end_pin [$path_end pin]
    set side [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set key [list "[place_of $start_pin] -> [place_of $end_pin]" $side]
    set slack [ps [$path_end slack]]
    if {![dict exists $classes $key]} { dict set classes $key [dict create count 0 worst $slack skew "" end $path_end] }
    dict set classes $key count [expr {[dict get $classes $key count] + 1}]
    if {$slack < [dict get $classes $key worst]} {
      dict set classes $key worst $slack
      dict set classes $key end $path_end
    }
    if {[place_of $start_pin] eq "port"} continue
    set launch [get_full_name [$start_pin instance]]
    set capture [get_full_name [$end_pin instance]]
    if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
      set value [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
      set skew [dict get $classes $key skew]
      if {$skew eq "" || abs($value) > abs([lindex $skew 0])} { dict set classes $key skew [list $value $launch $capture] }
    }
  }
  foreach key [lsort [dict keys $classes]] {
    lassign $key name side
    set line [format "INFO   %-14s %-5s WNS %7.1f ps over %5d endpoints" $name $side [dict get $classes $key worst] [dict get $classes $key count]]
    set skew [dict get $classes $key skew]
    if {$skew ne ""} { append line [format ", worst skew %+.1f ps (%s -> %s)" {*}$skew] }
    puts $line
    set fh [open $paths a]
    puts $fh "\n==== across the tile boundary, $name, $side"
    close $fh
    sta::redirect_file_append_begin $paths
    sta::report_path_end [dict get $classes $key end]
    sta::redirect_file_end
  }
  elapsed "paths across the tile boundary"
}

set summary [format "FLAT %s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$core_skew ne ""} { append summary [format ", core skew %.1f ps" $core_skew] }
append summary [format ", %d s, %s" [expr {[clock seconds] - $started}] [expr {$failures ? "FAIL" : "PASS"}]]
puts $summary
exit [expr {$failures ? 1 : 0}]
