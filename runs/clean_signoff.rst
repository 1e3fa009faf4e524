Clean ``make signoff`` runs
===========================

Each run starts from a fresh clone with an empty ``build/``, as the issue
for the first full pass asks.

Commit 6c009c8, stopped in the tile's detailed route
----------------------------------------------------

Started with ``make -j2 signoff`` on eight threads (``SIGNOFF_J=6``). Both
syntheses ran side by side (tile and top netlists in about 3 minutes);
the tile reached its clock tree 8 minutes in and its global route 12
minutes in::

    GRT SS  setup WNS     8.8 ps  TNS       0.0 ps   hold WNS    26.7 ps  TNS      0.0 ps
    GRT FF  setup WNS   143.3 ps  TNS       0.0 ps   hold WNS    10.3 ps  TNS      0.0 ps

Its detailed route went from 9,043 violations after the first pass to 16
at iteration 21 and 2 from iteration 32 on, then sat in iteration 43 for
28 minutes with no progress in its log (the tile of commit 9270724 had
been clean at iteration 27). At 2 h 23 min the run was stopped: the top's
detailed route alone takes about two hours, so the run could not have
finished in the session.

Changes that followed from it:

* The tile's detailed route ends at iteration 30 (``TILE_DRT_END_ITER``);
  the ECO stage routes the nets of any violation left again (commit
  f238c69).
* ``make signoff`` runs in two phases, so that under ``make -j2`` the
  tile's sign-off and own checks (``make signoff-tile``) run while the top
  is built (commit ad9df4e).
* The top's route stage changed after this run started (global route by
  wire resistance, repair on its estimate, ECO for skew and hold;
  ``runs/top_route2.rst``), so the top of this run would have been routed
  the old way in any case.

Commit ad9df4e, the tile's phase
--------------------------------

``make signoff-tile`` from a fresh clone on three threads
(``SIGNOFF_J=3``), beside the detailed route of the rehearsal top and the
global-route trials. The tile took 2 h 38 min from the clone to its views
(synthesis to clock tree in 10 minutes; the rest mostly detailed route on
three threads, clean after iteration 27, within the new limit of 30).
``build/tile/8_eco.timing.txt`` of that run::

    nets of the router's violations: 0
    detailed route after the ECO: 0 DRC violations
    extracted parasitics (OpenRCX):
    SS  setup WNS    20.0 ps  TNS       0.0 ps   hold WNS    26.6 ps  TNS      0.0 ps
    FF  setup WNS   145.3 ps  TNS       0.0 ps   hold WNS     9.9 ps  TNS      0.0 ps
    SS  insertion delay mean 176.0 ps, min 166.0 ps, max 182.5 ps, spread 16.4 ps over 2029 registers
    standard cells (no taps, no fill) 24414, buffers 3385
    SLVT 1484 (6.1%)
    std cell area 3290.2 um2, utilization 61.8%

Setup at SS is 28 ps less than the tile of commit 9270724 (+48.4 ps), on
a path from ``la_entry[0]``, one of the two inputs that now get an input
buffer in the clock-tree stage. The tile's phase of ``flow/signoff.sh``
(signoff run, scan shift, four-state run, targets, fault checks) was
running at the time of this record.

Commits 776eee5 (tile) and abc965e (top)
----------------------------------------

The build folder did not survive into this session, so the tile was built
again from a fresh clone on eight threads (``make -j2 tile-views
top-synth``). The clone was restarted twice in the tile's early stages, to
take the top's padding setting (commit 3d4adbe) and the ECO stage's setup
repair (commit 9f26efb), and once in its ECO stage, to take the ECO's
rerouting rounds (commit 776eee5); each restart kept the stages whose
inputs had not changed. Later commits touched only the top's settings,
so the tile's stages stood. Times on eight threads: synthesis of both
levels 2 min, floorplan to placement 4 min, clock tree 2 min, detailed
route 1 h 46 min, ECO 1 h 26 min, GDS and views 2 min.

The detailed route went from 9,043 violations after its first pass
to 3 at iteration 30, all M3 spacings between signal nets and the
supply's via stacks near the north-west corner. The ECO stage routed
their three nets again and left two, then ran two more rounds of ten
iterations on the two nets left, which kept the same two places
(``build/tile/8_eco.timing.txt``)::

    ECO route, round 1: 2 DRC violations
    ECO route, round 2: 4 DRC violations
    ECO route, round 3: 6 DRC violations
    extracted parasitics (OpenRCX):
    SS  setup WNS    21.0 ps  TNS       0.0 ps   hold WNS    26.3 ps  TNS      0.0 ps
    FF  setup WNS   145.1 ps  TNS       0.0 ps   hold WNS     7.8 ps  TNS      0.0 ps
    SS  insertion delay mean 176.7 ps, min 165.7 ps, max 184.0 ps, spread 18.3 ps over 2029 registers

A wider rip-up was tried by hand on a copy of ``8_eco.odb`` (three
threads, ``/var/cache``): every net of every cell within 3 um of the two
places, 559 nets, lost its wires and was routed again for 20 iterations.
That left 13 violations, 9 of them again M3 spacings between signal
wires and VDD via stacks under the M5 straps (at x = 5.85 and 11.04 um),
so the fault lies in how the router meets those stacks in the crowded
north band, not in the two nets.

The two nets belong to hold buffers by the input pins
(``hold1751``, ``hold2881``), in the densest corner of the tile's hold
buffers. The tile's sign-off phase (``SIGNOFF_J=3``) then gave::

    FAIL  routing      5 of 6 items passed, 382 s
            fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VDD and net1751 at 0.677 66.960 um, VSS and net2881 at 5.566 67.770 um
    PASS  drc          3 of 3 items passed, 1209 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.023117, recorded as 0.048443 (within 0.0171)
    SIGNOFF FAIL rxeq_tile (not signed off): 24 passed; failed: routing, record; ...

