# Stage 3: power grid. Reads 2_floorplan.odb, writes 3_pdn.odb.
# Tile: M1/M2 rails, M5 straps (the tile's supply pins, on M5 as the limits require).
# Top:  flow/pdn_top.tcl (a file of its own, so that the top's grid changes without the tile's
#       stages running again).
source [file join [file dirname [info script]] common.tcl]
rxeq_read_libs SS 0
read_db $rxeq_build/2_floorplan.odb

rxeq_global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$rxeq_level eq "tile"} {
  define_pdn_grid -name tile -voltage_domains CORE -pins {M5}
  add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  dict with rxeq_tile_m5 {
    add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid tile -layers {M1 M2}
  add_pdn_connect -grid tile -layers {M2 M5}
} else {
  source $rxeq_flow_dir/pdn_top.tcl
}
pdngen

# Tile: an M5 keep-out over the few tracks between a die edge and the outermost strap, where
# that gap is under 1 um. The tile of commit c9a008f kept one router violation there: a hold
# buffer on the west edge routed on the M5 track 60 nm from the first VSS strap (x = 0.372 um),
# a spacing that the router avoids beside every other strap, and the ECO's keep-out rounds did not
# move it. No signal pin lies in either gap (floorplan.tcl puts them clear of the straps).
if {$rxeq_level eq "tile"} {
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set die [$block getDieArea]
  set lo {}; set hi {}
  foreach name {VDD VSS} {
    foreach sw [[$block findNet $name] getSWires] {
      foreach box [$sw getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} continue
        if {$lo eq "" || [$box xMin] < $lo} { set lo [$box xMin] }
        if {$hi eq "" || [$box xMax] > $hi} { set hi [$box xMax] }
      }
    }
  }
  if {$lo eq ""} { error "pdn: no M5 strap in the tile" }
  set limit [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  foreach {x1 x2} [list [$die xMin] $lo $hi [$die xMax]] {
    if {$x2 - $x1 > 0 && $x2 - $x1 < $limit} {
      odb::dbObstruction_create $block $m5 $x1 [$die yMin] $x2 [$die yMax]
      puts [format "pdn: M5 keep-out x = %.3f to %.3f um, between the die edge and the outermost strap" \
        [rxeq_um $x1] [rxeq_um $x2]]
    }
  }
}

rxeq_write_db $rxeq_build/3_pdn.odb
rxeq_image $rxeq_build/3_pdn.png
