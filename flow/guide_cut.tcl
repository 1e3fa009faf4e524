# Demand of the top's global route across vertical cuts, from the guides in a database (6_grt.odb):
#   RXEQ_CHECK_DB=<odb>  RXEQ_CUTS="150 290 450" (um)  openroad -no_init -exit flow/guide_cut.tcl
# For each cut and horizontal layer (M2, M4, M6): the nets whose guides cross the cut inside the
# spine (between the tile rows) and elsewhere, against the spine's tracks on that layer. A net
# counts once a layer and band, however many guide boxes it has there. A report, not a check: it
# prints figures and fails only when it cannot read them (no guides, no tiles, no spine).
proc rxeq_env_or_die {name} {
  if {![info exists ::env($name)]} { error "guide_cut: $name is not set" }
  return $::env($name)
}
set db_path [rxeq_env_or_die RXEQ_CHECK_DB]
set cuts [expr {[info exists ::env(RXEQ_CUTS)] ? $::env(RXEQ_CUTS) : "150 290 450"}]
read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the spine: between the highest top edge of the south row and the lowest bottom edge of the north row
set mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_top ""; set north_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  if {[$b yMax] <= $mid} {
    if {$south_top eq "" || [$b yMax] > $south_top} { set south_top [$b yMax] }
  } elseif {[$b yMin] >= $mid} {
    if {$north_bottom eq "" || [$b yMin] < $north_bottom} { set north_bottom [$b yMin] }
  }
}
if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top} {
  error "guide_cut: no spine between two rows of blocks in $db_path"
}
puts [format "guide_cut: %s, spine y = %.2f to %.2f um (%.2f um)" $db_path \
  [expr {1.0 * $south_top / $dbu}] [expr {1.0 * $north_bottom / $dbu}] [expr {1.0 * ($north_bottom - $south_top) / $dbu}]]

set layers {M2 M4 M6}
set counts [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set seen [dict create]
  foreach gd [$net getGuides] {
    incr guides
    set l [[$gd getLayer] getName]
    if {$l ni $layers} continue
    set b [$gd getBox]
    foreach x $cuts {
      set xc [expr {round($x * $dbu)}]
      if {[$b xMin] > $xc || [$b xMax] <= $xc} continue
      set band [expr {[$b yMin] >= $south_top && [$b yMax] <= $north_bottom ? "spine" : "other"}]
      dict set seen "$x $l $band" 1
    }
  }
  foreach key [dict keys $seen] { dict incr counts $key }
}
if {$guides == 0} { error "guide_cut: no global-route guides in $db_path" }
puts [format "%8s %-4s %12s %12s %10s %8s" "cut um" layer "nets spine" "nets other" "tracks" "spine %"]
foreach x $cuts {
  foreach l $layers {
    set pitch [[$tech findLayer $l] getPitch]
    set tracks [expr {($north_bottom - $south_top) / $pitch}]
    set s [expr {[dict exists $counts "$x $l spine"] ? [dict get $counts "$x $l spine"] : 0}]
    set o [expr {[dict exists $counts "$x $l other"] ? [dict get $counts "$x $l other"] : 0}]
    puts [format "%8s %-4s %12d %12d %10d %7.1f%%" $x $l $s $o $tracks [expr {100.0 * $s / $tracks}]]
  }
}
