Top: global route by wire resistance, repair on its estimate, routed ECO
========================================================================

Runs by hand on the placed top of the trunk trial (``build/h_top5``: the
placement of commit 27f0f78 and the clock stage of commit b930c8c, trunk at
twice the width and spacing with buffers at most 40 um apart), with the
tile views of commit 9270724. Six threads. Timing at SS and FF with the
functional SDC, 5% derate, on global-route parasitics unless said otherwise.

Cause of the miss at global route
---------------------------------

The worst paths at global route (-154.3 ps) were not the integrators any
more but long wires: one buffer of the timing-error detector drove its
wire for 222.6 ps, and the tiles' window inputs of columns 6 and 7, the
broadcast coefficients and the decision outputs missed by 50 to 150 ps.
The global router had put most of the top's wiring on M2 and M4 (21% and
25% of their resources used, M7 3%), lower layers of higher resistance.
``global_route -resistance_aware`` assigns layers by wire resistance. On
the same clock-tree database:

=============================== ============ ============ ============ ============
global route                    setup SS     hold SS      hold FF      spread SS
=============================== ============ ============ ============ ============
default layer assignment        -154.3 ps    -26.9 ps     -37.9 ps     159.3 ps
``-resistance_aware``           -31.3 ps     +7.7 ps      -2.3 ps      105.5 ps
=============================== ============ ============ ============ ============

The register spread, which the clock stage's M5 estimate put at 85 ps,
comes to 105.5 ps once the clock branches follow the same layer
assignment. The route stage now routes the top that way
(``TOP_GRT_RESISTANCE_AWARE = 1``, commit afcd75c).

Repair at global route
----------------------

The incremental global router had stopped the repair at global route with
GRT-0228 (``runs/top_route.rst``). The route stage now repairs on the first
global route's estimate, legalizes, and routes every net again from scratch
(``TOP_GRT_REPAIR = full``). On the first attempt, without the resistance-aware
assignment, ``repair_design`` alone took setup from -154.3 to -303.8 ps
(62 slew repairs on long wires) and the repair ended at -205.8 ps; that run
was stopped. With it (``build/h_top6/top/6_grt.timing.txt``)::

    after global route:
    SS  setup WNS   -31.3 ps  TNS    -426.8 ps   hold WNS     7.7 ps  TNS      0.0 ps
    FF  setup WNS   251.8 ps  TNS       0.0 ps   hold WNS    -2.3 ps  TNS     -2.3 ps
    after repair on the global-route estimate:
    SS  setup WNS    -3.6 ps  TNS      -3.6 ps   hold WNS    22.7 ps  TNS      0.0 ps
    FF  setup WNS   251.8 ps  TNS       0.0 ps   hold WNS     8.0 ps  TNS      0.0 ps
    after the second global route:
    SS  setup WNS    -7.3 ps  TNS     -39.5 ps   hold WNS    22.8 ps  TNS      0.0 ps
    FF  setup WNS   248.0 ps  TNS       0.0 ps   hold WNS     3.8 ps  TNS      0.0 ps
    SS  insertion delay mean 568.1 ps, min 529.4 ps, max 636.1 ps, spread 106.7 ps over 4156 registers

The repair resized 17 cells, added 39 buffers and 64 hold buffers. Both
global routes ended with 0 overflow; each took about 20 minutes.

Alignment on a trial global route: tried, not kept
--------------------------------------------------

The clock stage can also run a short global route (5 iterations) after its
alignment, measure each branch's mean arrival there, and add delay buffers
so that every branch would end on the latest one (``TOP_TRUNK_GRT_ITERATIONS``).
On the same placed top, with the resistance-aware assignment in both
routes, the trial showed the branches between 547.6 and 639.8 ps, the
latest being the level integrators' gate copy of column 3. After the
added buffers, the route stage's global route read a spread of 159.7 ps at
SS (setup -24.0 ps, hold -1.0 ps), against 105.5 ps without the step: the
delayed branches routed differently in the full route. The step is off by
default (commit 7613bfb).

