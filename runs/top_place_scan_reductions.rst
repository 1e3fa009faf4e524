Top placement: scan paths and the reduction stages
==================================================

The first placement of the top (676.9 x 179.3 um, sixteen tile abstracts,
29,600 cells of its own after repair) failed by 644 ps, all of it on
``scan_en``::

    setup WNS -643.9 ps  TNS -201012.6 ps
     -643.9   16 cells  scan_en -> preset_coef[18]$_SDFFE_PN0P_/SE
      -74.9    7 cells  scan_in[7] -> g_tile[14].u_tile/scan_in

``scan_en`` fans out to every scan flop and clock gate of both clocks, and
the functional SDC timed that tree against one 853 ps cycle. The scan chain
ports likewise only matter in shift. The functional SDC now bounds paths
from ``scan_en`` and ``scan_in`` and to ``scan_out`` to 9 ns (one scan clock
period, with a written reason), and the shift SDC times them at 10 ns. Hold
on them is kept, so the flow still repairs it.

The next run showed the real paths. Without setup repair the top missed by
125 ps, and with ``repair_timing`` after placement by 9 ps, on the
Mueller-Muller sum into ``ted_data`` and the LMS step and integrator stages,
where about 400 ps of each path was wire and buffers along the spine.
The RTL then got shorter reductions: four-tile groups at edge 14, constants
folded into the group sums so that edge 15 only adds, the rounding half
added in group 0, and integrators built from a parallel-prefix adder with a
sign-test saturation.

=========================== ============ ============ ============
run                         WNS          TNS          worst stage
=========================== ============ ============ ============
first SDC                   -643.9 ps    -201 ns      scan_en tree
scan bounds, no repair      -124.5 ps                 ted, LMS step
scan bounds, repair         -9.2 ps      -16.4 ps     level integrator
new reductions, no repair   -52.5 ps     -632.8 ps    level integrator
new reductions, repair      -3.9 ps      -9.3 ps      level integrator
=========================== ============ ============ ============

The last row is within 5% of the period (43 ps). The level integrator at
edge 16 is still the worst stage. Yosys maps its prefix adder back to a
ripple chain when ABC is given the whole period as its target, so the next
step is a tighter ABC delay target for the top, judged at placement.
Single placements moved individual stages by up to about 100 ps between
runs of near-identical RTL, so one run is not enough to rank small changes.
