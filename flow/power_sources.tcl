# Prints the [power] sources of a level's sign-off configuration (TOML), from its power grid.
#   tile: where the top's M6 straps cross the tile's M5 straps of the same net (every 10.8 um)
#   top:  the chip's bumps, one rail's bumps on a 43.2 um grid, each on the nearest M9 strap
# Usage: RXEQ_LEVEL=tile|top RXEQ_DB=<3_pdn.odb> openroad -no_init -exit flow/power_sources.tcl
source [file join [file dirname [info script]] common.tcl]
read_db [rxeq_env RXEQ_DB]
set block [ord::get_db_block]
set die [$block getDieArea]

proc strap_centres {net layer} {
  set centres {}
  foreach sw [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set lines {}
if {$rxeq_level eq "tile"} {
  # The top's M6 pairs repeat every 10.8 um; a south-row tile sees VSS at 6.32 um and VDD at
  # 6.70 um above its origin.
  foreach net {VDD VSS} first {6.704 6.320} {
    set points {}
    foreach x [strap_centres $net M5] {
      for {set y $first} {$y < [rxeq_um [$die yMax]]} {set y [expr {$y + 10.8}]} {
        lappend points [format {["M5", %.3f, %.3f]} [rxeq_um $x] $y]
      }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
  }
} else {
  foreach net {VDD VSS} shift {0 21.6} {
    set straps [strap_centres $net M9]
    set points {}
    for {set bx [expr {10.8 + $shift}]} {$bx < [rxeq_um [$die xMax]]} {set bx [expr {$bx + 43.2}]} {
      set best [lindex $straps 0]
      foreach x $straps { if {abs([rxeq_um $x] - $bx) < abs([rxeq_um $best] - $bx)} { set best $x } }
      for {set by [expr {10.8 + $shift / 2}]} {$by < [rxeq_um [$die yMax]]} {set by [expr {$by + 43.2}]} {
        lappend points [format {["M9", %.3f, %.3f]} [rxeq_um $best] $by]
      }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
  }
}
foreach line $lines { puts "SOURCES $line" }
