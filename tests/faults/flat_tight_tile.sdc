# rxeq_tile.func.sdc with clk at 700 ps, for showing that flat timing fails on the tile alone
source [file join [file dirname [info script]] ../../constraints/rxeq_tile.func.sdc]
create_clock -name clk -period 700 [get_ports clk]