Skew and hold by ECO
--------------------

The ECO stage (``flow/eco.tcl``, commit 7613bfb) now reads the routed
stage's extraction for each corner. On the top it groups every register by
the branch buffer or clock gate above it and gives the early groups delay
buffers until the spread over the top's and the tiles' registers is within
100 ps less 15 ps, then repairs hold; only new and resized cells move, and
their nets are routed again. The grouping and the buffer insertion ran on
the global-route database above; the stage has not yet run on a routed top.

To exercise the hold repair on a routed database, a copy of the stage
whose trigger was raised to 20 ps ran on the routed tile of commit
9270724 (``/tmp``, three threads, hold margin 20 ps). The repair inserted
1,287 hold buffers, and the placer moved only those (1,287 cells, 2.3 um
on average, 14.7 um at most) with every other cell locked. The detailed
route then stopped on DRT-1231 (``Pin digit_one[25]$_DFF_P_/SE does not
have access point``), as an earlier ECO on the tile had. The stage now
keeps the router's messages, takes the wires off the named pin's net and
runs the router again, up to five times (commit 7815d42). Its first run
stopped again, since it looked the instance up without the backslashes
that the database keeps in bracketed names (``digit_one\[25\]$_DFF_P_``);
commit 2c32b86 looks up the name as printed. That run was still going at
the time of this record.

Detailed route
--------------

The detailed route of ``build/h_top6`` ran from that database
(``RXEQ_ROUTE_START=grt``), first on six threads, then again on twelve.
Its first pass took 56 minutes on twelve threads and left 73,445
violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1133      0   1259      0    452      0    176      0
    EOL                  0   3707      0    755      0   1315      0    152      0    164      0     15
    Metal Spacing       27   2222      0   1807      0   2012      0    235      0    521      0    118
    Recheck             15   2809      0   1567      0    515      0    399      0    337      0     78
    Short                0  14803    329   1574     28   5699     71    625     70   2007     38     52
    eolKeepOut           0  14353      0   2805      0   7346      0    912      0    893      0     46

The tile, with its layer adjustment of 0.10, leaves about 9,000 after its
first pass and takes about 80 minutes in all on eight threads. The top's
global route had every track of every layer (adjustment 0.0), and its
violations sit on M2 and M4 in the spine, where the top's 35,000 cells
stand. We stopped the route in its second pass: at that rate it could not
have reached GDS and sign-off in the session.

Two trials on the same repaired database give the global route more
headroom (adjustments on M2, M3, M4 and above): 0.30, 0.20, 0.15 and
0.50, 0.30, 0.25 (``build/h_drt``, five threads each). With 0.0 the
router cleared its overflow within 11 extra iterations. In both trials
overflow was left after all 15 extra iterations, and the router started
its 15 iterations over again, three times in the first trial (about an
hour) and twice in the second by the time of this record. This points at
too few tracks in the spine for the wiring that the top puts into it,
rather than too little spacing between wires; the trials' final
congestion reports will show where.

Horizontal layers carry the spine's traffic: the top's broadcasts,
windows and decisions run east to west, on M2, M4 and M6 (M8 carries the
power grid). The spine is 20 um high, 555 tracks on M2, 416 on M4 and 312 on M6, and the
top's own cells sit in it at about half their area. Taking demand out of
the spine is a floorplan change (a taller spine, or wiring over the tiles
on M6, which is 16% used), and needs a new top placement; it is the next
step for the top's detailed route. The trials' first detailed pass is
running and follows here.

Open
----

* The top's detailed route: its run time decides whether a clean
  ``make signoff`` fits in a session.
* The ECO stage's skew and hold steps have not yet run on a routed top.
* The clean ``make signoff`` started at commit 6c009c8 would have routed
  the top without the resistance-aware assignment and without repair at
  global route, since it began before these changes; it was stopped in the
  tile's detailed route (``runs/clean_signoff.rst``).
