Top power grid for the 2% share
===============================

The top's sign-off on the ECO database of commit ab3db41 read 18.6% static
drop on VDD and 6.2% on VSS, against the top's share of 2%. The worst rows
were the spine's first and last, which had lost their via stacks to the
core grid's 1.0 um keep-out around the tiles. Commit e16fd5a cut that
keep-out to 0.5 um. The rest of the grid still read 2.4 to 7% below the
supply, so the grid from the bumps down was studied before the next top
run.

How it was measured
-------------------

The grid of the signed-off database was removed and rebuilt by pdngen from
each candidate, with the cells, tiles and signal wires left in place. Each
candidate was then solved by OpenROAD's analyze_power_grid with the layer
resistances and the instance powers of that sign-off run (271 mW, of which
the sixteen tiles draw 236 mW). These figures are estimates for choosing
the grid. The sign-off's own ``ir`` check on the next routed top gives the
figure that counts.

Two things dominated. Each bump had been given to the sign-off as one
1.6 um point on the nearest M9 strap, so all of a bump's current entered
the mesh through one square of M9. A bump is a pad of about 16 um that
lands on every strap of its net below it. And the tiles' current entered
their M5 pins only where the top's sparse M6 straps crossed them, every
10.8 um.

Candidates (VDD unless noted; the worst point of the last three is a tile
of the south row):

================================================== ========= ========= ============
grid                                               bump      worst     mean drop
================================================== ========= ========= ============
as commit e16fd5a (M6 10.8, M7 21.6, M8/M9 21.6)   1.6 point 9.09%     29.0 mV
as commit e16fd5a                                  16 pad    4.54%     6.2 mV
M7 10.8, M8/M9 1.6 um every 5.4                    16 pad    2.44%     1.3 mV
as above, M6 5.4 everywhere                        16 pad    1.76%     0.7 mV
as above, M6 10.8, M7 5.4                          16 pad    2.15%     1.0 mV
M7 10.8, M8/M9 5.4, M6 5.4 over the tiles only     16 pad    1.80%     1.2 mV
  same, VSS                                        16 pad    1.95%     1.6 mV
M7 5.4, M8/M9 5.4, M6 5.4 over the tiles only      16 pad    **1.55%** 1.0 mV
  same, VSS                                        16 pad    **1.65%** 1.3 mV
================================================== ========= ========= ============

A first attempt to add the tiles' extra M6 straps in a macro grid, halfway
between the core grid's, read 2.76%. A macro grid with stripes takes the
area over the tile from the core grid, so the core grid's M6 straps there
were dropped and the count stayed the same. The macro grid now draws every
strap over the tile, every 5.4 um on the core grid's lines.

Result
------

Commit 74d2a06 keeps the last grid (``flow/pdn_top.tcl``): M7 every 5.4 um,
1.6 um M8 and M9 straps of each net every 5.4 um (1.1 um between the nets,
above the 1.0 um wide-metal spacing), and M6 every 5.4 um over the tiles
(one macro grid for each row, since the mirrored north row measures its
offset from its other edge). M7 held 39 mm of signal wire on the routed
top of commit 1ad6af2, about 2% of its tracks, so its extra straps cost
little. The over-tile M6 straps cost the top's horizontal wires over the
tiles about 7 more points of the M6 tracks there (14% in place of 7%).

The sign-off's feed points now model each bump as a 16 um pad: points
every 1.6 um along each M9 strap of its net under the pad
(``flow/power_sources.tcl``). The tile's feed points follow the top's M6
straps, every 5.4 um.

pdngen warns (PDN-0110) that 14 M6/M7 crossings at x = 435.73 um get no
via, where a VSS M7 strap overlaps the edge of tile 10's macro grid by
0.02 um. The strap has its vias everywhere else.

Not yet run: the sign-off's ``ir`` on a top built with this grid.
