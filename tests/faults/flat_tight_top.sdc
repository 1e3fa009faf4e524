# rxeq_top.func.sdc with clk at 700 ps, for showing that flat timing fails on the whole design
source [file join [file dirname [info script]] ../../constraints/rxeq_top.func.sdc]
create_clock -name clk -period 700 [get_ports clk]
