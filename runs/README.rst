Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V,
100 C) with the functional SDC, 5% derate and 26 ps setup uncertainty.
Placement rows use placement parasitics and ideal clocks, and their hold is
before any hold repair. Route rows use propagated clocks and extracted
parasitics, and their hold is the worse of SS and FF. Overflow comes from
global routing and DRC from detailed routing.

=============================== ======== ========= ========= ========= ========= ========= =========== ===================================
run                             commit   stage     WNS ps    TNS ps    hold ps   overflow  DRC         cell area um2
=============================== ======== ========= ========= ========= ========= ========= =========== ===================================
tile, first placement           e279c39  placement -29.1     -83.5     -8.4      n/a       n/a         2,978 (see tile_place_inputs)
top, first placement            e279c39  placement -643.9    -201,013  -8.1      n/a       n/a         4,385 (see top_place_scan_reductions)
top, scan bounds and repair     210b8f3  placement -9.2      -16.4     -8.1      n/a       n/a         4,385
tile, raw input registers       e6a03f8  placement +61.9     0         -8.4      n/a       n/a         3,038
top, new reductions, repair     e6a03f8  placement -3.9      -9.3      -8.1      n/a       n/a         4,288
tile, clock tree and route      bcb310c  route     +30.0     0         +2.3      0         0           3,240 (see tile_route)
tile, grid fix, hold margin 12  9270724  route     +48.4     0         +8.1      0         0           3,290 (see tile_grid_route2)
top, scan chains, stitched      27f0f78  placement -53.0     -569.5    -8.2      n/a       n/a         4,325
top, trunk, three branches      27f0f78  clock     -111.0    -5,599    +4.4      n/a       n/a         4,690 (see top_clock_tree)
top, global route, no repair    007d591  global    -159.8    -17,625   -76.5     0         n/a         4,690 (see top_route)
top, gates copied and aligned   9bf4747  clock     -61.2     -868.1    +4.6      n/a       n/a         4,658 (by hand, build/h_top2)
top, trunk 2x wires, 40 um      b930c8c  global    -154.3    -21,080   -37.9     n/a       n/a         4,690 (by hand, build/h_top5)
top, resistance-aware GRT       afcd75c  global    -31.3     -426.8    -2.3      0         n/a         4,690 (see top_route2)
top, repair, second GRT         afcd75c  global    -7.3      -39.5     +3.8      0         n/a         4,698 (see top_route2)
top, trial-route alignment      afcd75c  global    -24.0     -205.0    -1.0      n/a       n/a         4,763 (not kept, top_route2)
tile, clean checkout            ad9df4e  route     +20.0     0         +9.9      0         0           3,290 (see clean_signoff)
top, spine 28 trial, padded     3d4adbe  placement +8.2      0         -8.2      10        28,643 (1)  4,292 (see top_spine, stand-in views)
top, density 0.45 trial         3d10d99  placement -26.4     -293.7    -8.2      7         n/a         (see top_spine, stand-in views)
tile, clean checkout            776eee5  route     +21.0     0         +7.8      0         2 (2)       3,290 (see clean_signoff)
top, clean checkout             abc965e  placement +0.4      0         -8.3      n/a       n/a         (see clean_signoff)
top, clean checkout             3561b61  clock     -4.2      -4.8      +5.8      n/a       n/a         4,665 (see clean_signoff)
top, clean, GRT after repair    eed26d2  global    -229.9    -27,953   -47.9     11        n/a         4,736 (see clean_signoff; stopped)
tile, hold buffers padded (3)   776eee5  clock     +21.7     0         +11.5     100       n/a         3,290 (see tile_hold_band; not kept)
top, clean, second GRT          23fa7dd  global    -3.5      -5.7      +3.5      0         n/a         (see top_lockup_skew; spread 106.5 ps)
top, latch branch trial         (4)      global    -5.8      -19.2     +6.1      0         n/a         4,673 (see top_lockup_skew; spread 46.9 ps)
top, clean, detailed route      23fa7dd  route     n/a       n/a       n/a       0         57 (5)      (see clean_signoff; stopped)
top, density 0.50 trial         (4)      global    -17.6     -56.0     +5.8      0         n/a (6)     4,650 (see top_spine; not kept)
top, clean checkout             a312efd  clock     -3.0      -3.0      +5.4      n/a       n/a         4,668 (see top_lockup_skew; spread 32.6 ps)
tile, ECO keep-out rounds       e689556  route     +21.0     0         +7.8      0         2 (2)       3,290 (see clean_signoff)
top, impl. SDC, second GRT      32b6ded  global    +29.6 (7) -168.2(7) +4.9      0         n/a         4,987 (see clean_signoff; by hand)
top, clean, route stage         a6079fa  route     -50.1 (8) n/a       -8.4      0         227         4,987 (see clean_signoff)
tile, rebuild, new machine      c33e73e  route     +20.0     0         +9.9      0         0           3,290 (see clean_signoff; SIGNOFF PASS)
top, rebuild, clock stage       c33e73e  clock     -40.5 (9) n/a       n/a       n/a       n/a         4,687 (see clean_signoff; not kept)
top, head gates split           1ad6af2  clock     +23.7(10) 0         +6.0      n/a       n/a         5,112 (see clean_signoff)
top, rebuild, route stage       1ad6af2  route     -61.4(11) n/a       -21.8     0         504         5,126 (see clean_signoff)
top, ECO, step route, 95 min    ab3db41  ECO       -33.6     -334.8    +3.4      n/a       1,687       5,131 (see clean_signoff)
tile, calibrated, ECO rounds    c9a008f  ECO       +10.2     0         +3.2      0         1 (12)      3,302 (see clean_signoff)
top, tail moved, clock stage    2fd799c  clock     -32.7(13) -62.6     +4.5      n/a       n/a         5,322 (see clean_signoff)
top, tail moved, route stage    2fd799c  global    -11.9(14) -69.1     +6.3      0         10,583 (15) n/a (see clean_signoff)
top, spine 36 trial             1c80ef6  global    -16.9(14) -81.6     +1.9      0         n/a         5,378 (16)
top, spine 36, density 0.40     1eba24e  global    -11.3(14) -169.6    +4.7      0         19,710 (17) 5,336 (16)
tile, M5 keep-out, route stage  a20c041  route     +11.7     0         +3.7      0         114 (18)    3,302 (see clean_signoff; stopped)
tile, delay cells for hold      42c407f  ECO       +1.8      0         +9.5      0         0           3,213 (see clean_signoff; SIGNOFF PASS)
top, spine 36, route stage      42c407f  route     -14.6(19) n/a       -12.5     0         0           4,924 (see clean_signoff)
top, spine 36, ECO              42c407f  ECO       -2.0      -2.5      +6.1      n/a       0           4,933 (see clean_signoff; SIGNOFF FAIL)
top, ECO, step in own session   0a33563  ECO       0.0       0         +6.1      n/a       0           4,933 (see clean_signoff; SIGNOFF PASS)
tile, 40 ps input minimum       96b5133  ECO       +21.5     0         +8.7      0         0           3,187 (see core_down_rebuild; SIGNOFF PASS)
top, synchronized core_down     f9df929  global    -10.4(20) -228.8    +1.0      0         n/a         4,960 (see core_down_rebuild)
top, synchronized core_down     f9df929  route     +0.6      0         +2.6      0         0           4,960 (see core_down_rebuild)
top, synchronized core_down     f9df929  ECO       +0.8      0         +6.6      n/a       0           4,965 (see core_down_rebuild; SIGNOFF PASS)
=============================== ======== ========= ========= ========= ========= ========= =========== ===================================

