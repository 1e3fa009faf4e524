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

rxeq_write_db $rxeq_build/3_pdn.odb
rxeq_image $rxeq_build/3_pdn.png
