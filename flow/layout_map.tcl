# Cell map of a placed or routed level as a PNG. At the scale of the whole top, the GUI's picture
# shows no standard cell, so this map bins them instead: grey to red for the share of each bin
# that cells fill (fill and tap cells left out), cyan where a clock cell stands, magenta where a
# hold buffer stands, and the hardened blocks in dark blue. With a detailed router's report,
# its violations are drawn on top, yellow to white by their count in each bin.
#   RXEQ_MAP_DB   database to read          RXEQ_MAP_OUT   PNG to write
#   RXEQ_MAP_BIN  bin size in um (default 1) RXEQ_MAP_SCALE pixels a bin (default 3)
#   RXEQ_MAP_DRC  detailed router's violation report (optional)
source [file join [file dirname [info script]] common.tcl]
read_db [rxeq_env RXEQ_MAP_DB]
set out [rxeq_env RXEQ_MAP_OUT]
set bin [rxeq_env RXEQ_MAP_BIN 1.0]
set scale [rxeq_env RXEQ_MAP_SCALE 3]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nx [expr {int(ceil([$die dx] / ($bin * $dbu)))}]
set ny [expr {int(ceil([$die dy] / ($bin * $dbu)))}]
set bin_area [expr {$bin * $bin}]

array set fill {}
array set mark {}
set counts [dict create cells 0 clock 0 hold 0 blocks 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - [$die xMin]) / double($dbu)}]
  set y0 [expr {([$box yMin] - [$die yMin]) / double($dbu)}]
  set x1 [expr {([$box xMax] - [$die xMin]) / double($dbu)}]
  set y1 [expr {([$box yMax] - [$die yMin]) / double($dbu)}]
  if {[$master isBlock]} {
    for {set i [expr {int($x0 / $bin)}]} {$i < min($nx, int(ceil($x1 / $bin)))} {incr i} {
      for {set j [expr {int($y0 / $bin)}]} {$j < min($ny, int(ceil($y1 / $bin)))} {incr j} { set mark($i,$j) block }
    }
    dict incr counts blocks
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  dict incr counts cells
  set kind ""
  set iname [$inst getName]
  if {[regexp {^(clk|clkbuf|clkload|clknet|scan_lockup)} $iname] || [string match ICG* $name]} {
    set kind clock
  } elseif {[string match hold* $iname]} {
    set kind hold
  }
  if {$kind ne ""} { dict incr counts $kind }
  # area into the bins it covers (cells are far smaller than a bin: by the centre)
  set i [expr {min($nx - 1, int(($x0 + $x1) / 2 / $bin))}]
  set j [expr {min($ny - 1, int(($y0 + $y1) / 2 / $bin))}]
  set a [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {[info exists fill($i,$j)]} { set fill($i,$j) [expr {$fill($i,$j) + $a}] } else { set fill($i,$j) $a }
  if {$kind eq "clock"} { set mark($i,$j) clock } elseif {$kind eq "hold" && ![info exists mark($i,$j)]} { set mark($i,$j) hold }
}

# router's violations, by the centre of each marker
array set drc {}
set violations 0
set drc_path [rxeq_env RXEQ_MAP_DRC none]
if {$drc_path ne "none"} {
  set fh [open $drc_path]
  foreach line [split [read $fh] "\n"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set i [expr {min($nx - 1, max(0, int(($x0 + $x1) / 2 / $bin)))}]
    set j [expr {min($ny - 1, max(0, int(($y0 + $y1) / 2 / $bin)))}]
    if {[info exists drc($i,$j)]} { incr drc($i,$j) } else { set drc($i,$j) 1 }
    incr violations
  }
  close $fh
  if {$violations == 0} { puts "WARNING: no violation markers read from $drc_path" }
}

# PNG rows, top row first (north up)
set raw ""
for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
  set row ""
  for {set i 0} {$i < $nx} {incr i} {
    set m [expr {[info exists mark($i,$j)] ? $mark($i,$j) : ""}]
    if {[info exists drc($i,$j)]} {
      set v [expr {min(255, 120 + 15 * $drc($i,$j))}]
      set px [binary format c3 [list 255 255 [expr {$v > 200 ? $v : 0}]]]
    } elseif {$m eq "block"} {
      set px [binary format c3 {20 30 90}]
    } elseif {$m eq "clock"} {
      set px [binary format c3 {0 230 230}]
    } elseif {$m eq "hold"} {
      set px [binary format c3 {230 0 230}]
    } elseif {[info exists fill($i,$j)]} {
      set d [expr {min(1.0, $fill($i,$j) / $bin_area)}]
      set r [expr {int(60 + 195 * $d)}]
      set g [expr {int(60 + 120 * (1.0 - $d))}]
      set b [expr {int(60 * (1.0 - $d))}]
      set px [binary format c3 [list $r $g $b]]
    } else {
      set px [binary format c3 {0 0 0}]
    }
    append row [string repeat $px $scale]
  }
  set line "\x00$row"
  append raw [string repeat $line $scale]
}

proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set width [expr {$nx * $scale}]
set height [expr {$ny * $scale}]
set png "\x89PNG\r\n\x1a\n"
append png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $raw 9]]
append png [png_chunk IEND ""]
set fh [open $out.tmp wb]
puts -nonewline $fh $png
close $fh
file rename -force $out.tmp $out
puts [format "layout map %s: %d x %d bins of %.1f um; %d cells, %d clock cells, %d hold buffers, %d blocks, %d violations" \
  $out $nx $ny $bin [dict get $counts cells] [dict get $counts clock] [dict get $counts hold] [dict get $counts blocks] $violations]
