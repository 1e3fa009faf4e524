Tile: ground rail of row 0, hold margin, routing again
======================================================

Commit 9270724 (``make tile-views``, eight threads). The placement, clock
tree and routing of the tile ran again for three reasons found while
preparing the sign-off runs.

Ground rail of row 0
--------------------

A static IR run on the routed tile of commit bcb310c stopped on VSS::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (73.008um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

with 603 cells of row 0 listed as unconnected. The bottom rail lay on the
die edge, and pdngen left out its via stack to M5, because the stack would
have reached below the die. The top rail got its stack. These were also the
129 GRT-0041 warnings that the last record left open. The floorplan now
keeps half a row (0.27 um) between the die edge and the first and last
rails, which makes the tile 73.008 x 73.440 um. ``check_power_grid`` then
passes on both nets of the new grid.

Hold margin
-----------

Flat timing at the top can read hold inside a block a few ps worse than the
block alone, and the tile had kept only 2.3 ps at FF. The tile now repairs
hold with a 12 ps margin (5 ps before). This added 660 hold buffers
(3,383 buffers in all, 24,412 cells).

Global route
------------

With 0.40, 0.30 and 0.15 on M2, M3 and above, the global router spent 60
of its 100 extra iterations without clearing the overflow, and we stopped
it. Three trial routes of the clock-tree database with 30 extra iterations
each gave:

============================ ========== ============ ==========
adjustment M2 / M3 / upper   overflow   M2 usage     M4 usage
============================ ========== ============ ==========
0.10 / 0.10 / 0.10           0          50.2%        8.6%
0.20 / 0.15 / 0.10           1          51.3%        11.7%
0.30 / 0.25 / 0.15           1          n/a          n/a
============================ ========== ============ ==========

The one overflow sat in the same M3 gcell at (2.85, 66.69) um, below the
north-west pins, where the first window samples and coefficients enter. The
flow now uses 0.10 on every layer for the tile.

Detailed route
--------------

The lower adjustment left M2 crowded, and detailed routing took 80 min
instead of 23 (28 iterations: 9,080, 2,427, 2,029, 920 and then a long tail
of 2 violations before reaching 0). The result is clean::

    SUMMARY detailed route: 0 DRC violations
    SUMMARY SS  setup WNS    48.4 ps  TNS       0.0 ps   hold WNS    25.1 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   141.7 ps  TNS       0.0 ps   hold WNS     8.1 ps  TNS      0.0 ps
    SUMMARY SS  insertion delay mean 176.8 ps, min 167.2 ps, max 184.4 ps, spread 17.3 ps over 2029 registers
    SUMMARY FF  insertion delay mean 104.4 ps, min 95.8 ps, max 110.2 ps, spread 14.4 ps over 2029 registers
    SUMMARY std cell area 3290.0 um2, utilization 61.8%

The ECO stage (``flow/eco.tcl``) found no violation to mend and only
extracted the database again. The views for the top (LEF and one Liberty
model for each of SS, TT and FF) are now written from this routed
database with its SPEF, each corner in a session of its own.

============================== =========== =========== =========== ===========
figure                         placement   clock tree  global      detailed
                                                       route       route
============================== =========== =========== =========== ===========
setup WNS, SS                  +65.8 ps    +50.8 ps    +20.8 ps    +48.4 ps
setup WNS, FF                  n/a         +143.1 ps   +142.5 ps   +141.7 ps
hold WNS, SS                   -8.3 ps     +28.3 ps    +26.7 ps    +25.1 ps
hold WNS, FF                   n/a         +11.5 ps    +10.2 ps    +8.1 ps
insertion delay, SS            ideal       194.1 ps    200.3 ps    176.8 ps
register spread, SS            ideal       19.5 ps     21.6 ps     17.3 ps
cell area                      3,057 um2   3,290 um2   3,290 um2   3,290 um2
============================== =========== =========== =========== ===========

Open
----

* Detailed routing now takes 80 minutes. The crowding starts at the
  north-west pins; spreading the first window pins or keeping cells away
  from them would let the router use higher adjustments again. Not tried.
* While the top's stages were written, shared scripts (``scan_swap.tcl``,
  ``place.tcl``, ``corners.tcl``, ``route.tcl``) changed in parts that only
  the top runs. The tile's stage stamps were then rewritten by hand and its
  databases kept, instead of placing and routing the tile again. A clean
  build runs every stage with the committed scripts; it has not been run
  yet.
