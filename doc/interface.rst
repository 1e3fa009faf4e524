ALOFI-RXEQ interface
====================

This document gives what is seen at the ports and registers of
``rxeq_top`` and of its hardened tile ``rxeq_tile``. The function behind
them is in *ALOFI-RXEQ specification*.

Top ports
---------

All data ports are synchronous to ``clk`` except the APB group, which is
synchronous to ``pclk``. Port budgets count from the mean clock arrival at
the registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF.

====================== ===== ====== ===== ======================================
port                   dir   width  edge  description
====================== ===== ====== ===== ======================================
``clk``                in    1      S     core clock, 853.333 ps
``rst_n``              in    1      W     core reset, active low, asynchronous
``adc_data``           in    224    S     32 samples, sample i at [7i+6:7i],
                                          west to east; input budget 300 ps
``adc_valid``          in    1      S     word valid; a word with 0 enters as
                                          zeros
``dec_data``           out   96     N     16 pair codes, west to east; output
                                          budget 340 ps
``dec_valid``          out   1      N     decision word valid
``ted_data``           out   10     S     timing error, two's complement;
                                          output budget 425 ps
``ted_valid``          out   1      S     timing error valid
``pclk``               in    1      W     APB clock, 100 MHz
``presetn``            in    1      W     APB reset, active low, asynchronous
``apb_sel``            in    1      W     APB3 PSEL
``apb_enable``         in    1      W     APB3 PENABLE
``apb_write``          in    1      W     APB3 PWRITE
``apb_addr``           in    12     W     APB3 PADDR, byte address
``apb_wdata``          in    32     W     APB3 PWDATA
``apb_rdata``          out   32     W     APB3 PRDATA
``apb_ready``          out   1      W     APB3 PREADY
``apb_slverr``         out   1      W     APB3 PSLVERR
``scan_en``            in    1      W     scan shift enable; opens every clock
                                          gate
``scan_in``            in    9      W     scan chain inputs, chains 0 to 8
``scan_out``           out   9      W     scan chain outputs
====================== ===== ====== ===== ======================================

APB budgets are 4.5 ns in and out. In functional mode ``scan_en`` is 0.

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. Chains 0 to 7
are clocked by ``clk``: chain c holds tile 2c, tile 2c+1 and the top's own
``clk`` flops in column c, with a lockup latch after each tile. Chain 8
holds the ``pclk`` flops. Every scan flop inverts, so a bit leaves a chain
inverted when the chain holds an odd number of flops. The tester must not
change ``scan_en`` within 9.39 ns before a rising clock edge, and budgets
3 ns in and out on the chain ports.

Data ports
~~~~~~~~~~

The ADC drives one word each cycle and the block takes every word: there is
no backpressure. A word driven in the cycle before edge n is captured at
edge n and its decisions are driven after edge n+12, its timing error after
edge n+15. While a valid bit is low, its data port reads 0.

In PAM8 pair k's code is at ``dec_data[6k+5:6k]``. In PAM6 it is at
``dec_data[5k+4:5k]`` and bits [95:80] are 0.

While the core is in reset (see the specification) no ADC word is taken, and
``dec_valid``, ``dec_data``, ``ted_valid`` and ``ted_data`` read 0.

APB registers
-------------

The bank is an APB3 slave with 32-bit registers at word addresses.
``apb_addr[1:0]`` must be 0. Accesses to any register except CMD complete
with no wait state. A read of an address that is not in the table, or a write
to one, completes with ``apb_slverr`` and has no effect. Writes to read-only
registers are ignored without an error. Fields not listed read 0.

The bank holds the control values and the presets. They act on the core only
through CMD. The snapshot registers hold the last values that a SNAPSHOT
brought back.

================ ========= ==== ========================== ==================
address          name      type fields                     reset
================ ========= ==== ========================== ==================
0x000            ID        RO   [31:0] 0x52584551          0x52584551
0x004            PARAM     RO   [7:0] NTAPS, [15:8] PRE    NTAPS, 3
0x008            CTRL      RW   [0] PAM8, [1] ADAPT        PAM8 = 1, ADAPT = 0
0x00C            GAIN      RW   [6:0] G                    16
0x010            STEP      RW   [2:0] k_tap, [6:4] k_dfe,  2, 2, 4
                                [10:8] k_lvl
0x014            CMD       WO   [0] APPLY, [1] LOAD,       reads 0
                                [2] SNAPSHOT
0x018            STATUS    RO   [0] CORE_READY             0
0x040 + 4i       COEF i    RW   [7:0] preset c_i           see below
0x080            DFE       RW   [7:0] preset b             0
0x0A0 + 4d       LEVEL d   RW   [8:0] preset L_d           16 * (2d - 7)
0x100            SCTRL     RO   [0] PAM8, [1] ADAPT        0
0x140 + 4i       SCOEF i   RO   [7:0] c_i in use           0
0x180            SDFE      RO   [7:0] b in use             0
0x1A0 + 4d       SLEVEL d  RO   [8:0] L_d in use           0
================ ========= ==== ========================== ==================

