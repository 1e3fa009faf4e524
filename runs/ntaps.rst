Tap count after the first synthesis
===================================

We synthesized the tile at 12 and 16 taps against the SS Liberty (Yosys with
ABC over LVT and SLVT, tile flat) and the top with the tiles as black boxes.
The requirement is to come nearest 22,000 cells per tile and about 367,000 in
all, within 8 to 16 taps.

======= ============ ========== ==============================
NTAPS   tile cells   top cells  block total (16 tiles + top)
======= ============ ========== ==============================
12      19,553       19,741     332,600
16      21,889       19,741     370,000
======= ============ ========== ==============================

Both figures come from the unit synthesis of the RTL (tile flat, ABC with
the flow's delay script, before scan swap and placement). We set
``NTAPS = 16`` in ``rxeq_pkg``. The flow's own synthesis at 16 taps, after
the timing fixes of the first placements, gives 22,378 cells per tile and
28,479 in the top's own logic, 386,500 in all (runs table, commit e6a03f8).

The top's own logic is about 90% over the plan's 15,000. Most of it is the
LMS reduction and integrators and the prefix network. We corrected the
planned size in the specification to about 28,500 for the top and 387,000 in
all. Nothing was added to reach a size and nothing was cut.

At 16 taps the window reaches back into the previous word for tiles 0 to 5,
so the tail register holds 12 samples, and each sample reaches up to nine
tiles. The carry-save tree gets one more level and the pipeline keeps its
stages.
