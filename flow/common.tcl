# Shared set-up for the OpenROAD stages of ALOFI-RXEQ (ASAP7, slow corner unless told otherwise).
# Environment (set by the Makefile):
#   RXEQ_LEVEL     tile | top
#   RXEQ_BUILD     build folder of this level (build/<level>)
#   RXEQ_LIBDIR    decompressed Liberty files
#   RXEQ_TILE_DIR  the tile's build folder (top only: abstract LEF and timing model)
#   NUM_THREADS    thread count (default 8)
#   FLOW_HOME      OpenROAD-flow-scripts' flow folder (platform files are used where they lie)

proc rxeq_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq "" } { error "environment variable $name is not set" }
  return $default
}

set rxeq_flow_dir  [file dirname [file normalize [info script]]]
set rxeq_root      [file dirname $rxeq_flow_dir]
set rxeq_level     [rxeq_env RXEQ_LEVEL]
set rxeq_build     [rxeq_env RXEQ_BUILD]
set rxeq_libdir    [rxeq_env RXEQ_LIBDIR]
set rxeq_platform  [rxeq_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set rxeq_threads   [rxeq_env NUM_THREADS 8]
set rxeq_top       [expr {$rxeq_level eq "tile" ? "rxeq_tile" : "rxeq_top"}]
set rxeq_sdc       [rxeq_env RXEQ_SDC $rxeq_root/constraints/$rxeq_top.func.sdc]

# Flow settings that the floorplan check holds the design to.
set rxeq_max_layer [expr {$rxeq_level eq "tile" ? "M5" : "M7"}]
set rxeq_min_layer M2

# Tile power straps on M5 (pdn.tcl); the tile's pins avoid them (floorplan.tcl).
set rxeq_tile_m5 {offset 0.432 width 0.120 spacing 0.072 pitch 5.184}

set_thread_count $rxeq_threads

# Liberty of one corner (and, with lefs = 1, the LEFs: only before a netlist is read; an odb
# carries its own).
proc rxeq_read_libs {{corner SS} {lefs 1}} {
  global rxeq_libdir rxeq_platform rxeq_level
  if {$lefs} {
    read_lef $rxeq_platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $rxeq_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  }
  set files {}
  foreach v {LVT SLVT} {
    lappend files {*}[glob $rxeq_libdir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${v}_${corner}_nldm_*.lib]
  }
  # RVT: only the SEQ library, for the clock gate ICGx1_ASAP7_75t_R that the RTL instantiates.
  lappend files {*}[glob $rxeq_libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
  foreach f [lsort $files] { read_liberty $f }
  if {$rxeq_level eq "top"} {
    set tdir [rxeq_env RXEQ_TILE_DIR]
    if {$lefs} { read_lef $tdir/rxeq_tile.lef }
    read_liberty $tdir/rxeq_tile_${corner}.lib
  }
}

# Wire capacitance of the estimate, scaled on each level to what OpenRCX extracts on its routed
# wires: factors on the platform's per-layer values (setRC.tcl), fitted net by net against the
# routed length on each layer (make tile-rcfit, top-rcfit, on the route stages of commits c33e73e
# and 1ad6af2; runs/clean_signoff.rst), and on the average signal wire of placement. On the top
# the extraction read 10.8% above the estimate over all and up to 36% on M6, and the clock and
# route stages repaired against too little load: about 80 ps of setup went missing between the
# second global route and extraction on the long paths along the spine.
set rxeq_cap_scale {
  tile {wire 1.056 M2 0.97 M3 1.11 M4 1.02 M5 1.13}
  top  {wire 1.108 M2 0.97 M3 0.93 M4 1.21 M5 0.85 M6 1.36 M7 0.62}
}

proc rxeq_set_rc {} {
  global rxeq_platform rxeq_level rxeq_cap_scale
  source $rxeq_platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance ('signoff help closing'); use the
  # extraction rules' values so that the top's mesh can be analysed.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
  set fh [open $rxeq_platform/setRC.tcl]
  set text [read $fh]
  close $fh
  set num {([0-9.eE+-]+)}
  dict for {layer factor} [dict get $rxeq_cap_scale $rxeq_level] {
    if {$layer eq "wire"} {
      set pattern "set_wire_rc -signal -resistance $num -capacitance $num"
    } else {
      set pattern "set_layer_rc -layer $layer -resistance $num -capacitance $num"
    }
    if {![regexp $pattern $text -> r c]} { error "rxeq_set_rc: no '$pattern' in the platform's setRC.tcl" }
    set c [expr {$c * $factor}]
    if {$layer eq "wire"} {
      set_wire_rc -signal -resistance $r -capacitance $c
    } else {
      set_layer_rc -layer $layer -resistance $r -capacitance $c
    }
  }
}

# Cells that repair and placement must not introduce:
#   weak *xp*/*x1p* cells (platform default), DFFHQx4/DFFLQx4 (no scan twin),
#   every RVT cell (only the RTL's ICGx1_ASAP7_75t_R is RVT),
#   SLVT sequential and clock cells (flops, latches, clock gates, scan flops stay LVT).
# The LVT delay cells HB1xp67 to HB4xp67 are freed for hold repair. With BUFx2 alone the tile
# took 2,168 hold buffers at its clock stage, packed along the north edge's input pins to 89.7% of
# the area at its north-west corner, where 110 of the route stage's 114 violations lay (tile of
# commit a20c041); HB4xp67 gives about 35 ps at FF in 0.378 um against BUFx2's 14 ps in 0.27 um,
# and the same clock stage took 887, the corner 80.0% and the tile 60.8% (runs/clean_signoff.rst).
proc rxeq_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
                DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

proc rxeq_routing_layers {} {
  global rxeq_min_layer rxeq_max_layer
  set_routing_layers -signal $rxeq_min_layer-$rxeq_max_layer -clock M4-$rxeq_max_layer
  # Record the layers in the database so that later stages and the check can read them back.
  set block [ord::get_db_block]
  foreach {k v} [list rxeq_min_routing_layer $rxeq_min_layer rxeq_max_routing_layer $rxeq_max_layer] {
    set p [odb::dbStringProperty_find $block $k]
    if {$p eq "NULL"} { odb::dbStringProperty_create $block $k $v } else { $p setValue $v }
  }
}

proc rxeq_load {odb} {
  global rxeq_sdc
  rxeq_read_libs SS 0
  read_db $odb
  read_sdc $rxeq_sdc
  rxeq_set_rc
  rxeq_dont_use
  rxeq_routing_layers
  rxeq_padding
}

# Sites kept free on each side of every cell in placement and legalization (RXEQ_PLACE_PADDING),
# and on each side of the top's configuration bank (RXEQ_BANK_PADDING: the APB block, the
# configuration, preset and snapshot registers and the broadcast, found by name); the padding is
# not kept in the database, so each stage that legalizes sets it again.
proc rxeq_padding {} {
  global rxeq_level
  set sites [rxeq_env RXEQ_PLACE_PADDING 0]
  if {$sites > 0} { set_placement_padding -global -left $sites -right $sites }
  set bank [rxeq_env RXEQ_BANK_PADDING 0]
  if {$rxeq_level eq "top" && $bank > 0} {
    set cells [get_cells -quiet {u_apb.* u_broadcast.* cfg_* preset_* snap_*}]
    if {[llength $cells] == 0} { error "rxeq_padding: no cell of the configuration bank found by name" }
    set_placement_padding -instances $cells -left $bank -right $bank
    puts "padding: $bank sites on each side of [llength $cells] cells of the configuration bank"
  }
}

# Supply connections of every instance, new repair buffers too.
proc rxeq_global_connect {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Write an odb atomically (a failed stage leaves no output behind).
proc rxeq_write_db {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# Layout picture of the current stage (headless). With cells_too, a second picture
# (<name>_cells.png) leaves out M5 and above (straps and mesh) so that the cells show.
proc rxeq_image {path {cells_too 0}} {
  # Qt renders without a display on its offscreen platform.
  if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }
  if {[catch {save_image -resolution [rxeq_image_res] $path} err]} {
    puts "WARNING: save_image failed ($err)"
    return
  }
  puts "image: $path"
  if {$cells_too} {
    set cells [file rootname $path]_cells.png
    set opts {}
    foreach l {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} { lappend opts -display_option [list Layers/$l false] }
    if {[catch {save_image -resolution [rxeq_image_res] {*}$opts $cells} err]} {
      puts "WARNING: save_image failed ($err)"
    } else {
      puts "image: $cells"
    }
  }
}

proc rxeq_image_res {} {
  # um per pixel so that the long side is about 2000 pixels
  set die [[ord::get_db_block] getDieArea]
  set w [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {$w / 2000.0}]
}

proc rxeq_um {dbu} { return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc rxeq_dbu {um} { return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}] }

# Timing summary at the current placement (SS, func SDC: 5% derate and uncertainty are in the SDC).
proc rxeq_timing_report {path} {
  estimate_parasitics -placement
  set fh [open $path w]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hwns [sta::worst_slack_cmd min]
  puts $fh "corner SS, SDC [file tail $::rxeq_sdc], parasitics: placement estimate"
  puts $fh [format "setup WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  puts $fh [format "hold  WNS %.1f ps (ideal clocks, before hold repair)" [sta::time_sta_ui $hwns]]
  close $fh
  puts [format "TIMING %s: setup WNS %.1f ps TNS %.1f ps" $::rxeq_level [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}