Every other check passed, electrical among them now that ``la_entry[0]``
and ``[2]`` have their input buffers, and static IR drop read 0.90% on
VDD. The record held the figures of the tile of commit 9270724, and was
written again from this build (``signoff run --record``, commit ef31bd4).
With that record and the routing row in ``signoff/pending``, the tile's
phase (``flow/signoff.sh tile``) ran again::

    OPEN  routing      5 of 6 items passed, 523 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN rxeq_tile (not signed off): 25 passed; open: routing; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The first top clock-tree run of this clone stopped at once: the ECO
summary now gives the tile's insertion delay twice (routed stage and after
the ECO), and the Makefile passed both to the top. Commit 3561b61 takes
the last one, and the top was started again from its placement
(``make handoff``), setup +0.4 ps at SS at placement.

The clock stage of that top (``build/top/5_cts.log``)::

    SS  setup WNS    -4.2 ps  TNS      -4.8 ps   hold WNS    23.2 ps  TNS      0.0 ps
    FF  setup WNS   235.7 ps  TNS       0.0 ps   hold WNS     5.8 ps  TNS      0.0 ps
    SS  insertion delay mean 554.0 ps, min 540.7 ps, max 627.1 ps, spread 86.3 ps over 4156 registers
    standard cells (no taps, no fill) 34518, buffers 7462

The register spread on the clock stage's estimate is 86.3 ps at SS, against
101.3 ps for the 28 um spine's clock stage in the last session and 106.7
ps at global route on the 20 um spine.

Its first global route (``TOP_GRT_ADJUST = 0.30 0.20 0.15``) ended with 14
overflowing gcells after 15 iterations (8 on M6, 4 on M4, 2 on M2) and
-206.6 ps of setup at SS, below the stage's floor of -200 ps, so the stage
stopped before its repair::

    GRT SS  setup WNS  -206.6 ps  TNS  -22654.0 ps   hold WNS   -23.2 ps  TNS    -35.5 ps
    GRT FF  setup WNS   127.1 ps  TNS       0.0 ps   hold WNS   -37.7 ps  TNS   -221.6 ps

The worst paths are a few control nets that fan out across the spine
with weak drivers, not the LMS integrators: the PAM8 tag of the decision
packer into ``dec_data`` (61 endpoints; an INVx4 driving 58 fF at a slew of
311 ps, -206.6 ps), the prefix network's block entries into the
``la_entry`` registers (-173 ps, 11 endpoints) and the window's valid bit
into the history and the tiles' windows (-120 ps, 63 endpoints). The
repair at global route is there for such nets, so the floor went to -300
ps (commit eed26d2) and the route stage ran again.

The repair on the global-route estimate took setup from -206.6 ps to
-144.4 ps (29 endpoints left, TNS -1,650.8 ps; 92 buffers for 86 slew
violations, 123 buffers and 688 resized cells for setup). What is left is
the head of the next word (review finding O2): the window's valid bit in
the spine of column 3 to the windows of tile 15, about 650 um east. On the
first global route that path reads::

     1   24.3   40.3   97.3 1082.8 v place9713/Y (BUFx6f_ASAP7_75t_SL)
     1   22.5   43.6   83.0 1165.8 v place9712/Y (BUFx6f_ASAP7_75t_SL)
     1   19.4   24.8   59.2 1225.0 v place9711/Y (BUFx6f_ASAP7_75t_SL)
     1   22.9   30.2   79.8 1304.7 v place9710/Y (BUFx6f_ASAP7_75t_SL)
               128.6   41.5 1346.2 v g_tile[15].u_tile/win_data[106] (rxeq_tile)
                            -145.6   slack (VIOLATED)

Two things add up. Each buffered stage of the head wire takes 60 to 100
ps, slower than the 45 to 60 ps per 100 um that the plan counted on M6
and M7, which points at lower layers for these nets under the new layer
headroom (on the 20 um spine with no headroom the same path was within
7.3 ps). And the launching register is clocked at 665.7 ps, deep in
column 3's spine branch (1,020 registers, three buffer levels below the
branch), while tile 15's registers are clocked at about 536 ps (its pin at
359.8 ps plus the tile's 176.7 ps), so the path loses about 130 ps to
skew. The next steps for the top are an early branch for the window's
head registers, within the 100 ps skew target, and routing priority for
the head nets on M6 and M7.

An early sign-off run on the top's placement (``signoff run
signoff/rxeq_top.toml --early build/top/4_place.odb``) passed its taps
(31,183 cells on tapped rows), constraints, exceptions and SDC checks.

After the repair the stage legalized and routed every net again. That
second global route read much worse, on the data paths and on the clock
(``build/top/7_route.log``)::

    SUMMARY after the second global route:
    SUMMARY SS  setup WNS  -229.9 ps  TNS  -27953.0 ps   hold WNS   -47.9 ps  TNS   -117.1 ps
    SUMMARY FF  setup WNS     1.9 ps  TNS       0.0 ps   hold WNS   -42.7 ps  TNS  -5094.2 ps
    SUMMARY SS  insertion delay mean 637.5 ps, min 550.7 ps, max 743.5 ps, spread 192.8 ps over 4156 registers
    SUMMARY standard cells (no taps, no fill) 34940, buffers 7884

The register spread grew from 86.3 ps on the clock stage's estimate to
192.8 ps, and the mean insertion delay from 554.0 to 637.5 ps: the clock
nets below the column branches, which may use M4 to M7, took slower
routes under the new layer headroom. On the 20 um spine with no headroom
the same stage ended at -7.3 ps and 106.7 ps. A detailed route from
there could not give a top to sign off, so the run was stopped as its
detailed route began. The layer headroom that eases the detailed router
costs the top's clock and long nets their upper layers; the next top run
needs the clock below the branches and the head nets held on M6 and M7
before the headroom can stay.

Global-route trials on the clock-tree database of this top
----------------------------------------------------------

The same ``build/top/5_cts.odb`` was routed globally four ways (three
threads each, no repair, ``/var/cache``), to find what cost the long nets
and the clock their speed: the layer headroom above M3, or the clock's
layers (M4 to M7, or M6 and M7 alone):

