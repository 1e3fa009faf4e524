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

``make signoff-tile`` from a fresh clone on three threads, beside the
detailed route of the rehearsal top: the result follows in this record.