COEF i and SCOEF i exist for i = 0 .. NTAPS-1, and LEVEL d and SLEVEL d for
d = 0 .. 7; an access to SCOEF i or COEF i for a larger i is unmapped and
ends with ``apb_slverr``.
Coefficients, b and levels are two's complement in their fields, and the
bits above a field read 0. The coefficient presets reset to 64 for
i = NTAPS-1-PRE (the main tap) and to 0 elsewhere. The levels reset to
-112, -80, -48, -16, 16, 48, 80 and 112.

A read returns the register's value at the edge that completes it. Bits
outside the listed fields are ignored on writes, CMD bits [31:3] included.

CORE_READY is the inverse of core_down (see the specification, "Core reset
seen from the APB side"), so it reads 1 once the core is out of reset and the
bank has seen it.

The core's own parameters reset to the same values as the presets, with
PAM8, no adaptation and generation 0.

CMD
~~~

A write to CMD with any of bits [2:0] set is a command for the core. Its
outcome is:

===================================== ============================================
situation                             outcome
===================================== ============================================
core running                          the access waits until the core has performed
                                      the command, then completes with no error
core_down seen at the first access    completes at once with ``apb_slverr``; nothing
phase edge                            happens
core reset while the access waits     completes with ``apb_slverr`` at the first
                                      ``pclk`` edge that sees core_down, the third
                                      after ``rst_n`` falls, unless the
                                      acknowledge of a command performed before
                                      the reset comes first; the core's state is
                                      its reset state
``presetn`` while the access waits    the command is performed by the core; the
                                      bank forgets the access
APPLY while traffic runs              lands on one word boundary, the landing edge
SNAPSHOT while LMS adapts             one coherent set, the parameters of word T-1
write with bits [2:0] all 0           completes at once without error, also while
                                      core_down is set; nothing happens
===================================== ============================================

APPLY copies CTRL, GAIN and STEP into the core. With LOAD it also loads COEF,
DFE and LEVEL into the integrators. LOAD without APPLY does nothing. A CMD
access whose first access-phase edge comes less than eight ``pclk`` cycles
after that of the previous CMD can wait longer for the four-phase handshake
to finish, which moves its landing edge.

Accesses during an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``presetn`` is low and for two ``pclk`` edges after it rises,
``apb_ready`` is low and the bank takes no access. An access held by the
master across the release is then taken normally.

Tile ports
----------

All tile ports are on the tile's north edge, which faces the spine. Times
are given as the edge of the word at which the tile registers an input or
drives an output (see the pipeline table in the specification). W is
``NTAPS + 1``.

================ ===== ============ ===== =========================================
port             dir   width        edge  description
================ ===== ============ ===== =========================================
``clk``          in    1                  core clock
``win_data``     in    7 W          2     window; sample m at [7m+6:7m] is sample
                                          2k - POST + m of the word
``win_valid``    in    1            2     word tag valid
``win_pam8``     in    1            2     word tag pam8
``win_adapt``    in    1            2     word tag adapt
``cfg_coef``     in    8 NTAPS      2     c_i at [8i+7:8i], used by this word
``cfg_dfe``      in    8            4     b for slicing
``cfg_thr``      in    70           5     S_j at [10j+9:10j], j = 0 .. 6
``la_map``       out   24           7     f_k(h) at [3h+2:3h]
``la_entry``     in    3            11    entry_k, registered by the top at edge
                                          10 and used without a register
``dec_code``     out   6            11    pair code; PAM6 code in [4:0]
``cfg_err_dfe``  in    8            10    b for the error stage
``cfg_err_lvl``  in    72           11    L_d at [9d+8:9d]
``cfg_err_gain`` in    7            10    G
``mm_sum``       out   12           13    m_2k + m_2k+1, two's complement
``lms_tap``      out   2 NTAPS      13    per tap, the number of the pair's two
                                          outputs whose tap error sign equals the
                                          sign of the tap's sample (0 to 2)
``lms_dfe``      out   2            13    the same for the DFE tap against
                                          sgn(a[d_(j-1)])
``lms_lvl``      out   24           13    per level d at [3d+2:3d], N_d of the
                                          pair, -2 to 2
``scan_en``      in    1                  scan shift enable
``scan_in``      in    1                  scan chain input
``scan_out``     out   1                  scan chain output
================ ===== ============ ===== =========================================

An input with edge e is registered by the tile at edge e of the word that it
serves, so the top drives it from a register updated at edge e-1 of that
word. ``la_entry`` feeds the decision select and coding before the edge-11
register. Apart from the Booth recoding of ``cfg_coef`` and one gate on the
tags, every other input goes straight into its register.
``lms_*`` hold their last value for a word that makes no update, and the top
ignores them then.
