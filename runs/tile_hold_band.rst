Tile: the band of hold buffers by the input pins
================================================

The routed tile of the clean checkout (commit 776eee5) keeps two M3
spacings between signal wires and the supply's via stacks under the M5
straps at its north-west corner (``signoff/pending``). This record looks
at the placement around them and at one trial to thin the band out.

Placement around the two violations
-----------------------------------

``build/tile/8_eco.odb``, cells within 1.5 um of each marker:

* (0.67, 66.96) um, next to the VDD strap at x = 0.564 to 0.684 um: the net
  of ``hold1751`` (a BUFx2 at the tile's west edge, 66.15 um up) to an
  XOR2 2 um east and 1.3 um north. The rows there are full from the edge
  cells at x = 0 to past x = 2.5 um: scan flops (SDFHx1), BUFx2 hold
  buffers, OA22 and XNOR2 cells, with no filler.
* (5.57, 67.77) um, next to the VSS strap at x = 5.556 to 5.676 um: the net of
  ``hold2881`` (at 9.2, 63.5 um) to ``hold1690`` (at 1.1, 72.1 um), a net
  between two hold buffers 8 um apart. Within the window are 15
  hold buffers among the digit registers of the look-ahead network, with
  fillers of one or two sites at most.

The clock stage's hold repair adds 2,124 BUFx2 hold buffers, most of them
in the band by the input pins on the north edge (``pictures/tile_route_map.png``).
The input budgets start at 0 ps for hold, so hold is the tile's job at
its pins (the tile's functional SDC, inputs from top registers). In 4 x 4 um windows of the
band above y = 57 um, the clock-tree database of commit 776eee5 has 25
windows at 90% or more of their area in cells, the fullest at 98%, and
80.1% on average over the band.

Trial: a site of padding on each side of the hold buffers (not kept)
--------------------------------------------------------------------

The clock stage was run again on the same placed tile
(``build/tile/4_place.odb`` of commit 776eee5) with
``set_placement_padding -left 1 -right 1`` on every ``hold*`` instance
before the last legalization (three threads, ``/var/cache``; with two
sites six cells found no legal place and the stage stopped):

=========================== ============= ============= =============== ============= ==========
clock stage                 setup SS      hold FF       band windows    fullest       band mean
                                                        >= 90%          window
=========================== ============= ============= =============== ============= ==========
commit 776eee5              +22.1 ps      +11.5 ps      25              98%           80.1%
hold buffers padded, 1 site +21.7 ps      +11.5 ps      9               93%           79.1%
=========================== ============= ============= =============== ============= ==========

The band thinned out, but the global route of the padded tile (same
settings as the route stage, 0.10 headroom on every layer) used 213,834
of 683,093 resources (31.3%) against 197,941 (29.0%) before and ended
with 100 overflows (M3 42, M5 39, M2 12, M4 7) where the tile of commit
776eee5 had none. Pushing the hold buffers apart lengthens their chains
from the pins; the padding was not kept. What is left to try is fewer
hold buffers on these paths (a delay cell in place of a chain of BUFx2
cells; the cells named ``*xp*``, which include the kit's hold buffers,
are not used now) or a grid without via stacks in the band.

Trial: the router's repair of supply vias (not kept)
----------------------------------------------------

``detailed_route -repair_pdn_vias M3`` removes supply vias that the
router's last check finds in violation. On a copy of ``8_eco.odb`` of
commit 776eee5 the nets of the two violations lost their wires and were
routed again for ten iterations with that option (three threads,
``/var/cache``). The net of ``hold1751`` found a clean route, the net of
``hold2881`` kept its spacing, and the repair split the VSS stack's V2
array at (5.566, 67.756) um into single cuts and removed one. A second
route of the result (twelve threads, three iterations) still reported
the same spacing: the VSS shape next to the wire is the stack's own M3
patch (5.571 to 5.661 um) and the V3 via's M3 enclosure, which the
removal of a V2 cut leaves in place. The M3 patches of the M2-to-M5
stacks, 92 nm wide on tracks of 36 nm, are what the tile's grid has to
change, or the band of hold buffers has to leave the router more room
beside them.

Trial: keep-outs at the supply shapes (taken into the ECO stage)
----------------------------------------------------------------

The two violations name the supply net and give the gap between the
wire and the stack's M3 patch: 9 nm at (5.562, 67.753) um and 15 nm at
(0.669, 66.943) um, where the M3 rule asks for 18 nm. On a copy of
``8_eco.odb`` of commit 776eee5 (three threads, ``/var/cache``) each
marker got an M3 obstruction over it and a margin around it, the nets of
the two violations lost their wires, the router ran ten iterations, and
the obstructions were removed:

=========== ======== ============================================== ======== ==========
round       margin   violations, iteration 0 to the last            minutes  left
=========== ======== ============================================== ======== ==========
1           54 nm    47, 36, 38, 19, 19, 3, 3, 2, 2, 2, 2           58       2 M3 spacings at two other stacks
2           36 nm    34, 24, 23, 8, 8, 4, 4, 1, 1, 0                48       none
=========== ======== ============================================== ======== ==========

Iteration 0 starts high because the obstructions also cover wires of
other nets that pass beside the stacks; the router moves them. Round 1
cleared both places, and the nets ``net1497`` and ``net1487`` then broke
the same rule at the next VDD and VSS stacks of the same straps, 0.5 um
to the north; round 2 gave those two a keep-out as well and ended clean.
The sign-off command's ``routing`` check on the result (``--only
routing``, three jobs, 214 s) found no violation: its only failure was
that nothing failed under the pending row. A wire that is legal beside
an obstruction is legal beside the smaller supply shape inside it, so
removing the keep-outs leaves the route clean.

The ECO stage now does this itself (``flow/eco.tcl``): from its second
rerouting round on, each violation between a signal net and a supply net
gets a keep-out of ``RXEQ_ECO_KEEPOUT`` (0.036 um) around its marker on
its layer, kept to the last round and removed before the database is
written. The tile has to run its ECO stage again for it, and the top then
its stages from the clock tree on.