=================== ================ ============ =========== =========== ============= ==========
M2 / M3 / M4-M7     clock layers     iterations   overflow    setup SS    hold FF       spread SS
=================== ================ ============ =========== =========== ============= ==========
0.30 / 0.20 / 0.15  M4 to M7         15           14          -206.6 ps   -37.7 ps      not written
0.30 / 0.20 / 0.0   M4 to M7         8            0           -7.4 ps     +4.1 ps       106.6 ps
0.30 / 0.20 / 0.0   M6 and M7        6            0           -7.6 ps     +5.2 ps       106.6 ps
=================== ================ ============ =========== =========== ============= ==========

The first row is the clean run's own first global route; the trial with
headroom above M3 and the clock on M6 and M7 was stopped once the others
had shown the cause. Headroom above M3 is what pushed the long nets down,
and the clock's layers make no difference, so ``TOP_GRT_ADJUST``
becomes ``0.30 0.20 0.0``. M2 then uses 21.2% of its tracks (24.6% with
the headroom above) and the global router clears its overflow in 8
iterations. The spread of 106.6 ps is for the ECO stage's skew step.

A first detailed pass on that global route (twelve threads) took 49
minutes and left 24,377 violations (28,643 on the padded trial with
headroom above M3, 73,445 on the 20 um spine), then was stopped::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    367      0    776      0    183      0     72      0
    EOL                  0      0   1087      0    134      0    419      0     41      0     63      0      1
    Metal Spacing        7      0    428      0    649      0    931      0     97      0    189      0     28
    Recheck             10      0   2605      0   1618      0    786      0    307      0    141      0     20
    Short                0      2   1562     30    234     30   1770     45    483     28    754     15     15
    eolKeepOut           0      0   5091      0    505      0   2279      0    245      0    324      0      6

M2 end-of-line keep-outs (5,091) and M4 (2,279 keep-outs, 1,770 shorts)
hold most of them.

Commit 23fa7dd, the top's route stage
-------------------------------------

The same clone, brought to commit 23fa7dd (no headroom above M3 at global
route, one ECO rerouting round on the top), ran ``make top-gds`` on twelve
threads from the top's clock stage on. The clock stage read as before
(setup -4.2 ps at SS, hold +5.8 ps at FF, spread 86.3 ps). The route
stage (``build/top/7_route.log``)::

    GRT after global route:
    GRT SS  setup WNS    -7.4 ps  TNS     -33.1 ps   hold WNS    20.5 ps  TNS      0.0 ps
    GRT FF  setup WNS   238.8 ps  TNS       0.0 ps   hold WNS     4.1 ps  TNS      0.0 ps
    SUMMARY after repair on the global-route estimate:
    SUMMARY SS  setup WNS     1.6 ps  TNS       0.0 ps   hold WNS    25.7 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   238.8 ps  TNS       0.0 ps   hold WNS     8.0 ps  TNS      0.0 ps
    SUMMARY after the second global route:
    SUMMARY SS  setup WNS    -3.5 ps  TNS      -5.7 ps   hold WNS    22.5 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   244.3 ps  TNS       0.0 ps   hold WNS     3.5 ps  TNS      0.0 ps
    SUMMARY SS  insertion delay mean 554.7 ps, min 520.3 ps, max 626.7 ps, spread 106.5 ps over 4156 registers

Both global routes ended with no overflow (10 min 36 s and 12 min 57 s;
11.9% of the resources used). The register spread of 106.5 ps comes from
the scan lockup latches' falling edge (``top_lockup_skew.rst``), whose fix
came after this run. The detailed route, iteration by iteration:

========= ============= ============
iteration violations    minutes
========= ============= ============
0         25,594        52
1         8,420         68
2         7,598         29
3         1,400         21
4         654           11
5         354           10
6         223           10
7         151           6
8         124           9
9         121           11
10        70            11
11        57            about 8
========= ============= ============

Iteration 0 left 19,881 violations in its workers and 25,594 once the
whole die was checked, as on the global-route trial of commit 9566758
(24,377). From iteration 3 to 7 the count falls by about half each
iteration. From iteration 8 on the last hundred or so sit in a few
workers that run nearly alone (11 minutes of wall time for 16 to 19
minutes of processor time on twelve threads), on M2 and M3 (iteration 9:
27 M2 shorts, 21 M2 and 15 M3 end-of-line keep-outs, 13 M3 spacings).
At this pace the eighteen iterations left would take about three hours
more, and the ECO stage and the sign-off could not follow in the
session, so the run was stopped during iteration 12, 5 h 8 min after
the clock stage began. Its database was not written; the next top run
starts from the clock stage of commit 96ce473 in any case, and its route
stage ends at iteration 7 (``TOP_DRT_END_ITER``).

The scripts after the route stage had not yet run on a top of this
floorplan, so they ran by hand on the database of a global-route trial of
the clean top (``6_grt.odb`` of the trial with no headroom above M3, no
detailed wires, no top SPEF), with the routed tile of commit 776eee5
(``/var/cache``, two threads):

* ``flow/gds.tcl``: the top's GDS with the tile's GDS (134 child cells)
  and the netlist;
* ``flow/abstract.tcl`` with ``RXEQ_WRITE_LEF=1``: the top's LEF;
* ``tb/scan_shift.sh top`` on that netlist and the tile's: all nine chains
  shift (4,087 to 5,354 elements in the clk chains, 446 in the pclk
  chain; 37,048 scan flops, none on no chain or on two), PASS in 204 s;
* ``flow/flat_timing.tcl`` with ``RXEQ_FLAT_TOP_SPEF=none``: all four
  sessions ran to a verdict in 47 minutes (one job, two threads). With no
  parasitics on the top's wires the figures only show that the script
  reads this top: hold -27.7 ps at SS and -24.1 ps at FF, core skew
  118.9 ps at SS (37.6 ps at FF).

Commit 6751a87, the top's route stage
-------------------------------------

