# The top's power grid, sourced by flow/pdn.tcl: M1/M2 rails in the channels, bands, spine and
# west end, M5 straps there, M6/M7 straps (the top's signals cross the tiles on M6/M7), and a
# dense mesh on M8/M9 with its pins on M9. The tiles' M5 supply pins connect up to the M6 straps.
#
# Sizing. The tiles draw 236 of the top's 271 mW through the M5/M6 crossings over them. On the
# ECO database of commit ab3db41 the old grid (M6 every 10.8 um, M7 and 1.6 um M8/M9 straps
# every 21.6 um) read 9.1% static drop on VDD with each bump a 1.6 um point, and 4.5% with each
# a 16 um pad. M7 every 5.4 um, M8/M9 every 5.4 um and M6 every 5.4 um over the tiles read 1.55%
# on VDD and 1.65% on VSS, the worst points being the south row of tiles
# (runs/top_power_grid.rst). On the routed top of commit 1ad6af2 M7 held 39 mm of signal wire,
# about 2% of its tracks.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_offset 2.0
set m6_pitch 10.8
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 4.0
# M8/M9 carry no signals: 1.6 um straps with 1.1 um between the nets (wide-metal spacing 1.0 um)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# via spacing on ASAP7 above M6 ('signoff help closing')
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles. The core grid keeps 0.5 um from them, so that the spine's first and last rails get
# their via stacks (with 1.0 um they kept 9 of 93 and read 18.6% on VDD). Over each tile the
# core grid leaves M6 to a macro grid, whose straps come twice as often and on the core grid's
# lines, so that the tile's M5 pins are fed every 5.4 um. A macro grid measures its offset from
# the tile's edge, which differs between the south row (R0) and the mirrored north row (MX).
set block [ord::get_db_block]
set core_y [rxeq_um [[$block getCoreArea] yMin]]
foreach orient {R0 MX} {
  set tile_y ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_tile" && [$inst getOrient] eq $orient} {
      set tile_y [rxeq_um [[$inst getBBox] yMin]]
    }
  }
  set offset [expr {fmod($core_y + $m6_offset - $tile_y + 20 * $m6_pitch, $m6_pitch / 2)}]
  define_pdn_grid -name tiles_$orient -macro -cells rxeq_tile -orient $orient -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid tiles_$orient -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$m6_pitch / 2}] \
    -offset $offset
  add_pdn_connect -grid tiles_$orient -layers {M5 M6}
  add_pdn_connect -grid tiles_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
}
