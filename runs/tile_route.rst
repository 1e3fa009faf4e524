Tile clock tree, routing and GDS
================================

We took the placed tile (``4_place.odb``, setup +61.9 ps at SS with ideal
clocks) through the new back-end stages at commit bcb310c::

    make tile-cts tile-route tile-gds

The tile routes clean on M2 to M5 and meets setup and hold at SS and FF on
extracted parasitics. Hold at FF has the least room (+2.3 ps).

Clock tree and hold
-------------------

The tree is built from LVT buffers with clock wires estimated on M5. It
drives 2,029 registers through at most four buffer levels, and the four
clock gates sit on a short tree of their own. Once the tree was in, hold
failed by 44.7 ps at SS and 31.4 ps at FF. The repair with both corners
loaded and a 5 ps margin added 1,442 hold buffers (3.3% of the area)::

    [INFO RSZ-0046] Found 533 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1442 hold buffers.
    SS  setup WNS    40.8 ps  TNS       0.0 ps   hold WNS    20.3 ps  TNS      0.0 ps
    FF  setup WNS   143.1 ps  TNS       0.0 ps   hold WNS     4.4 ps  TNS      0.0 ps

Setup needed no repair.

Global route
------------

Our first global route used layer adjustments of 0.50 on M2, 0.35 on M3
and 0.20 on M4 and M5. The router had not cleared its overflow after 45 of
100 extra iterations (about four minutes), so we stopped it. Trial routes
of the same database (30 iterations, no pin access step) all ended without
overflow:

================================ ============ ========== ==========
adjustment M2 / M3 / M4 and M5   overflow     M2 usage   runtime
================================ ============ ========== ==========
0.10 / 0.10 / 0.10               0            49.2%      8 s
0.30 / 0.25 / 0.15               0            55.4%      10 s
0.40 / 0.30 / 0.15               0            59.4%      22 s
================================ ============ ========== ==========

The flow uses the last row, which moves the most wire onto M4 and M5. Its
congestion report in the stage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              103372         61618           59.61%             0 /  0 /  0
    M3              167202         88861           53.15%             0 /  0 /  0
    M4              156460         25994           16.61%             0 /  0 /  0
    M5              149184         11909            7.98%             0 /  0 /  0
    Total           576218        188382           32.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 147846 um

Setup at SS dropped to +9.9 ps on the global-route estimate. That is above
the stage's floor of -50 ps and not negative, so no repair ran there.

Detailed route
--------------

Detailed routing on eight threads took 23 min 6 s and converged in six
iterations (5,952, 850, 612, 3, 3 and 0 violations)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:38:55, elapsed time = 00:23:06, memory = 7045.29 (MB), peak = 8964.63 (MB)

The stage then placed 74,539 fillers and extracted the parasitics with
OpenRCX and the platform's rules::

    SS  setup WNS    30.0 ps  TNS       0.0 ps   hold WNS    10.8 ps  TNS      0.0 ps
    FF  setup WNS   143.2 ps  TNS       0.0 ps   hold WNS     2.3 ps  TNS      0.0 ps
    SS  insertion delay mean 176.3 ps, min 167.5 ps, max 184.5 ps, spread 17.0 ps over 2029 registers
    FF  insertion delay mean 103.6 ps, min 96.3 ps, max 110.1 ps, spread 13.8 ps over 2029 registers
    std cell area 3240.2 um2, utilization 60.9%

The worst setup path runs from a threshold count register to ``la_map[15]``.
The worst hold path at FF is ``win_data[83]`` into its FFE sample register,
behind three hold buffers. ``report_clock_skew`` gives 151.4 ps at SS,
but that figure is the check between a clock gate's enable register and the
gate's own clock pin, which sits early on the tree. The registers' arrivals
are spread by 17.0 ps.

The GDS (``build/tile/rxeq_tile.gds``) has 126 child cells (standard cells
and vias), with M2 to M5 and V1 to V4 present. The picture is ``pictures/tile_route.png``.

Figures by stage
----------------

Placement is at SS only, with ideal clocks. The later columns use propagated
clocks.

========================== =========== =========== =========== ===========
figure                     placement   clock tree  global      detailed
                                                   route       route
========================== =========== =========== =========== ===========
parasitics                 placement   placement   global      extracted
                                                   route
setup WNS, SS              +61.9 ps    +40.8 ps    +9.9 ps     +30.0 ps
setup WNS, FF              n/a         +143.1 ps   +142.8 ps   +143.2 ps
hold WNS, SS               -8.4 ps     +20.3 ps    +16.5 ps    +10.8 ps
hold WNS, FF               n/a         +4.4 ps     +1.6 ps     +2.3 ps
insertion delay, SS        ideal       193.6 ps    199.6 ps    176.3 ps
insertion delay, FF        ideal       111.9 ps    115.6 ps    103.6 ps
register spread, SS        ideal       20.7 ps     20.9 ps     17.0 ps
overflow                   n/a         n/a         0           n/a
DRC violations             n/a         n/a         n/a         0
cell area                  3,038 um2   3,240 um2   3,240 um2   3,240 um2
========================== =========== =========== =========== ===========

TNS is 0 in every column after the tree. Cell area counts standard cells
without taps and fillers.

Open and unchecked
------------------

* No sign-off run has seen the routed tile. Its DRC and LVS decks, IR drop
  and sign-off timing are still to do.
* Hold at FF has only 2.3 ps of room. Flat timing at the top can read hold
  inside a block a few ps worse than the block alone, so the FF hold of the
  input registers needs a look once the top is routed.
* The top's branches have to match the tile's mean insertion delay
  (176.3 ps at SS, 103.6 ps at FF, extracted). The tile's abstract and
  timing models are still written from the placed database with ideal
  clocks, so the top does not see the tree yet.
* Global routing warns 129 times that VSS has wires or vias outside the die
  area (GRT-0041). We have not looked into it.
* KLayout warns that the DEF units (1000 per um) differ from the layer
  map's database unit (0.25 nm). The GDS was checked only for its cells and
  layers.
* ``check_antennas`` found no violations in a separate session. The flow
  does not run it.
* The routing stage ran twice. In the first run the report after extraction
  still showed the global-route estimate, because STA reads the extraction
  only through a SPEF. The stage now writes and reads ``7_route.spef``, and
  the second run routed the same result (same violations at every
  iteration, same congestion report) with the figures above.
* The incremental repair at global route did not run, since nothing failed
  there, so that branch of the script has not been exercised.
