# The tile's views for the top, from its placed database (build/tile/4_place.odb):
#   RXEQ_CORNER=SS|TT|FF  write_timing_model -> rxeq_tile_<corner>.lib (one corner per session:
#                         with several loaded, every view would get the slow clock-to-output)
#   RXEQ_WRITE_LEF=1      write_abstract_lef -> rxeq_tile.lef
# The SDC is the tile's func SDC without the driving cell on the clock port ('signoff help levels').
source [file join [file dirname [info script]] common.tcl]
set corner [rxeq_env RXEQ_CORNER SS]
rxeq_read_libs $corner 0
read_db $rxeq_build/4_place.odb
set ::rxeq_timing_model 1
read_sdc $rxeq_sdc
rxeq_set_rc
if {[rxeq_env RXEQ_WRITE_LEF 0]} {
  write_abstract_lef -bloat_occupied_layers $rxeq_build/rxeq_tile.lef.tmp
  file rename -force $rxeq_build/rxeq_tile.lef.tmp $rxeq_build/rxeq_tile.lef
  puts "wrote $rxeq_build/rxeq_tile.lef"
} else {
  estimate_parasitics -placement
  write_timing_model -library_name rxeq_tile_$corner -cell_name rxeq_tile $rxeq_build/rxeq_tile_$corner.lib.tmp
  file rename -force $rxeq_build/rxeq_tile_$corner.lib.tmp $rxeq_build/rxeq_tile_$corner.lib
  puts "wrote $rxeq_build/rxeq_tile_$corner.lib"
}