The clean clone's top, with its clock stage of commit a312efd (lockup
latches on their own branch), ran its route stage at commit 6751a87
(twelve threads, ``make top-route``; later commits up to 6751a87 changed
documents only). The stage took 3 h 15 min: 22 minutes for the global
routes and their repair, 2 h 49 min for iterations 0 to 7 of the
detailed route (``TOP_DRT_END_ITER``)::

    SUMMARY after global route:
    SUMMARY SS  setup WNS    -8.9 ps  TNS     -45.4 ps   hold WNS    18.7 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   215.4 ps  TNS       0.0 ps   hold WNS     3.9 ps  TNS      0.0 ps
    SUMMARY after the second global route:
    SUMMARY SS  setup WNS    -5.8 ps  TNS     -19.2 ps   hold WNS    21.6 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   225.5 ps  TNS       0.0 ps   hold WNS     6.1 ps  TNS      0.0 ps
    SUMMARY SS  insertion delay mean 554.9 ps, min 523.9 ps, max 570.9 ps, spread 46.9 ps over 4156 registers
    SUMMARY detailed route: 294 DRC violations
    SUMMARY extracted parasitics (OpenRCX):
    SUMMARY SS  setup WNS   -65.7 ps  TNS   -5337.3 ps   hold WNS    -3.1 ps  TNS     -3.1 ps
    SUMMARY FF  setup WNS   216.2 ps  TNS       0.0 ps   hold WNS    -9.6 ps  TNS    -10.2 ps
    SUMMARY SS  insertion delay mean 566.7 ps, min 523.3 ps, max 587.2 ps, spread 63.9 ps over 4156 registers

Both global routes ended with no overflow (11.9% of the resources). The
detailed route, iteration by iteration:

========= ============= ============
iteration violations    minutes
========= ============= ============
0         26,276        36
1         9,262         49
2         8,267         28
3         1,607         22
4         678           11
5         520           10
6         331           7
7         294           7
========= ============= ============

The 294 left are 97 shorts, 101 end-of-line keep-outs, 47 spacings, 25
end-of-line spacings and 14 cut spacings, 139 of them on M2, 73 on M4
and 55 on M3.

Setup is 60 ps worse on the extracted wires than on the second global
route's estimate. The worst path runs from ``u_prefix.word_pam8`` to
``la_entry[18]`` (launch on the branch of column 4, capture on that of
column 2, 82 ps apart at SS with the 5% derate): a BUFx6f driving ten
loads over 46.6 fF takes 193 ps to the next gate's output. The global
route's per-layer resistance and capacitance (the platform's
``setRC.tcl``) underestimate these long nets against OpenRCX; this is
open (below).

ECO trial on the routed top (not finished)
------------------------------------------

``flow/eco.tcl`` of the clone stopped twice on this database, and both
causes are fixed in commit c9487e6:

* its setup repair stopped with RSZ-0074 (a net's global route reached
  1 of its 2 pins) when the resizer buffered a net of the routed top;
  setup is now repaired there by sizing, threshold swaps and pin swaps
  only;
* its incremental global route stopped with GRT-0116 (congestion); the
  top's route stage allows congestion and leaves it to the detailed
  router, and the ECO stage now does the same.

With both fixes, by hand on a copy (twelve threads, ``/var/cache``), the
resizer took setup at SS from -65.7 to -13.1 ps by its own estimate
(152 cells resized, 89 of them to a faster threshold, 12 pin swaps; two
endpoints left, the worst into ``g_tile[15].u_tile/win_data[102]``, the
head path of finding O2), and hold at FF from -9.6 to +8.0 ps with 56
delay buffers. The legalization moved 197 cells by at most 2.4 um. The
detailed route that follows stopped once with DRT-1231 (a scan-enable
pin without access point), which the stage handles by routing that net
again, and then took more than 21 minutes for 60% of its first
iteration, with 4,911 violations at that point: an ECO's detailed route
on this top costs about as much as the route stage's own. It was stopped
so that the session could run the sign-off on the routed database
instead (below).

First sign-off of the routed top (trial, commit e793f5d's configuration)
------------------------------------------------------------------------

``flow/signoff.sh top`` ran in a scratch copy of the repository
(``/var/cache``; eight signoff jobs, two threads for the own checks) on
the route stage's database of commit 6751a87 as it stands, without the
ECO stage (``8_eco.odb`` linked to ``7_route.odb``, its GDS written by
``flow/gds.tcl``), with the tile of commit 776eee5 and its sign-off phase
of commit 23fa7dd. The signoff command took 70 minutes. Every check ran
to a verdict: **SIGNOFF FAIL**, 16 checks pass, `levels` open (the tile
is OPEN), and these fail:

* ``slack``: setup -65.7 ps at SS (245 endpoints, the ``la_entry`` path
  above); hold -3.1 ps at SS and -9.6 ps at FF into
  ``u_window.hist_data[54]`` (1 to 3 endpoints), in both modes. These are
  the route stage's figures before the ECO's repair.
* ``clocks``: port skew of ``clk`` 43.4 ps against 42.7 ps (4 of 333
  port registers).
* ``electrical``: 103 to 135 pins over the 320 ps slew limit in each
  corner, worst on ``place12288/A`` (470 ps at SS) and the scan enables
  of ``u_broadcast.level_q``.
* ``grid`` and ``ir``: 304 supply pins of the clock trunk's cells
  (``clk_tap_*``, ``clk_branch_*``, ``clk_trunk_*``) are on no supply
  net, so the IR check cannot count their current and stops. The route
  stage runs ``global_connect`` before it writes its database, so the
  cause lies with how these cells are placed or connected; open.
* ``routing`` (the router's 294 violations), ``drc`` (on 259 of the
  die's 1,292 windows: M4 and M5 spacings, M4 bends, V4 and V5 spacings
  in the same area near x = 293 um) and ``lvs`` (49 shorts, on the same
  nets).
* ``structure``: 14 constant outputs (``apb_rdata`` bits) and 21 unread
  inputs (``apb_wdata`` bits) that the top's configuration does not
  list under ``[[allow]]``.
* ``equiv`` and ``rtl``: 8 tile ``scan_in`` inputs differ from the
  synthesised netlist and the RTL (the stitched chains feed them), and
  32 of 4,615 registers' next states are undecided in the RTL proof.
* ``record``: ``runs/signoff.csv`` has no top row yet.

The own checks: ``scan_top`` passes (all nine chains shift on the routed
netlist, 155 s); ``flat_timing`` fails in all four sessions (func SS:
setup -66.2 ps, hold -3.9 ps, core skew 64.2 ps; func FF: hold -9.9 ps,
core skew 42.6 ps; shift: hold -3.9 and -9.9 ps); ``targets_top`` fails
two items (the sixteen tiles lie off the site and row-pair grid, at
y = 6.75 um, and the same 304 unconnected supply pins); ``ir_sum`` fails
since the top's IR check stopped.

Fixes from the sign-off trial (commits 32b6ded to a6079fa)
----------------------------------------------------------

Each miss of the trial above was traced to its cause and fixed in the
flow or the configuration, and each fix was tried on a copy of the
route stage's database of commit 6751a87 (``/var/cache``, two to four
threads), except the implementation constraints, which were tried on the
clean top's placement:

