# Stage 8: GDS of the routed tile. Reads 7_route.odb, writes rxeq_tile.gds (KLayout, def2gds.py).
source [file join [file dirname [info script]] common.tcl]
read_db $rxeq_build/7_route.odb
write_def $rxeq_build/7_route.def

set gds $rxeq_build/$rxeq_top.gds
exec klayout -zz -r $rxeq_flow_dir/def2gds.py -rd def=$rxeq_build/7_route.def -rd out=$gds.tmp \
  -rd top=$rxeq_top -rd platform=$rxeq_platform >@ stdout 2>@ stderr
file rename -force $gds.tmp $gds
puts "wrote $gds"
