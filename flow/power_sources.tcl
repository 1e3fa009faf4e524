# Writes the [power] sources of a level's sign-off configuration (TOML), from its power grid.
#   tile: where the top's M6 straps cross the tile's M5 straps of the same net (every 5.4 um)
#   top:  the chip's bumps, one rail's bumps on a 43.2 um grid, each a 16 um pad on the M9 straps
# Usage: RXEQ_LEVEL=tile|top RXEQ_DB=<3_pdn.odb> RXEQ_OUT=<file> openroad -no_init -exit
#          flow/power_sources.tcl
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
  # The top's M6 straps (flow/pdn_top.tcl) repeat every 5.4 um over a tile; a south-row tile,
  # 6.48 um above the die's edge, sees VSS at 1.190 um and VDD at 1.574 um above its origin.
  foreach net {VDD VSS} first {1.574 1.190} {
    set points {}
    foreach x [strap_centres $net M5] {
      for {set y $first} {$y < [rxeq_um [$die yMax]]} {set y [expr {$y + 5.4}]} {
        lappend points [format {["M5", %.3f, %.3f]} [rxeq_um $x] $y]
      }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
  }
} else {
  # Each bump is a 16 um pad over the M9 straps of its net, joined to every strap whose centre
  # lies under it. The sources are points every 1.6 um (the strap's width) along those straps.
  set pad 16.0
  foreach net {VDD VSS} shift {0 21.6} {
    set straps [strap_centres $net M9]
    set points {}
    for {set bx [expr {10.8 + $shift}]} {$bx < [rxeq_um [$die xMax]]} {set bx [expr {$bx + 43.2}]} {
      for {set by [expr {10.8 + $shift / 2}]} {$by < [rxeq_um [$die yMax]]} {set by [expr {$by + 43.2}]} {
        foreach x $straps {
          if {abs([rxeq_um $x] - $bx) > $pad / 2} continue
          for {set y [expr {$by - $pad / 2 + 0.8}]} {$y < $by + $pad / 2} {set y [expr {$y + 1.6}]} {
            if {$y < 0.8 || $y > [rxeq_um [$die yMax]] - 0.8} continue
            lappend points [format {["M9", %.3f, %.3f]} [rxeq_um $x] $y]
          }
        }
      }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
  }
}
# to a file: the tool's log breaks lines of more than 4,096 characters
set out [open [rxeq_env RXEQ_OUT] w]
foreach line $lines { puts $out $line }
close $out
