# GDS (KLayout, def2gds.py) and the hand-off netlist and SPEF of a routed level.
# Reads <final>.odb (8_eco.odb unless RXEQ_FINAL_DB says otherwise) and <final>.spef beside it.
source [file join [file dirname [info script]] common.tcl]
set final [rxeq_env RXEQ_FINAL_DB $rxeq_build/8_eco.odb]
read_db $final
set def $rxeq_build/[file rootname [file tail $final]].def
write_def $def

# netlist without physical-only cells
set physical {}
foreach m [[ord::get_db] getLibs] {
  foreach master [$m getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $rxeq_build/$rxeq_top.v
file copy -force [file rootname $final].spef $rxeq_build/$rxeq_top.spef

set gds $rxeq_build/$rxeq_top.gds
set extra {}
if {$rxeq_level eq "top"} { set extra [list -rd macros=[rxeq_env RXEQ_TILE_DIR]/rxeq_tile.gds] }
exec klayout -zz -r $rxeq_flow_dir/def2gds.py -rd def=$def -rd out=$gds.tmp \
  -rd top=$rxeq_top -rd platform=$rxeq_platform {*}$extra >@ stdout 2>@ stderr
file rename -force $gds.tmp $gds
puts "wrote $gds, $rxeq_build/$rxeq_top.v, $rxeq_build/$rxeq_top.spef"
