Top: the scan lockup latches and the register spread
====================================================

The clean top's clock stage read a register spread of 86.3 ps at SS, and
its route stage 106.5 ps after the second global route
(``build/top/7_route.log``, commit 23fa7dd). The ECO stage's skew step
measured 51.0 ps on the same database and would have left it alone. The
two figures count different edges.

Cause
-----

The spread in the stage summaries comes from the sign-off's
``clock_arrival`` measure, which takes each register's active edge: the
rising edge for a flop, the opening (falling) edge for a latch. The
alignment of the branches (``rxeq_match_branches``) and the ECO's skew
step (``rxeq_group_arrivals``) took the rising edge at every register.
A comparison on the route stage's global route (``6_grt.odb``, global-route
parasitics, two threads) lists both per register::

    register                    group   active edge   rising edge
    u_window.pin_raw[11] (flop)  0_s     520.3 ps      520.3 ps     earliest
    scan_lockup_0_0 (DLLx1)      0_m     626.7 ps      568.4 ps     latest
    scan_lockup_0_1 (DLLx1)      0_m     625.7 ps      567.3 ps

All sixteen lockup latches (two a column, between the two tiles of a
chain and after the second) are the latest sinks, 599 to 627 ps, 45 to
58 ps later at their falling edge than at their rising edge: the falling
edge runs slower through the column's buffers at SS. Without them the
top's registers span 520.3 to 571.3 ps (51.0 ps), and the tiles' registers,
taken at their mean (clk pin plus the tile's 176.7 ps), at 543 to 552 ps. The flat timing's
core skew takes the same active edge, so the latches alone would take the
core skew over 100 ps.

Fix: a buffer of their own for the latches (commit below)
---------------------------------------------------------

``flow/clock_trunk.tcl`` now hangs the lockup latches of each column on
a branch buffer of their own on the column's tap (``clk_branch_<c>_l``), with
no tree below it. The alignment measures every register at its active
edge (``rxeq_register_arrival``) and counts the latches as their own group,
so delay buffers ahead of that branch put the latches' falling edge
among the registers' rising edges. The ECO's skew step measures the same
way. The latches only carry scan data (the chains' half-cycle hold
margin between clock branches); in shift mode the clock is 10 ns.

Trial on the clean top's placement (``build/top/4_place.odb`` of commit
abc965e, tile views of commit 776eee5, three threads, ``/var/cache``):

=================================== ============ ============ ============ =============
clock stage, then route stage       setup SS     hold FF      spread SS    spread FF
=================================== ============ ============ ============ =============
clean run (23fa7dd), clock stage    -4.2 ps      +5.8 ps      86.3 ps      32.6 ps
latch branch, clock stage           -3.0 ps      +5.4 ps      32.6 ps      43.9 ps
clean run, second global route      -3.5 ps      +3.5 ps      106.5 ps     34.4 ps
latch branch, second global route   -5.8 ps      +6.1 ps      46.9 ps      35.5 ps
=================================== ============ ============ ============ =============

Before alignment the latch groups read 460 to 475 ps at their falling
edge on the clock stage's estimate; after it, 548 to 575 ps against a
target of 559.1 ps. The global routes ended with no overflow. The clean
clone's top then ran its clock stage at commit a312efd (twelve threads)
and read the same figures as the trial on three threads (setup -3.0 ps at
SS, hold +5.4 ps at FF, spread 32.6 ps at SS and 43.9 ps at FF). Its
route stage has not run yet.
