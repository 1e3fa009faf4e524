Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: pipeline counts, budgets across the tile boundary, resets,
mode changes and the adaptation loops. The table keeps every fault that was
shown with a failing case, its severity, the fix now in the specification
and the test or run that covers it. Findings O1 to B3 came from the first
review of the plan, and R1 to R5 from a second one.

Bench runs are those of ``tb/rxeq_top_tb.sv`` (see the test plan in
``tb/README.rst``), and model studies are in ``tests/model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Latency was counted in edges. From the pin register to ``dec_data``
       the path has 14 register stages, so both latency bounds were met
       with no margin.
     - serious
     - A latency is the number of register stages. The spine register of
       the maps was removed, giving 13 stages to ``dec_data`` and 16 to
       ``ted_data``.
     - FIGURE lines of every bench run, held to the goals of 14 and 17
   * - O2
     - The head of word n+1 had no cycle for a register at the east end,
       so tiles 14 and 15 would see it one cycle late.
     - serious
     - The head runs from the pin register to the windows of tiles 14 and
       15 in one cycle (about 650 um). Only the tail of word n-1 gets a
       register at the west end.
     - bench runs on tiles 14 and 15 (every run); placed timing of the
       path at SS in the top's placement run. At global route it missed by
       up to 152 ps with the default layer assignment; with layer
       assignment by resistance and repair, no path of the top misses by
       more than 7.3 ps there (``runs/top_route2.rst``). On the 28 um
       spine with layer headroom it misses by 144.4 ps at global route
       after repair, from slower wire stages and about 130 ps of clock
       skew against tile 15 (``runs/clean_signoff.rst``); with no
       headroom above M3 no path of the top misses by more than 7.4 ps
       at global route, and by more than 3.5 ps after the route stage's
       repair and second global route (commit 23fa7dd). On the routed top
       of commit 6751a87 with extracted parasitics, before its ECO, the
       head misses by 47.2 ps at SS into tile 15 (``pin_valid`` to
       ``win_data[102]``) and by 42.5 ps into tile 14, and the tail by
       29.2 ps into tile 1; sizing in the ECO took the worst to -13.1 ps
       on the resizer's estimate (a trial; ``runs/clean_signoff.rst``).
       The top's clock and route stages now repair against 40 ps more
       setup uncertainty (commit 32b6ded). On the rebuilt top's clock
       stage (commit c33e73e) the head was the only miss, -40.5 ps
       against the functional SDC: the gate that zeroes each head sample
       sat beside the sample's history register in the west, so the valid
       bit crossed the die twice. Each such gate now has a copy for the
       tile pins alone (``flow/head_split.tcl``, commit 1ad6af2), and the
       clock stage then met setup against the implementation constraints
       (+1.1 ps). After the routed top's ECO (commit ab3db41, 1,687
       detailed-route violations left) flat timing across the hierarchy
       reads -34.5 ps at SS, worst on the tail into tile 1
       (``u_window.tail_data[69]`` to a sample register of its FFE): about
       170 ps of buffered wire across the die and five hold buffers inside
       the tile (``runs/clean_signoff.rst``). The placer had kept the tail
       register beside the history register, 300 to 500 um east of the
       tiles it feeds. The clock stage now moves each tail bit to the
       centre of the tile pins it drives (``flow/head_split.tcl``, commit
       2fd799c); on the placed top of commit 1ad6af2 the copy into it from
       the history register then keeps +82.4 ps. Open until a routed top
       meets setup
   * - L1
     - A gap in ``adc_valid`` left head and tail inconsistent, and in
       four-state simulation an X head reached E.
     - serious
     - An invalid word enters as 32 zero samples and flows like any word,
       with its outputs zero and no LMS update.
     - ``gaps``; the four-state Icarus run of ``gaps``
       (``tb/fourstate.sh gaps +lines=700``, not part of ``make signoff``)
   * - L2
     - Synchronous resets never reached flops behind a closed clock gate,
       and a core reset left adapted taps in place.
     - serious
     - The reset is ORed into every gate enable in the top. The core reset
       returns the parameters to their reset values and lasts a stated
       number of edges.
     - ``core_reset``; the four-state run
   * - L3
     - Mode was read live at several stages, so one word could be sliced
       in PAM8 and coded in PAM6.
     - serious
     - Valid, mode, adaptation and generation are tags taken at the pin
       register. E is clamped to 5 for a PAM6 word.
     - ``mode_change`` (both ways)
   * - L4
     - PAM6 sliced against eight thresholds and decided level 6 after a
       PAM8 run.
     - serious
     - PAM6 uses the five thresholds from L0 to L5, level 5 open above.
       L6 and L7 are not used or adapted in PAM6.
     - ``mode_change``, PAM6 after a converged PAM8 run
   * - B4
     - A map register beside each tile took bare wires across the tile
       boundary and failed hold at FF by about 37 ps on every bit.
     - serious
     - The register was removed (see O1). No stage is a bare wire across
       the tile boundary.
     - hold at FF on the routed top and flat timing across the hierarchy.
       On the routed top of commit 6751a87 with extracted parasitics,
       before its ECO, the worst hold path into a tile pin has +42.6 ps at
       FF and the worst out of one +5.8 ps (``lms_lvl`` of tile 3 into the
       level totals); the top's one hold miss, -9.6 ps at FF, lies
       inside the top (``u_window``), and flat timing across the
       hierarchy read -9.9 ps at FF on that database
       (``runs/clean_signoff.rst``). Hold at the boundary is met there.
       After the ECO of commit ab3db41 (its route left 1,687 violations)
       flat timing across the hierarchy reads hold +3.1 ps at FF and
       +13.8 ps at SS, and at the boundary +17.6 ps out of the tiles,
       +55.4 ps into them from the top's registers and +38.9 ps from the
       ports, all at FF (``build/signoff/flat``). Hold is met on that
       database; the finding stays open until a routed top without
       violations confirms it
   * - O3
     - Tile 14's window also reaches sample 32.
     - moderate
     - The head goes to tiles 14 and 15.
     - every bench run
   * - O4
     - b and the levels were read twice for one word, once at slicing and
       once at the error stage.
     - moderate
     - The top sends a second copy of b, the levels and G delayed to the
       error stage, so word n uses P(n) at every stage.
     - ``lms_pam8``, ``lms_pam6``; tile runs
   * - L5
     - A short core reset during an APB write could return an error while
       the write landed.
     - moderate
     - The core accepts a request only after it has seen it low since its
       reset ended, and ``rst_n`` clears the first stage of core_down's
       synchronizer asynchronously, so that no reset pulse is missed.
     - ``core_reset``
   * - B3
     - The MM stage that took a neighbour tile's operands was counted at
       about 660 ps against 650 ps for a crossing stage.
     - moderate
     - The terms are now formed from ADC samples (see R1), and the only
       neighbour operand, the previous decision, is entry_k, which the tile
       already takes. No term crosses between tiles.
     - placed timing at SS in the tile and top placement runs. On the
       routed top of commit 6751a87 (extracted, before its ECO) the
       look-ahead entries into the tiles have +163.5 ps of setup at SS,
       and the worst path out of a tile misses by 24.0 ps (``mm_sum`` of
       tile 1 into the timing-error partial sums, a stage inside the top,
       not between tiles). After the ECO of commit ab3db41, flat timing at
       SS reads -1.1 ps on the paths out of the tiles into the top and
       -34.5 ps on those from the top into the tiles (the tail path of
       O2); no stage runs from one tile to another
   * - O5
     - Gating the PAM6 lanes left map entries 6 and 7 unknown after a
       PAM6 run from power-up.
     - minor
     - The entries are forced to 0 at the ``la_map`` output.
     - ``tile_pam6``
   * - R1
     - Terms formed from z, after the adaptive taps, lose the phase error:
       LMS removes the first precursor and postcursor at any phase, so the
       mean of ``ted_data`` returns to zero with the phase still wrong.
     - serious
     - The terms use the ADC samples at the main cursor,
       m_i = x_i a[d_i-1] - x_i-1 a[d_i].
     - model study with the CDR loop closed and LMS active
   * - R2
     - Taps, b and the levels adapted from one error keep a free scale,
       and noise drives sign-sign LMS along it until rounding causes
       errors.
     - serious
     - Taps and b adapt from z - G a[d] with a programmable gain G. The
       levels alone track z.
     - long noisy model study of the signal scale
   * - R3
     - Words in flight at an apply still delivered LMS updates after the
       presets were loaded, so the loaded values were disturbed for good.
     - serious
     - Every word carries an apply generation, and updates from older
       generations are discarded. No update is made at the landing edge.
     - ``apply_inflight``; model study of an apply under adaptation
   * - R4
     - A core request synchronizer that resets to 0 looks like a low
       request, so a request held through a short core reset was taken as
       new and landed while the APB side returned an error.
     - serious
     - The core's request synchronizer resets to 1.
     - ``core_reset`` (reset pulse between the request and its
       acknowledge)
   * - R5
     - After a short core reset, words left in the tiles, which have no
       reset, stepped E away from its reset value, so the first new word
       was decided from data before the reset.
     - serious
     - The core reset lasts 16 edges past the synchronizer, so zero words
       flush every tile stage, and E is 0 for a stated word.
     - ``core_reset`` (one-cycle reset pulse in mid-traffic)
