# Stage 3: power grid. Reads 2_floorplan.odb, writes 3_pdn.odb.
# Tile: M1/M2 rails, M5 straps (the tile's supply pins, on M5 as the limits require).
# Top:  M1/M2 rails in the channels, bands, spine and west end, M5 straps there, sparse M6/M7
#       straps (the top's signals cross the tiles on M6/M7), and the mesh on M8/M9 with its pins
#       on M9. The tiles' M5 supply pins connect up to the M6 straps.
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
  define_pdn_grid -name top -voltage_domains CORE -pins {M9}
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # sparse over the tiles: M6 and M7 carry the top's signals there
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  # via spacing on ASAP7 above M6 ('signoff help closing')
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid top -layers {M7 M8}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
  # the tiles' M5 supply pins up to the top's M6 straps
  define_pdn_grid -name tiles -macro -cells rxeq_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid tiles -layers {M5 M6}
}
pdngen

rxeq_write_db $rxeq_build/3_pdn.odb
rxeq_image $rxeq_build/3_pdn.png