* ``grid`` and ``ir``: the trunk's cells are held with dont_touch against
  repair, and ``global_connect`` passes over cells held so. The clock
  stage now ties their supply pins before holding them
  (``flow/clock_trunk.tcl``), and the ECO stage ties any supply pin left
  on no net before it writes its database. On the copy the loop tied all
  304 pins and left none.
* ``structure``: the configuration lists the 14 read-data bits that read
  0 at every address and the 21 write-data bits above every field, with
  the register map as the reason. The sign-off ``structure`` check on the
  trial's database then passed, 7 of 7 items (55 s).
* ``equiv`` and ``rtl``: each tile's ``scan_in`` reaches only the SI pin
  of the tile's first scan flop, so in functional mode it is held at 0
  in both netlists (``[[inserted]]``, ``"rxeq_tile/scan_in" = 0``).
  ``equiv`` then passed, 6 of 6 items (57 s). Holding the lockup latches'
  clock pins open instead left the 8 inputs different, and naming the
  tile pins under ``ports`` is refused (only ports of the top may be
  named there).
* ``electrical``: the ECO stage upsizes the drivers of pins over their
  maximum slew, in rounds, before setup repair. On the copy three rounds
  upsized 45 drivers and took the pins over 320 ps from 142 to 79, most
  of them on one scan-enable net (a BUFx10 into 72 SE pins) whose slew
  the wire sets, at a cost of 3.1 ps of setup before repair. For those,
  the top's clock and route stages now repair against 250 ps of slew.
* ``slack``: ``constraints/rxeq_top.impl.sdc`` adds 40 ps of setup
  uncertainty on ``clk`` for the top's clock and route stages (the
  second global route had read -5.8 ps and the extraction -65.7 ps on
  the same top). On the clean top's placement, six threads: the clock
  stage ended at -46.5 ps against the tighter constraints (-6.5 ps against
  the functional SDC; -3.0 ps before), the second global route at
  -10.4 ps against them (about +29.6 ps against the functional SDC,
  against -5.8 ps before), hold +4.9 ps at FF, no overflow, 35,689 cells
  (1,072 more buffers).
* ``clocks`` (port skew): the top's ECO steps moved to
  ``flow/eco_top.tcl``, which the tile's ECO stamp does not list, so
  that changing them reruns only the top. Its first step walks the
  netlist from the data ports of ``clk`` to their registers (333, as the
  sign-off counts them; the same -43.4 ps for ``u_window.pin_raw[46]``)
  and gives the registers more than 39.7 ps early one delay buffer per
  clock net. On the copy: 24 registers on 3 clock nets, 3 buffers, none
  beyond 39.7 ps afterwards on the estimate without the new nets'
  parasitics.

A run of the whole ECO stage on the copy (four threads) passed the
repairs (157 cells resized, 86 hold buffers) and was stopped in its
detailed route when the clean top's detailed route started, since the
two together would have come close to the machine's memory.

Tile ECO with keep-out rounds and new global routes (commit e689556)
--------------------------------------------------------------------

The clean clone ran the tile's ECO stage again from its route stage of
commit 776eee5 (eight threads, 1 h 20 min). Setup and hold are as
before (+21.0 ps at SS, +7.8 ps at FF, extracted). The rerouting
rounds: 2 violations after round 1, then keep-outs over both markers
with new global routes for their nets, 4 after round 2 and 6 after round
3, all at the same two places (the report counts each place more than
once). The keep-outs that cleared both places on a copy in a fresh
session had no effect inside the stage. The copy rerouted the two nets
on their old guides, so the guides are not the difference (commit
8d16941 kept them, commit e689556 made new ones, and both failed); the
session is. The likely cause is that the router, called again in the
same session, keeps its own copy of the design and does not see
obstructions created after its first call; the next attempt runs each
keep-out round in a session of its own. The
tile's abstract and timing models came out byte for byte as before, so
the top's stages did not change with it.

Commit a6079fa, the top's route stage
-------------------------------------

The clean clone ran the top from its floorplan with the tile of commit
e689556 (twelve threads; route stage 16:10 to 19:35). The clock stage
and the second global route matched the trial above exactly. The detailed
route left these violations after iterations 0 to 7: 26,388, 9,650,
8,222, 1,794, 946, 610, 358 and 227. No overflow. On extracted
parasitics, against the implementation constraints: setup -90.1 ps at SS
(TNS -11,168 ps), hold -2.1 ps at SS and -8.4 ps at FF, register spread
64.9 ps at SS. Against the functional SDC, setup is therefore about
-50.1 ps, against -65.7 ps at commit 6751a87; hold is the same under
both SDCs. Cell area is 4,986.9 um2. The ECO stage comes next.

Commit c33e73e, a full rebuild on a new machine
-----------------------------------------------

The machine was replaced between sessions and ``/var/cache`` came back
empty, so both levels were rebuilt from a fresh clone of commit c33e73e,
which also carries the two fixes that had waited for a full rebuild: the
ECO's keep-out rounds each in an OpenROAD session of their own
(``flow/eco.sh``), and the top's tiles on the row-pair grid. Twelve
threads for the flow stages.

