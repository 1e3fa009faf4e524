# Abstract of a routed level from 8_eco.odb and its extracted SPEF (the tile for the top, the top for the chip):
#   RXEQ_CORNER=SS|TT|FF  write_timing_model -> rxeq_tile_<corner>.lib
#   RXEQ_WRITE_LEF=1      write_abstract_lef -> rxeq_tile.lef
source [file join [file dirname [info script]] common.tcl]
source $rxeq_flow_dir/corners.tcl

# One corner a session: with several loaded, the fast model got the slow clock-to-output.
set corner [rxeq_env RXEQ_CORNER SS]
rxeq_read_libs $corner 0
read_db $rxeq_build/8_eco.odb
rxeq_set_rc

# write_timing_model would count a driving cell on the clock port into every arc
set ::rxeq_timing_model 1
set ::clock_tree_built 1
read_sdc $rxeq_sdc
set_propagated_clock [all_clocks]

if {[rxeq_env RXEQ_WRITE_LEF 0]} {
  write_abstract_lef -bloat_occupied_layers $rxeq_build/$rxeq_top.lef.tmp
  file rename -force $rxeq_build/$rxeq_top.lef.tmp $rxeq_build/$rxeq_top.lef
  puts "wrote $rxeq_build/$rxeq_top.lef"
} else {
  read_spef $rxeq_build/rxeq_tile.spef
  write_timing_model -library_name rxeq_tile_$corner -cell_name rxeq_tile $rxeq_build/rxeq_tile_$corner.lib.tmp
  file rename -force $rxeq_build/rxeq_tile_$corner.lib.tmp $rxeq_build/rxeq_tile_$corner.lib
  puts "wrote $rxeq_build/rxeq_tile_$corner.lib"
}
