Top: a taller spine and padded cells for the detailed router
=============================================================

The top's first detailed route (``runs/top_route2.rst``) left 73,445
violations after its first pass, on M2 and M4 in the 20 um spine, where
the global router had been given every track (adjustment 0.0). With
headroom on the lower layers the global router could not clear its
overflow, so the spine held more east-west wiring than its tracks carry
once the cells' own pins are served.

Trial placements
----------------

Three trial tops were placed, given their clock tree and globally routed
(``/var/cache``, two threads each, commit 3d4adbe). They used stand-in
tile views written from the clean checkout's placed tile, since its routed
views were not ready: the same LEF as a routed tile, but timing models
without the tile's clock tree. The tile's clock pin then carries the load
of all 2,029 flops, so the trials' clock-tree and global-route timing is
meaningless (setup about -2 ns) and only their placement timing and
routing demand count. Every trial used layer adjustments of 0.30 on M2,
0.20 on M3 and 0.15 above, and resistance-aware layer assignment.

========= ======== ======== ============== =========================== ==============
trial     spine    padding  placement WNS  global-route iterations     overflow left
========= ======== ======== ============== =========================== ==============
v1        28 um    none     +9.9 ps        29 (two rounds of 15)       3
v2        28 um    1 site   +8.2 ps        15                          10
v3        20 um    1 site   -38.1 ps       over 41, stopped            not reached
========= ======== ======== ============== =========================== ==============

Padding is applied at legalization only (``set_placement_padding``); the
global placer does not read it, which is why v1 and v2 have the same
global placement. Even so the padded trial cleared its overflow within the
first round of iterations, while the unpadded one needed a second round.
The 20 um spine did not converge even with padding. The taller spine also
gave the LMS level integrators, the top's worst paths, room enough to meet
timing at placement (+9.9 against -38.1 ps).

Usage at the end of v2's global route (the whole die, tiles included)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1064837        242149           22.74%             0 /  0 /  0
    M3             1465680        162239           11.07%             0 /  0 /  0
    M4             1228439        353667           28.79%             1 /  0 /  1
    M5             1182379        188581           15.95%             0 /  0 /  0
    M6             1536532        296465           19.29%             1 /  0 /  9
    M7             2543097        128150            5.04%             0 /  0 /  0

The overflow left sits on M6 over the north tiles, one wire over in a few
gcells beside a power strap, which the detailed router can take.

Detailed route on the trial
---------------------------

A detailed route of v2 (five threads) ran its first pass in 1 h 45 min
(8 h 19 min of CPU) and left 28,643 violations, against 73,445 for the
20 um spine with no headroom::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    228      0    609      0    132      0     89      0
    EOL                  0   1207      0    186      0    331      0     25      0     23      0      3
    Metal Spacing        6    483      0    815      0    627      0     70      0    132      0     23
    Recheck             15   4205      0   3564      0   1642      0    924      0    706      0    258
    Short                0   1755     77    418     28   1027     35    350     26    379     20     43
    eolKeepOut           0   5485      0    682      0   1692      0    184      0    129      0      9

M2 still holds the most (13,100, of which 4,200 are rechecks).

Placement density
-----------------

At a density of 0.60 the top's cells fill the middle of the spine (from
column 2 to column 6) while the channels and the west end stay almost
empty. Two more trials (v4 and v5, three threads, the same stand-in views,
global route straight after placement with no clock tree) compared 0.45
with 0.60 on the 28 um spine with padding:

=========== ============== ============== ==================== ============
density     placement WNS  overflow left  M2 usage             M4 usage
=========== ============== ============== ==================== ============
0.60 (v5)   +8.2 ps        3              23.2%                29.1%
0.45 (v4)   -26.4 ps       7              25.2%                29.9%
=========== ============== ============== ==================== ============

At 0.45 the cells spread along the whole spine, but the longer wires
raised the global router's demand on M2 and the LMS integrators lost
35 ps, so the density stays at 0.60 (commit abc965e).

Change
------

Commit f9f40b8 sets ``TOP_SPINE = 28``, ``TOP_PADDING = 1`` and
``TOP_GRT_ADJUST = 0.30 0.20 0.15``, and commit c716c6f ends the top's
detailed route at iteration 30, as the tile's does. The die grows from 676.9 x 180.9 to
676.9 x 188.5 um (3.59:1), still about 4:1, and the tiles and channels are
unchanged.

Density 0.50 with the lockup-latch branch (trial, not taken)
------------------------------------------------------------

The clean top's detailed route converges slowly (``clean_signoff.rst``:
25,594 violations after the first pass), so the density was tried again
on the clean floorplan (``build/top/3_pdn.odb`` of commit abc965e) with
the clock stage of commit 96ce473 and the route stage's settings of commit
23fa7dd (three threads, ``/var/cache``):

================================== ============ ============ ============
                                   0.60         0.50         source
================================== ============ ============ ============
placement WNS at SS                +0.4 ps      +3.6 ps      4_place
4 x 4 um windows >= 50% full       262          73           4_place.odb
4 x 4 um windows >= 60% full       40           1            4_place.odb
clock stage, setup SS after repair -3.0 ps      -7.1 ps      5_cts (1)
second global route, setup SS      -5.8 ps      -17.6 ps     6_grt (1)
second global route, hold FF       +6.1 ps      +5.8 ps      6_grt (1)
second global route, spread SS     46.9 ps      54.1 ps      6_grt (1)
global route overflow              0            0            6_grt
================================== ============ ============ ============

(1) for 0.60, the lockup-latch trial of ``top_lockup_skew.rst``.

At 0.50 the middle of the spine holds far fewer full windows, and the
placement reads better. The detailed router's first pass on it (eight
threads) was at 12,605 violations at 40% of the die, 14,943 at 60% and
18,783 at 90%, against 12,088, 14,423 and 19,377 at the same points on
the clean run at 0.60, and ended with 24,197 (25,594 on the clean run,
24,377 on the global-route trial at 0.60); the run was then stopped:
spreading the cells does not ease the router, and costs 12 ps at global
route. The density stays at 0.60.
