Tile placement: logic behind the broadcast inputs
=================================================

The first placement of the full tile (NTAPS = 16, 22,378 cells from
synthesis, 58% utilization) missed setup by 29 ps at SS. Every failing path
started at the input port ``cfg_dfe``, which arrives 480 ps into the cycle
from the top's broadcast register, and ran through about ten cells to the
slicing lane registers::

    setup WNS -29.1 ps  TNS -83.5 ps
      -29.1   12 cells  cfg_dfe[4] -> lane_term[8]$_DFF_P_/D
      -25.3   12 cells  cfg_dfe[4] -> lane_term[9]$_DFF_P_/D

The tile formed the multiples of b for every hypothesis in front of its
edge-5 register, so a port that has only about 350 ps left of the cycle fed
an adder. The same pattern sat in front of the error stage for
``cfg_err_dfe`` and ``cfg_err_gain``.

We moved the registers, not the budget. The tile now registers ``cfg_dfe``
raw at edge 4 and forms the multiples in stage 5, next to the FFE's final
add, and registers ``cfg_err_dfe`` and ``cfg_err_gain`` raw at edge 10. The
top drives them one edge earlier, so every word still uses one parameter set
at every stage. The benches pass unchanged at the top; the tile cases follow
the new input edges.

==================== ============= =============
                     before        after
==================== ============= =============
setup WNS, SS        -29.1 ps      +61.9 ps
setup TNS            -83.5 ps      0
worst path           cfg_dfe to    la_entry to
                     slicing lane  error stage
hold (ideal clocks)  -8.4 ps       -8.4 ps
==================== ============= =============

Hold is not repaired at placement, since the clocks are still ideal. The
figures are from the placement estimate of parasitics, without a clock tree.