(1) after the first pass of the detailed router, which was stopped in its
second. (2) two places, counted six times in the report after three
rounds of the ECO stage. (3) th e clock stage of commit 776eee5 with a
site of padding on each side of the hold buffers, by hand; overflow from
its global route. (4) the clock stage and global route of the commit that
gives the lockup latches their  own branch, on the placement of the clean
top, by hand. (5) after iterati on 11 of the detailed route, when the run
was stopped (25,594 after the f irst pass, 151 after iteration 7); its
database was not written, so th e row has no timing. (6) the first pass
was as dirty as at 0.60 where i t was compared (``top_spine.rst``).
(7) the clock stage and second  global route of commit 32b6ded on the
placement of the clean top, by hand, against the implementation
constraints (40 ps more setup uncertainty): -10.4 ps there, so about
+29.6 ps against the functional SDC; the TNS is against the
implementation constraints. (8) -90.1 ps against the implementation
constraints, so about -50.1 ps against the functional SDC, before the ECO
stage. (9) nine endpoints, all from ``pin_valid`` to
the head pins of tile 15; -80.5 ps (TNS -824.5 ps) against the
implementation constraints in the stage's summary, which the functional
figures were not taken from (the database was overwritten before TNS
and hold were read against the functional SDC). (10) the worst path is
``rst_n`` to ``u_apb.core_down``; the worst path of ``clk`` reads +1.1 ps
against the implementation constraints, so about +41.1 ps against the
functional SDC. The area includes the buffers that repair_design added
against the implementation constraints' 250 ps slew. (11) -101.4 ps (TNS -10,400.7 ps) against the
implementation constraints, so about -61.4 ps against the functional SDC,
before the ECO stage. (12) one M5 spacing between VSS and a signal on
the west edge, after three rounds of the ECO's route; sign-off's drc and
lvs pass. (13) against the implementation constraints (40 ps more setup
uncertainty), so about +7 ps against the functional SDC; tile 14's
``mm_sum`` into the TED's partial sums, a 92 ps wire at its end.
(14) after the route stage's repair and second global route, against the
implementation constraints (40 ps more setup uncertainty), so about 28
to 29 ps better against the functional SDC. (15) after iteration 2 of the
detailed route, the same counts as the first run of that stage (29,207,
11,177, 10,583); the run was stopped in iteration 3. (16) a clone of commit
1c80ef6 with ``TOP_SPINE=36`` (and ``TOP_DENSITY=0.40`` in the second row)
on make's command line, the rebuilt tile's views, stopped after global
route (``RXEQ_ROUTE_STOP=grt``); commit 1eba24e makes the second row's
settings the default. (17) after the first detailed-route iteration
(29,207 on the 28 um spine); the route went on past the landing.
(18) after iteration 30, 110 of them at the tile's north-west corner,
where the BUFx2 hold buffers stood at 89.7% of the area; the ECO's
rounds went to 146, 250 and 1,586, and the run was stopped.
(19) -54.6 ps (TNS -7,834.2 ps) against the implementation constraints,
so about -14.6 ps against the functional SDC, before the ECO stage.
(20) after the route stage's repair and second global route, against the
implementation constraints; TNS against them too.