Tile (21:05 to 22:33, 1 h 28 min from synthesis to its views): 22,378
cells after synthesis, 24,414 routed (3,385 buffers, SLVT 6.1%), die
73.008 x 73.440 um, utilization 61.8%. The detailed route reached 0
violations at iteration 27 (9,620 after iteration 0; 1 h 03 min). With
no violation and no timing miss the ECO stage changed nothing (2
minutes), so the keep-out rounds were not exercised on this tile; the
round and finish phases were run once on a stub (a copy of the global
route's database with a made-up violation report): both keep-outs were
made, recorded and removed again. Extracted: setup +20.0 ps at SS, hold
+26.6 ps at SS and +9.9 ps at FF; insertion delay 176.0 ps at SS
(spread 16.4 ps over 2,029 registers).

The tile's phase of ``flow/signoff.sh`` then read SIGNOFF FAIL with
25 checks passed and only ``routing`` failed, on the pending row of the
two M3 spacings, which had nothing left to match ("remove the row"): the
routing check itself found 0 violations, 0 opens and 0 shorts. The own
checks all passed (``scan_tile`` 146 s, ``fourstate`` 433 s,
``targets_tile`` 29 s, ``own_faults`` 680 s). Commit 60bf396 removed
the row.

Top floorplan: the floorplan check passed 11 of 11 on the placed top,
the tiles now on the site and row-pair grid.

Top clock stage (c33e73e, twelve threads, 22:34 to 22:52): after repair,
setup -80.5 ps at SS against the implementation constraints (TNS
-824.5 ps), hold +18.7 ps at SS and +6.5 ps at FF, register spread
31.6 ps at SS over the top's 4,156 registers (mean 552.0 ps; the tiles'
mean insertion is 176.0 ps behind their clk pins). Against the
functional SDC, nine endpoints missed setup, all of them from
``u_window.pin_valid`` to the head pins of tile 15 (worst -40.5 ps,
``win_data[99]``). The worst path (report of the stage): the register
at (308.2, 3.0) um, by the ``adc_valid`` pin at the centre of the south
edge; four buffers west along the band and up to the spine to the NOR
gate at (112.5, 81.0) that zeroes head sample 1 and also feeds its
history register; then six buffers east along the spine to the pin of
tile 15 at (598.8, 108.0): 575 ps of data path for a distance of about
400 um from the register to the pin. Of pin_valid's 226 gates, 21 NOR
gates (three head samples of seven bits) feed tile 15 or tiles 14 and
15 as well as a history register in the west.

Commit 1ad6af2 (``flow/head_split.tcl``, called by the trunk's
procedure at the start of the top's clock stage) gives each such gate a
copy that drives only the tile pins. The copy takes the valid input
from the register itself, stands at the coordinate-wise median of the
valid register, the other input's driver and its tile pins, and is
buffered by repair_design. The buffers that had fed only those pins
go. Trials on copies of the placed top (three threads), then the clean
clone:

* without repair_design: 21 copies, 87 buffers removed; -145.8 ps
  against the implementation constraints, the copy's output net
  unbuffered at 1,332 ps of slew (not kept);
* with repair_design: +1.1 ps against the implementation constraints
  (about +41.1 ps on paths of ``clk`` against the functional SDC; the worst
  functional path is then ``rst_n`` to ``u_apb.core_down`` at +23.7
  ps), TNS 0, hold +18.7 ps at SS and +6.5 ps at FF (+6.0 ps at FF
  against the functional SDC), spread 31.6 ps; 36,238 cells, 9,135
  buffers (1,492 more, most of them repair_design's against the
  implementation constraints' 250 ps slew, which the route stage applies
  as well), 5,111.5 um2. The clean clone's clock stage at twelve threads
  gave the same figures.

The top's route stage of commit c33e73e, started at 22:52, was stopped
in iteration 0 of its detailed route (17,197 violations at 70% of it),
and the clean clone ran the top again from the clock stage at commit
1ad6af2 (twelve threads): the clock stage took 4 minutes (23:46 to
23:50) and gave the trial's figures. Global route and repair, 23:50 to
00:10, against the implementation constraints: -15.4 ps at SS after the
first global route, 0.0 ps after repair on its estimate, -21.5 ps (TNS
-122.2 ps) after the second global route, so about +18.5 ps against the
functional SDC (the earlier top of commit a6079fa: -10.4 ps there, and
-90.1 ps once routed and extracted); hold +13.4 ps at SS and +5.7 ps at
FF; register spread 50.6 ps at SS; no overflow; 36,324 cells, 5,126.0
um2. The detailed route started at 00:10.

Tile sign-off (configuration of commit 60bf396): the clean clone had no
copy of the locked limits beside it at first, so the first run read
SIGNOFF PASS with 26 checks and ``lock`` not applicable. With the
locked limits beside the clone, ``flow/signoff.sh tile`` (two jobs)
read SIGNOFF PASS with 27 checks passed, ``lock`` among them (2,197 s),
and every own check of the tile passed again
(``runs/excerpts/tile_signoff_c33e73e.txt``). Setup +22.1 ps at SS,
hold +9.9 ps at FF, IR drop 0.90% (VDD) and 0.75% (VSS), 0 DRC
violations of the deck's 258 rules, LVS clean, power 14.75 mW at TT on
``tile_pam8``.

``make tile-gap`` on the rebuilt tile (two threads): on the 50 worst
endpoints at SS, extraction reads setup between 11 ps worse and 30.1 ps
better than a new global route's estimate (the worst endpoint: +20.0 ps
extracted, +4.6 ps estimated), and the launch clock 3.4 to 30.4 ps
earlier.

The top's route stage of commit 1ad6af2 (twelve threads) ended at 02:26:
its detailed route ran iterations 0 to 7 in 2 h 16 min (26,664, 9,470,
8,694, 2,359, 1,087, 810, 618 and 504 violations; the earlier top of
commit a6079fa had 227 left after the same iterations), so 504
violations are left for the ECO: 177 shorts, 163 end-of-line keep-outs,
83 metal spacings, 35 end-of-line spacings, 26 cut spacings, 15
rechecks and 5 cut shorts. No overflow. Extracted, against the
implementation constraints: setup -101.4 ps at SS (TNS -10,400.7 ps),
so about -61.4 ps against the functional SDC; hold -21.8 ps at SS and
-20.6 ps at FF; register spread 69.6 ps at SS. The extraction again
read about 80 ps worse than the second global route (-21.5 ps). The
worst path is no longer the head: it runs from the ``reset`` register
through its high-fanout buffers (BUFx5 into 31 and 55 loads, a BUFx2
into 23 loads at 159 ps of slew) and two gates to the enable of
``u_lms.u_gate.gate``, whose clock comes 36 ps behind its tap through
three delay buffers.

