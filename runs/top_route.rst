Top: global route and the start of detailed route
=================================================

Commits 007d591 and 13fdd85, on the top's clock-tree database of commit
27f0f78 (``build/top/5_cts.odb``).

Global route
------------

With the tile's adjustment (0.10 on every layer) and with none at all, the
global router kept a small overflow after its iterations, in the centre of
the spine (x 275 to 308 um, y 89 to 99 um) and on M6 over tiles 6 and 7,
where the top's signals cross the tiles::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1381762        300238           21.73%             1 /  0 / 10
    M4             1297986        326442           25.15%             1 /  0 / 13
    M6             1885498        304427           16.15%             1 /  0 / 34
    Total         10666670       1330130           12.47%             4 /  0 / 60

Each extra iteration took about a minute. The stage now stops after 15
iterations with ``-allow_congestion`` for the top. In the stage itself the
router then cleared the overflow (0 in its final report), with 12.3% of the
resources used. Setup at SS was -159.8 ps on global-route parasitics,
below the stage's floor of -150 ps, so the run stopped there and wrote
``6_grt.odb``::

    SS  setup WNS  -159.8 ps  TNS  -17624.5 ps   hold WNS   -46.2 ps  TNS  -3403.3 ps
    FF  setup WNS    62.9 ps  TNS       0.0 ps   hold WNS   -76.5 ps  TNS -15892.4 ps

With the floor at -200 ps the stage ran again and went on to its repair at
global route, where the incremental global router stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1095, 143) usage=65535 limit=3300

Detailed route, stopped
-----------------------

The stage can now resume from ``6_grt.odb`` (``RXEQ_ROUTE_START=grt``),
whose global routes are kept in the database, and can leave out the repair
at global route (``RXEQ_GRT_REPAIR``). The detailed route of this pass ran
that way by hand, on eight threads, with the settings of the Makefile. The
hold misses of the global-route estimate (-76.5 ps at FF) were therefore
not repaired in this database.

We stopped the detailed route after 20 minutes, still in its first pass::

    Completing 20% with 17094 violations.
    Completing 30% with 26059 violations.

At that rate the first pass alone would have taken about 70 minutes, with
setup 160 ps short and hold unrepaired. The analysis of the clock tree had
meanwhile shown that much of the setup miss is skew of the gated
integrators (``runs/top_clock_tree.rst``), so the top goes back to its
clock-tree stage with the gates aligned before it is routed again.

Open
----

* Setup: the LMS integrators (``runs/top_clock_tree.rst``), -159.8 ps at
  global route.
* Hold: no repair after global route. A hold ECO on the routed top
  (resizer plus incremental routing, as a scripted stage) is the next step,
  once the incremental router is stable on this database.
* The congestion at the centre of the spine and on M6 over tiles 6 and 7
  has not been looked into beyond the report above.
