Top: clock trunk, branches and the clock gate
=============================================

Commit 27f0f78 (``make build/top/5_cts.odb``), with the tile's views from its
routed database (insertion delay 176.8 ps at SS). The trunk runs from the
south pin up the central channel and as a binary tree along the spine to one
tap a column; every tap sits five BUFx16f stages (about 255 ps at SS) from
the pin. Three layouts of the branches below the taps were tried on the same
placed top, judged on the clock arrival at the top's 4,156 registers before
any repair.

One tree a column
-----------------

The first layout hung every top register of a column, and the LMS clock
gate, on one branch buffer below the tap. The gated registers then sat a
whole tree behind the gate, which itself sat at a leaf::

    clkbuf_leaf_26_u_lms.gated_clk   554.7 ps   u_lms.g_level_add[1].u_add.add.a[7]
    COL 3 n 1044 min 466.2 max 552.0
    SS  insertion delay mean 451.1 ps, min 384.2 ps, max 557.2 ps, spread 173.0 ps

Setup at SS was -180 ps after the tree, most of it skew between the window
registers (up to 561 ps) and the tiles' clk pins.

Gate on the tap, one tree a column
----------------------------------

With the gate moved to the tap the gated registers came back to the others,
and per-column delay buffers aligned the column means, but the columns' own
trees still spread widely, because each tree spanned the south band, the
spine and the north band across two tiles: 108.2 ps at SS (385.6 to
493.8 ps), 81.1 ps at FF.

Three branches a column
-----------------------

The flow now gives each column three branches, one for each strip, each at
the centre of its registers, and aligns all 24 branches and the 8 tile
pairs on the latest mean (447.0 ps)::

    MATCH 0_m       before: registers 362.5 ps (17)
    MATCH 3_m       before: registers 411.6 ps (986)
    MATCH tiles_0   before: registers 447.0 ps (2)
    MATCH target 447.0 ps
    SS  insertion delay mean 452.8 ps, min 433.9 ps, max 502.5 ps, spread 68.6 ps over 4156 registers
    FF  insertion delay mean 285.8 ps, min 269.6 ps, max 306.7 ps, spread 37.0 ps over 4156 registers

The tiles' registers sit at 442 to 447 ps (mean), within this range.

The clock gate's enable
-----------------------

On the tap the gate is a whole tree (about 180 ps) ahead of its registers,
and its enable (update, load or reset) runs from the acknowledge register
through three gates and a buffer tree of the load term::

    ack$_SDFFE_PP0P_/CLK  489.3   _43417_/Y (OR3x1) 738.2   place9534/Y 1017.9   u_lms.u_gate.gate/ENA 1123.4
    u_lms.u_gate.gate/CLK 1097.0   library setup time -90.4   slack -113.8

Repair after the tree mended it: it swapped the gate to LVT (ICGx1_ASAP7_75t_L)
and split the enable's fan-out, and the enable then meets by +24.1 ps. The
stage's worst slack after repair, -111.0 ps (TNS -5.6 ns at SS, FF +198 ps),
is on the integrators (below). Hold was repaired at both corners (+13.9 and
+4.4 ps):

    SUMMARY after repair (hold margin 8 ps):
    SUMMARY SS  setup WNS  -111.0 ps  TNS   -5599.1 ps   hold WNS    13.9 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   198.2 ps  TNS       0.0 ps   hold WNS     4.4 ps  TNS      0.0 ps
    SUMMARY SS  insertion delay mean 424.3 ps, min 383.8 ps, max 482.4 ps, spread 98.6 ps over 4156 registers

A trial on the same database split the gate into one LVT copy a strip of
its registers (five copies) and aligned each copy like a branch. The copies
then sat about 60 ps later, and the worst enable came to -74.8 ps before
repair.

Endpoints
---------

After repair, 267 endpoints still fail setup at SS (placement parasitics,
propagated clocks). By register group:

============================================ =========== ============
group                                        endpoints   worst
============================================ =========== ============
LMS tap integrators (``g_tap_add``)          138
LMS level integrators (``g_level_add``)      92          -111.1 ps
broadcast coefficients (``coef``)            21
DFE tap integrator (``dfe_int``)             11
broadcast levels (``level``)                 3
tile windows of tiles 14 and 15 (O2 head)    2           -9.9 ps
============================================ =========== ============

The integrators were the worst stage at placement too (-53.0 ps with ideal
clocks). The worst path now runs from a step register (not gated, leaf
buffer at 479 ps) to a level integrator behind the gate, whose tree ends at
376 ps::

    clkbuf_leaf_17_clk_branch_5_m_out/Y   479.3   (launch)
    u_lms.u_gate.gate/GCLK               1081.2   (capture, one period later)
    clkbuf_leaf_26_u_lms.gated_clk/Y     1229.4
    slack -111.0

So about 100 ps of the miss is skew: the alignment grouped registers by
place only, and the gated registers, 491 of them spread over columns 1 to
5, stayed early. The trial with the gate split into copies (above) also
grouped the gated registers by gate and aligned them (438 to 456 ps). The
head path of review finding O2 misses by 9.9 ps.

Gates copied and aligned
------------------------