The ECO stage (started 02:28) read -61.35 ps against the functional SDC
on that extraction after its skew, port and slew steps, and its setup
repair by sizing and threshold swaps alone took it to +0.04 ps on the
same parasitics (37 cells resized: 9 upsized, 28 to a faster threshold;
2 pin swaps); hold repair then inserted 45 buffers (-23.0 ps to
+8.0 ps with its margin, worst before it at ``u_window.pin_raw[20]``).
Its detailed route of the changed nets and of the route stage's
violations followed.

``make top-gap`` on the route stage's database of commit 1ad6af2 (two
threads, functional SDC; before the ECO): on the worst endpoints at SS,
the launch clock and the required time agree within about 10 ps between
extraction and a new global route's estimate, while the data arrival
reads 60 to 100 ps later on extraction on the long paths across the die:
``g_tile[15].u_tile/win_data[99]`` -38.9 ps extracted against +63.7 ps
estimated (data arrival 1,205.8 against 1,106.6 ps, launch 714.5 against
709.2 ps), ``u_prefix.prefix_q[277]`` -33.4 against +57.7 ps (data
1,371.2 against 1,279.1 ps), ``g_tile[0].u_tile/win_data[60]`` -27.1
against +60.8 ps. So the gap between the second global route and
extraction is in the data path's wires, not in the clock. (For the
clock gate's enable and the LMS adders the estimate's worst path starts
elsewhere, so those lines do not compare like for like.) Which of the
wires' resistance, coupling capacitance or detours after detailed
routing makes it is not yet known.

The same path on both (``u_window.pin_raw[1]`` through the head copy
``_34552__head`` to ``g_tile[15].u_tile/win_data[99]``; same cells,
scratch script on two threads): every net of the path carries 30 to 50%
more load on extraction than on the estimate (pin_raw's output 20.6
against 15.1 fF, the buffers' 22.6 against 14.8, 22.3 against 16.1,
26.4 against 19.1, 21.8 against 18.3 fF), and each buffer stage is 10
to 20 ps slower, 99 ps over the path. The estimate's wire capacitance
(the platform's per-layer values) is therefore short of what OpenRCX
extracts on the top's long buffered nets, most likely coupling to the
neighbours on crowded tracks. A fix for the next top run is to give the
clock and route stages' estimate a wire capacitance calibrated on this
extraction, layer by layer; the estimate is set in a script that the
tile shares, so that change reruns the tile too.

The ECO's detailed route (from 02:45) read 9,000 violations after
iteration 0, 2,108 after iteration 1, 11,132 after iteration 2 (04:04),
then 4,201, 3,975 and 3,200 after iterations 3 to 5 (04:35): far more
than the 504 it started from, so the ECO's rerouting of the changed nets
and of the violations' nets does not converge on the top within its
eight iterations. Its iteration 7 would end after the session, so the
stage's result is not recorded here. The next attempt needs fewer nets
routed again or more iterations, judged on this log.

Commit 11d5805, the top's ECO route in single router steps
----------------------------------------------------------

The routed top of commit 1ad6af2 holds all 504 of its violations in one
spot of the spine, x = 264 to 309 um and y = 84 to 102 um (122 M2
shorts, 99 M2 end-of-line keep-outs, 43 M3 spacings; 57 of them against
a supply net). That box of 810 um2 holds 3,353 cells with 476 um2 of
cell area: the APB block, the configuration registers, their preset and
snapshot copies, and the broadcast of the configuration to the sixteen
tiles (scratch script on the database). A cell map of the routed stage
with the violations drawn on it (``flow/layout_map.tcl``) shows the
densest part of the spine from x = 220 to 420 um around them.

The router's own schedule on a routed database starts with a pass that
routes the nets without wires and then two passes that rip up every net
in each window, which is where the first ECO went from 504 to 9,000 and
on. ``detailed_route -single_step_dr`` with ``drt::step_dr`` runs chosen
passes instead; tried on a copy of the routed tile (commit c33e73e, eight
threads, scratch scripts):

* 227 nets of under ten pins lost their wires; one incremental pass
  (rip-up mode 3) routed all of them, 287 violations; one repair pass
  (rip-up mode 0, only the nets at a marker) took that to 111.
  ``drt::step_end`` wrote the wires and the router's report.
* A second session on that result: its incremental pass read 221
  violations, so a new session does not simply carry the markers on; the
  top's ECO therefore runs its passes in one session.
* A repair pass alone, with no marker yet, does nothing (0 violations,
  the nets left open), so the incremental pass comes first.
* In another trial the second repair pass stopped with DRT-1231 on a
  scan flop's SE pin whose net had kept its wires (``net61``, 37 pins,
  ``SDFHx1``), as in the first ECO (``tag_gen[9]``'s SE pin). The step
  route drops the session, removes that net's wires and starts again.

``flow/eco_route.tcl`` holds this route; ``flow/eco_top.tcl`` makes the
top's ECO use it, so that the tile's stages and views keep their stamps.

Wire capacitance against extraction (``make tile-rcfit``,
``top-rcfit``: ``flow/wire_lengths.py`` and ``flow/rc_fit.py`` on the
route stage's database and SPEF; each net's extracted capacitance
fitted against its routed length on each layer):

===== ============ ============ ============ ============ ============
layer tile fF/um   top fF/um    estimate     tile/est.    top/est.
===== ============ ============ ============ ============ ============
M2    0.1783       0.1787       0.1845       0.97         0.97
M3    0.1702       0.1427       0.1540       1.11         0.93
M4    0.1940       0.2297       0.1894       1.02         1.21
M5    0.1936       0.1461       0.1716       1.13         0.85
M6    n/a          0.2392       0.1761       n/a          1.36
M7    n/a          0.0915       0.1470       n/a          0.62
===== ============ ============ ============ ============ ============

Summed over the routed lengths the tile extracts 5.6% more than the
estimate's per-layer values and the top 10.8% more (residual 0.18 and
1.35 fF a net). The top's horizontal layers M4 and M6, which carry its
long wires along the spine, extract 21 and 36% above the estimate; the
fitted values of layers used by the same nets lean on each other, so the
split between M6 and M7 is less sure than the sum. A calibrated estimate
for the top would scale M4 and M6 up, and the whole top by about 11%.

