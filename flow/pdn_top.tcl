# The top's power grid, sourced by flow/pdn.tcl: M1/M2 rails in the channels, bands, spine and
# west end, M5 straps there, sparse M6/M7 straps (the top's signals cross the tiles on M6/M7),
# and the mesh on M8/M9 with its pins on M9. The tiles' M5 supply pins connect up to the M6
# straps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# sparse over the tiles: M6 and M7 carry the top's signals there
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# via spacing on ASAP7 above M6 ('signoff help closing')
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
# The tiles' M5 supply pins connect up to the top's M6 straps. The core grid keeps 0.5 um from
# the tiles: with 1.0 um its edge lay 0.08 um from the spine's first rail (y = 81.0 um; the tiles
# end at 79.92 um) and from its last (106.92 um), and those two rails kept 9 of the 93 via stacks
# to M5 that every other rail of the spine has, so their rows were fed from the ends: 18.6% static
# drop on VDD at x = 390 um on the ECO's database of commit ab3db41 (runs/clean_signoff.rst).
define_pdn_grid -name tiles -macro -cells rxeq_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M6}
