# Wrong copy of the routed tile for the target checks: 40% of the standard cells swapped to SLVT,
# a signal strap on M6 and a supply strap on M8.
read_db $::env(RXEQ_GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && ![regexp {^(FILLER|TAPCELL|DECAP)} $name]} { lappend cells $inst }
}
set swapped 0
foreach inst [lrange $cells 0 [expr {int(0.4 * [llength $cells])}]] {
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"

set tech [ord::get_db_tech]
set signal [lsearch -inline -exact -index 1 [lmap net [$block getNets] { list $net [$net getSigType] }] SIGNAL]
odb::dbSBox_create [odb::dbSWire_create [lindex $signal 0] ROUTED] [$tech findLayer M6] 2000 2000 8000 2200 STRIPE
odb::dbSBox_create [odb::dbSWire_create [$block findNet VDD] ROUTED] [$tech findLayer M8] 2000 4000 8000 4400 STRIPE

write_db $::env(RXEQ_BAD_DB)