The top's ECO with the step route (commits 11d5805 and ab3db41)
---------------------------------------------------------------

Both tries ran ``make NUM_THREADS=12 top-eco`` on the route stage's
database of commit 1ad6af2, with the same repair as before (37 cells
resized, 45 hold buffers). Its incremental pass took 26 minutes and left
9,245 violations, much as the router's own first iteration had (9,000):
the nets that lose their wires (those of the 504 violations and of the
changed cells) are routed again into the same crowded spot.

* Commit 11d5805 (repair passes of rip-up mode 0 only): the first repair
  pass had reached 6,949 violations after 70% of its windows and 31
  minutes, against the 2,108 that the router's own second iteration
  had reached in 23 minutes. Stopped at 06:50, since 24 such passes
  would not end within the session.
* Commit ab3db41 (two passes of rip-up mode 1, then mode 0, within 95
  minutes): the first mode 1 pass read 8,365 violations after 60% of its
  windows and 23 minutes, no better, so mode 1 is not the router's
  pass over every net that its second iteration runs.

  The second pass of mode 1 read 8,638 violations. The first pass of
  mode 0 after them took 8,638 to 1,687 in 14 minutes, which ended the
  time budget (103 minutes with that pass), so the stage wrote its
  database with 1,687 violations (08:44). They lie from x = 178 to 575
  um, 1,553 of them between x = 240 and 320 um: the same crowded spot,
  widened (297 M2 and 274 M4 end-of-line keep-outs, 215 M2 and 121 M4
  shorts, 146 M3 spacings). Before the route the ECO had also given 63
  early port registers 7 delay buffers and upsized 31 drivers for slew
  (9 pins still over); 509 nets were routed again.

  Extracted after the ECO (functional SDC, ``build/top/8_eco.timing.txt``):
  setup -33.6 ps at SS (TNS -334.8 ps), +220.7 ps at FF; hold +13.8 ps
  at SS and +3.4 ps at FF; register spread 64.6 ps at SS and 41.9 ps
  at FF over the top's 4,156 registers; 36,376 cells (9,273 buffers),
  5,131.3 um2, SLVT 6.5%; 4 pins over the 320 ps slew limit (up to
  350.1 ps). The worst path is the LMS tap adder's carry chain
  (``u_lms.g_tap_add[1]``, from ``b[1]`` to ``a[7]``), whose last stages
  drive long wires through the crowded spot (a MAJx3 into 30.6 fF at
  94.7 ps of slew, a BUFx6f into 33.9 fF, an AO21x1 of 99.8 ps); the
  ECO's sizing had read +0.04 ps there before the nets were routed
  again.

  What this says for the next run: the marker pass converges once the
  router has seen the markers of a pass (8,638 to 1,687 in one pass,
  where the same pass straight after the incremental one had been slow),
  so the step route wants the incremental pass, one pass of mode 1 and
  then passes of mode 0 with a budget that lets several of them run. The
  spot itself (the APB bank and its read multiplexer, the configuration
  registers and their broadcast) wants room at placement.

The top's sign-off on the ECO's database (commit ab3db41)
---------------------------------------------------------

``make NUM_THREADS=12 handoff`` wrote the top's GDS and LEF in a minute
(08:45), and ``flow/signoff.sh top`` (``NUM_THREADS=4``, ``SIGNOFF_J=5``)
ran the signoff command and the project's own checks on that result,
with its 1,687 detailed-route violations.

Own checks: ``scan_top`` passed (nine chains shift clean);
``targets_top`` passed 12 of 12 on the routed database (tiles on the
site and row-pair grid, channels 8.21 um, routing M2 to M7, SLVT 6.5% of
the top and 6.1% with the tiles); ``flat_timing`` failed on one of four
sessions: func at SS reads setup -34.5 ps (TNS -811.6 ps), worst on
``u_window.tail_data[69]`` into tile 1's FFE, hold +13.8 ps, core skew
64.6 ps over 36,620 registers; func at FF setup +190.9 ps, hold +3.1 ps,
skew 41.9 ps; shift passes at both corners. At the tile boundary (FF):
hold +17.6 ps out of the tiles, +55.4 ps into them from the top's
registers, +38.9 ps from the ports.

The signoff command's checks that failed (``build/signoff/rxeq_top``):

* ``routing``: 4 of 30 items; the detailed router's violations, the same
  spot of the spine.
* ``lvs``: 106 shorts, from the router's shorts (traced to the cells'
  pins; the kit has no LVS deck).
* ``slack``: setup -33.6 ps at SS in func (21 of 20,497 endpoints, -334.8
  ps in all), the LMS tap adder; every other item passed, hold included.
* ``electrical``: slew over 320 ps on 4 pins at SS (up to 350.1 ps,
  ``place9999/A``), 2 at TT, 1 at FF, in both modes.
* ``ir``: static drop 18.6% on VDD (131 mV at x = 390 um in the spine's
  first row) and 6.2% on VSS (43.4 mV at tile 15), against 2%. Two
  causes, read from the voltage map (``ir/VDD.voltage.csv``) and the
  grid's vias (scratch script on the database): the spine's first and
  last rails (y = 81.0 and 106.92 um) have 9 of the 93 via stacks to M5
  that the other rails of the spine have, since the core grid kept
  1.0 um from the tiles and its edge lay 0.08 um from those rails; and
  on the other rails the cells still read 0.651 to 0.683 V, about 2.4 to
  7% below the supply, so the path from the M9 sources down to the rails
  is too resistive for the top's 2% share.

Passed: lock, size, design, structure, equiv, crossings, bench,
placement, grid, gatesim, coverage, rtl, macros, power, parasitics,
corners, clocks, exceptions, constrained, sdc; not applicable: frozen,
rebuilt, antenna.