The flow now does both (commit 9bf4747). Run by hand on the same placed top
(``build/h_top2``, the clock-tree stage with the Makefile's settings), the
gate copies come out as::

    clock gate u_lms.u_gate.gate: 238 registers (4_m)
    clock gate u_lms.u_gate.gate_3_m: 102 registers (3_m)
    clock gate u_lms.u_gate.gate_2_m: 129 registers (2_m)
    MATCH gate:u_lms.u_gate.gate_2_m after: registers 455.9 ps
    MATCH target 447.4 ps

Before repair the enable, now routed to five copies across the spine, was
311 ps short. Repair mended it, and the whole stage came out at::

    SUMMARY SS  setup WNS   -61.2 ps  TNS    -868.1 ps   hold WNS    21.1 ps  TNS      0.0 ps
    SUMMARY FF  setup WNS   189.1 ps  TNS       0.0 ps   hold WNS     4.6 ps  TNS      0.0 ps
    SUMMARY SS  insertion delay mean 451.2 ps, min 432.8 ps, max 499.6 ps, spread 66.7 ps over 4156 registers

The worst path is now the level integrator's own loop (step register to
integrator, both on the 5_m branch or its gate copy), close to its -53 ps
with ideal clocks. The stage also buffered eight inputs of the top that
were still bare after hold repair (``apb_*`` and ``scan_in[0]``).

Global route of that database, however, read far worse than the same
stage without the copies (-159.8 ps and -76.5 ps)::

    GRT SS  setup WNS  -350.4 ps  TNS -105523.6 ps   hold WNS  -163.1 ps  TNS -10647.5 ps
    GRT FF  setup WNS    -5.1 ps  TNS      -9.5 ps   hold WNS  -156.8 ps  TNS -28425.3 ps

Hold of -163 ps at SS points at clock skew. Global routes of both clock
trees, measured the same way as after the tree, show that the tree itself
grows slower and wider once its wires follow their global routes instead of
the M5 estimate of the clock stage:

=============================== =============== ===============
SS, top's 4,156 registers       one gate        gate copies
=============================== =============== ===============
after the tree (estimate)       424.3 ps mean,  451.2 ps mean,
                                98.6 ps spread  66.7 ps spread
at global route                 517.0 ps mean,  618.2 ps mean,
                                151.5 ps spread 285.8 ps spread
=============================== =============== ===============

So the alignment holds only as far as the clock stage's wire estimate
does. The branch means at global route (SS, tile pairs given at their clk
pins) show where it breaks:

============ ============== ==============
branches     one gate       gate copies
============ ============== ==============
columns 0-3  504 to 544 ps  570 to 723 ps
columns 4-7  455 to 506 ps  501 to 536 ps
tiles 0-3    338 to 342 ps  408 to 527 ps
tiles 4-7    280 to 304 ps  333 to 341 ps
============ ============== ==============

Two causes show in the worst paths. First, the trunk's west half is slow
once routed: each of the two buffers from the spine's centre to the west
quarter point takes 98.2 and 83.6 ps at global route, about twice the
estimate. Second, repair after the tree had resized and swapped trunk
buffers to SLVT (``clk_trunk_l1_0_1`` is a BUFx16f_ASAP7_75t_SL), because
the trunk's own buffers are plain instances that the resizer may change.
With the copies, the taps of columns 2 and 3 carry the copies' delay
buffers and enable fan-out as well, and drift most.

The flow now marks the trunk, tap, branch and delay buffers and their nets
as not to be touched once they are aligned (commit 231ad78). On the
placed top that gave the same clock stage as before (-61.2 ps, spread
66.7 ps, 118 cells held), since repair had left the trunk alone in that
run; in the first run it had swapped four trunk buffers to SLVT.

Trunk wires at global route
---------------------------

A trial gave the 19 trunk and tap nets a non-default rule of twice the
width and spacing on M4 to M7 (``RXEQ_TRUNK_NDR=1``). It helped a little (SS, global-route parasitics, gate copies):

=========================== ============= ============= =============
                            setup WNS     hold WNS      reg. spread
=========================== ============= ============= =============
default wires               -350.4 ps     -163.1 ps     285.8 ps
trunk at 2x width/spacing   -309.9 ps     -125.7 ps     253.4 ps
=========================== ============= ============= =============

The trunk's buffers, each driving up to 90 um of wire, are what drift.
Placement estimates give every segment about 50 ps; routed, the segments
toward the west take 140, 97, 115 and 87 ps (``clk_trunk_l1_0_1`` to
``clk_tap_2_1``), the east ones 119, 55, 54 and 49 ps. A second trial kept the rule and cut the segments to at most 40 um
(``RXEQ_TRUNK_SPAN=40``), which adds trunk buffers (43 trunk and tap nets):

=========================== ============= ============= =============
                            setup WNS     hold WNS      reg. spread
=========================== ============= ============= =============
clock stage (estimate)      -64.9 ps      +10.3 ps      85.0 ps
global route, SS            -154.3 ps     -26.9 ps      159.3 ps
global route, FF            +102.0 ps     -37.9 ps      93.8 ps
=========================== ============= ============= =============

At global route the branches now lie between 556 and 651 ps and the tile
registers between 571 and 626 ps at SS. Both settings are now the flow's
defaults. The spread at SS is still over 100 ps, so aligning on
global-route parasitics of the clock nets remains the next step.

Open
----

* At global route the top's clock tree is about 100 to 170 ps slower and
  its spread grows to 152 ps (one gate) or 286 ps (gate copies), against
  the clock stage's estimate. The alignment has to hold on routed clock
  wires.
* The level integrators miss setup by 61 ps at SS with the gates aligned.
  The add and saturation of one integrator, spread over the spine, is the
  stage to shorten: by keeping its cells together in placement, or, with
  this record as its reason, in the RTL.
* Repair raised the register spread from 68.6 to 98.6 ps at SS. Which
  repair moved the early registers has not been looked into.
