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