The first two rows ran on RTL from the working tree near e279c39, while the
tile inputs were still being changed. The fourth and fifth rows are the
placement of ``make all`` at commit e6a03f8, which the README quotes. The
route row ran ``make tile-gds`` on commit bcb310c, with the scripts of the
clock-tree, routing and GDS stages in the working tree.

Records
-------

* ``ntaps.rst``: the tap count after the first synthesis.
* ``tile_place_inputs.rst``: the tile's broadcast inputs and their registers.
* ``top_place_scan_reductions.rst``: the top's scan paths and its reduction
  stages.
* ``tile_route.rst``: the tile's clock tree, routing and GDS.
* ``tile_grid_route2.rst``: the ground rail of row 0, the hold margin and
  the tile's second routing.
* ``top_clock_tree.rst``: the top's clock trunk, its branches and the clock
  gate's enable.
* ``top_route.rst``: the top's global route and the start of its detailed
  route.
* ``top_route2.rst``: global route by wire resistance, repair on its
  estimate, the alignment on a trial route, and the routed top's ECO.
* ``clean_signoff.rst``: the clean ``make signoff`` runs.
* ``top_spine.rst``: the 28 um spine, padding and density trials for the
  top's detailed route.
* ``top_lockup_skew.rst``: the scan lockup latches' falling edge and the
  register spread; a branch of their own for them.
* ``tile_hold_band.rst``: the band of hold buffers by the tile's input pins,
  where its two M3 spacings are, and a padding trial.
* ``top_power_grid.rst``: the top's grid for its 2% share of the drop, and
  the bumps as pads.

Pictures of the last placements and of the routed tile are in
``pictures/``. Cells of the top are too small to show in the GUI's picture
of the whole top, so ``top_place.png`` shows the floorplan;
``flow/layout_map.tcl`` bins the cells instead: ``top_grt_map.png`` (the
top after repair at global route, ``build/h_top6``, commit afcd75c) and
``tile_route_map.png`` (the tile after its ECO at commit 42c407f, no
violation, its hold cells in a band along the north edge), ``top_route_map.png`` (the top's route stage of commit
42c407f on the 36 um spine, no violation) and
``top_eco_map.png`` (the top after its ECO of commit 42c407f, no violation). In these maps the blocks are dark
blue, the cells grey to red by how full each square micron is, clock
cells cyan, hold buffers magenta and the detailed router's violations
yellow to white.
* ``core_down_rebuild.rst``: the core reset's crossing into the APB bank,
  the tile's 40 ps input minimum, and both levels built again.
