Core reset flag and the tile's input budget
===========================================

The machine was replaced again, so both levels are built from synthesis.
Two changes went into this build: the APB bank's record of a core reset
(core_down) is synchronized, and the tile is closed at a minimum input
delay of 40 ps on the pins that the top's registers drive.

core_down
---------

The bank cleared core_down on a rising edge of its synchronized copy of the
core's ready bit, and that synchronizer was not cleared by ``rst_n``. Three
faults followed, each found by a directed run written from the
specification (``reset_directed`` in ``tb/README.rst``) and seen to fail on
the RTL of commit 4913dfa:

* a second short core reset while the first one's rising edge was still in
  the synchronizer cleared core_down with the core in reset; the next CMD
  raised a request that the core never accepted, and ``apb_ready`` stayed
  low (``reset_twice``: ``APB write 0x014 ... not complete 30 pclk cycles
  after its first access edge``);
* a core reset with ``pclk`` at rest left no edge to detect, so CORE_READY
  read 0 for good (``pclk_rest``: ``core_down never clears``), and so did
  a power-up with ``pclk`` started late from some power-up states
  (``pclk_late``, seed 11);
* core_down was set asynchronously and read by ``apb_ready``,
  ``apb_slverr``, ``req``, ``cmd_busy`` and 210 snapshot flops without a
  synchronizer. A zero-delay run cannot show this; the crossing entry is
  the check.

Now ``rst_n`` clears the first stage of a three-stage synchronizer of the
ready bit, and the ready bit itself is low from the fall of ``rst_n``
(``rxeq_core_reset``); core_down is the inverse of the last stage. The
first build of that change failed one more directed trial: a reset of two
or three ``clk`` cycles that falls about 19 ns before a CMD's first
access-phase edge ends before the bank sees it, the core took the request,
and the CMD still ended with ``apb_slverr`` (``reset_cmd_edges``:
``after recovery the core is not in its reset state``). The bank now
raises the request only at an edge that follows one at which the core was
running, with no fall of ``rst_n`` since (``request_enable``); the core is
held in reset for 17 ``clk`` cycles, longer than a ``pclk`` cycle, so it
cannot take a request before the bank has seen its reset. The core's
snapshot registers are no longer reset by the core reset, because the bank
may copy them at an edge just after ``rst_n`` falls, before it sees the
reset.

The bank now sees core_down at the third ``pclk`` edge after ``rst_n``
falls, two edges later than the asynchronous flag. The model and the
``core_reset`` case follow (a pending APPLY hit between p1 and p1+1 ends
at p1+3, and the case's first reset is 40 lines long so that its CMD after
the release still fails at once). The other cases are unchanged.

Tile input budget
-----------------

The tile's inputs from the top's registers had a minimum input delay of
0, so hold repair put two HB4xp67 delay cells behind most of them, which
cost setup across the hierarchy (``clean_signoff.rst``, "Flat timing: the
gap to the model"). They now carry 40 ps: the top's registers are clocked
at the tiles' registers' mean arrival, and their clock-to-output and the
buffered wire come before any change reaches a pin. The clock stage also
runs with SLVT cells barred.

======================================= ============== ==============
tile, routed and extracted              commit 42c407f commit 96b5133
======================================= ============== ==============
hold delay cells (clock stage)          887            508
setup at SS, ECO                        +1.8 ps        +21.5 ps
hold at SS / FF, ECO                    +27.2 / +9.5   +26.2 / +8.7
SLVT cells in the clock network         46             0
cell area                               3,213.4 um2    3,187.0 um2
======================================= ============== ==============

The first sign-off of this tile failed hold in shift mode (-8.6 ps at SS,
49 endpoints from ``cfg_err_lvl`` pins), because the shift SDC still had
the 0 ps minimum. With the same budget in both modes the run with
``--record`` gave SIGNOFF PASS (26 checks, setup +26.8 ps, hold +8.7 ps).
Then ``flow/signoff.sh tile`` compared the renewed record: SIGNOFF PASS,
27 checks with ``record``, and ``scan_tile``, ``fourstate``,
``targets_tile`` and ``own_faults`` pass
(``runs/excerpts/tile_signoff_96b5133.txt``). A first pass of it had
failed ``fourstate``, because Icarus does not parse the directed run's
array initializers (``'{default: 0}``); the bench now clears those
counters in code.

Top
---

The top of commit f9df929 was built on the tile's views with
``make NUM_THREADS=11 top-gds`` (23:50 to 02:17). An edit of a comment in
``flow/scan_swap.tcl`` while the tile was being built had changed the
tile's floorplan stamp, so this make built the tile again from its
floorplan first, with the same figures.

======================================= ============== ==============
top                                     0a33563 (1)    f9df929
======================================= ============== ==============
setup at SS, clock stage after repair   n/a            -41.4 ps (2)
setup at SS, second global route        -12.8 ps (2)   -10.4 ps (2)
setup at SS, route stage                -14.6 ps       +0.6 ps
hold at SS / FF, route stage            -9.9 / n/a     +6.0 / +2.6
setup at SS, ECO                        0.0 ps         +0.8 ps
hold at SS / FF, ECO                    +12.5 / +6.1   +19.5 / +6.6
cells after the ECO                     35,511         35,912
SLVT share, ECO                         7.4%           6.7%
SLVT cells in the clock network         95 before ECO  0
flat setup at SS (TNS)                  -52.5 (-4,851) -44.4 (-194.6)
flat hold at SS / FF                    -18.3 / -8.3   +2.7 / +4.8
flat core skew at SS / FF               96.8 / 61.3    83.8 / 47.4
======================================= ============== ==============

(1) the route stage of commit 42c407f with the ECO of commit 0a33563.
(2) against the implementation constraints, 40 ps more setup
uncertainty than the functional SDC.

The ECO inserted 36 hold buffers and ten delay buffers on early port
registers, routed 92 nets again and reached no violation after two repair
passes (303, 33, 0). Its threshold step swapped no cell.

Flat timing now misses only on a few paths into tile 14, at the east
end, whose worst ones still pass a HB4xp67 delay cell behind the pin:
the top's wire from ``cfg_err_lvl[13]`` reaches that pin with 273 ps of
slew after about 600 um, and the delay cell then takes 123 ps. The tile
keeps 508 delay cells where 40 ps of minimum arrival does not cover its
own clock's insertion delay.

The first sign-off run of this top failed ``crossings``: synthesis had
merged ``request_enable`` into ``ready_hold`` (the same clear and the same
D input), so the first stage of the ready bit's synchronizer also feeds
``req``, and the entry for a separate ``request_enable`` matched nothing.
The entries now describe the merged flop, with the ready bit's crossing
under scheme "other" and its reason.

With the entries mended, the signoff command ran with ``--record``
(02:34 to 03:15, ten jobs): SIGNOFF PASS, 29 checks, its 16 figures
written to ``runs/signoff.csv`` (cell area 4,964.7 um2, wire 804,249 um,
setup +0.8 ps, hold +6.6 ps, 265.1 mW). Then ``flow/signoff.sh top``
compared them (03:15 to 03:52): SIGNOFF PASS, 30 checks with ``record``;
``scan_top``, ``targets_top`` and ``ir_sum`` (2.06% and 2.12% of the
supply) pass, ``flat_timing`` fails as listed, so the summary is OPEN
(``runs/excerpts/top_signoff_f9df929.txt``).
