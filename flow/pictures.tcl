# Small layout pictures of a placed database for runs/pictures (headless)


set db_path $::env(RXEQ_PICTURE_DB)
set out $::env(RXEQ_PICTURE_OUT)
set width_px $::env(RXEQ_PICTURE_PX)

read_db $db_path
if {![info exists ::env(QT_QPA_PLATFORM)]} { set ::env(QT_QPA_PLATFORM) offscreen }

set block [ord::get_db_block]
set die [$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set long_um [expr {max([$die dx], [$die dy]) / double($units)}]
set resolution [expr {$long_um / $width_px}]

# Metals are hidden so that cells, pins and tiles show. RXEQ_PICTURE_HIDE replaces the list
# (empty for a routed picture).
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad}
if {[info exists ::env(RXEQ_PICTURE_HIDE)]} { set hidden $::env(RXEQ_PICTURE_HIDE) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $out
puts "picture: $out"
