ALOFI-RXEQ specification
========================

ALOFI-RXEQ is the receive equalizer and joint two-symbol slicer of one
37.5 GBd PAM6/PAM8 lane. Every cycle of the 1.171875 GHz core clock
(853.333 ps) it takes a word of 32 samples from the ADC and returns a word of
16 symbol-pair decisions to the PCS and one timing-error value to the CDR. It
never stalls. The block is hardened as ``rxeq_top``, which holds sixteen
copies of one hardened tile, ``rxeq_tile``, and the logic around them.

Ports and registers are given in the interface document (*ALOFI-RXEQ
interface*). This document gives the function, the pipeline, the clocks and
resets, and the floorplan. The reference model in ``model/`` follows it bit
for bit, and where the two disagree this document decides.

Words, samples and pairs
------------------------

A word holds samples 0 to 31, sample 0 earliest, at ``adc_data[7i+6:7i]``.
Samples are 7-bit two's complement. Pair k is samples 2k and 2k+1, and
tile k serves pair k. We number words by the clock edge that captures them
at the pins: word n is captured at edge n. Where a formula needs a sample
outside the word, index -1 is sample 31 of word n-1 and index 32 is sample 0
of word n+1.

``NTAPS`` is the number of FFE taps (8 to 16, set in ``rxeq_pkg``) and
``PRE`` = 3 is the number of precursor taps. We write ``POST`` for
``NTAPS-1-PRE``.

A word with ``adc_valid`` low enters as 32 zero samples and flows through the
pipeline like any other word. Its outputs read 0 with their valid bits low,
and it makes no LMS update. History, E and the window treat it as a word.

Word tags
~~~~~~~~~

Each word carries tags taken when it is captured at the pins:

======== ===== ==========================================================
tag      width meaning
======== ===== ==========================================================
valid    1     ``adc_valid`` at capture; 0 for a word captured in reset
pam8     1     1 for PAM8 (M = 8 levels), 0 for PAM6 (M = 6)
adapt    1     adaptation enabled
gen      2     apply generation, counts APPLY commands modulo 4
======== ===== ==========================================================

Every stage uses its own word's tags, never the live control registers. A
change of mode or adaptation therefore takes effect on a word boundary.

Levels
~~~~~~

The nominal level of symbol value d is a[d] = 2d - (M-1), so PAM8 uses
-7, -5, ..., 7 and PAM6 uses -5, -3, ..., 5.

Number formats
--------------

============================= ========= ======================================
quantity                      format    note
============================= ========= ======================================
sample x                      s7        ADC code
coefficient c_i               s8        6 fraction bits, 64 = 1.0
FFE sum s                     exact     19 bits cover NTAPS = 16
FFE output y                  s9        1 fraction bit against x
DFE tap b                     s8        LSB of y
level L_j                     s9        LSB of y
threshold S_j = L_j + L_j+1   s10       twice the midpoint
gain G                        u7        LSB of y per unit of a[d]
z, e                          s12, s13  exact
tap and DFE integrators       s20       8 integer and 12 fraction bits
level integrators             s21       9 integer and 12 fraction bits
``ted_data``                  s10
============================= ========= ======================================

Function of one word
--------------------

FFE
~~~

Output j of the word (j = 0 to 31) is

    s_j = sum over i = 0 .. NTAPS-1 of c_i * x(j - POST + i)

so c_POST is the main tap, c_0 is the oldest postcursor tap and
c_(NTAPS-1) is the third precursor tap. The sum is exact. It is rounded to
nearest with ties up at bit 5 and saturated to 9 bits:

    y_j = sat9((s_j + 16) >> 5)

where ``>>`` is an arithmetic shift and sat9 clamps to -256 .. 255. With the
main tap at 64, y is twice x.

In the tile each product is built from the radix-4 Booth recoding of the
coefficient, c = sum over m = 0..3 of D_m * 4^m with
D_m = -2 c[2m+1] + c[2m] + c[2m-1] and c[-1] = 0. The recoding is done once
per tile and shared by both outputs. The 4 x NTAPS partial products of one
output are summed in one carry-save tree, then added, rounded and saturated.

Slicing under every hypothesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hypothesis h of the symbol before the pair (h = 0 .. M-1) the tile
forms

    z0(h) = y_2k - b * a[h]

and for each value s of the pair's first symbol

    z1(s) = y_2k+1 - b * a[s]

A value z is sliced against the M-1 thresholds in use:

    slice(z) = number of j in 0 .. M-2 with 2z >= S_j

In PAM8 all seven thresholds count. In PAM6 only S_0 to S_4 count, so level
5 is open above, and L6 and L7 play no part. With ordered levels this is the
nearest level; with unordered presets it is still defined.

The pair decision under h is d0 = slice(z0(h)) and d1 = slice(z1(d0)).

PAM6 resolver
~~~~~~~~~~~~~

PAM6 uses 32 of the 36 points of the 6 x 6 grid. The corners (0,0), (0,5),
(5,0) and (5,5) are not used. When (d0, d1) is a corner, one symbol is moved
one level inwards. For each symbol we take its distance past the threshold
that it would cross:

    D = S_0 - 2z   for a symbol at level 0
    D = 2z - S_4   for a symbol at level 5

with z0(h) for the first symbol and z1(d0) for the second. If D0 < D1 the
first symbol moves (0 to 1, or 5 to 4). Otherwise the second one moves, so a
tie moves the second symbol. The other symbol keeps its level. For example,
with PAM6 levels -80, -48, -16, 16, 48 and 80 (S_0 = -128), z0 = -75 and
z1 = -120 slice to (0, 0) and give D0 = -128 + 150 = 22 and D1 = 112, so the
pair becomes (1, 0).

PAM8 uses all 64 points and has no resolver.

Look-ahead map and composition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hypothesis h the resolved pair is (d0(h), d1(h)). The look-ahead map
of pair k is f_k(h) = d1(h), 8 entries of 3 bits. In PAM6 the entries for
h = 6 and 7 are 0.

The top composes the maps along the word, P_k = f_k o f_(k-1) o ... o f_0.
The register E holds the level of the last symbol of the previous word. For
each word

    E_used = min(E, 5) in PAM6, E in PAM8
    entry_0 = E_used, entry_k = P_(k-1)(E_used)
    E <= P_15(E_used)

The clamp matters only for the first PAM6 word after a PAM8 word. The pair
decision of tile k is (d0(entry_k), d1(entry_k)). Note that entry_k is also
the decision of the last symbol of pair k-1, and entry_0 that of sample 31
of the previous word.

Decision codes
~~~~~~~~~~~~~~

The codes are set-partitioned. The least significant bits choose between the
cosets of the coarsest lattice partition, so a code bit that is most likely
to be wrong in a two-dimensional decision is the lowest one.

PAM8, 6 bits, with p = d0 XOR d1 bitwise:

    code = {d0[2], p[2], d0[1], p[1], d0[0], p[0]}

Bit 0 is the checkerboard of the 8 x 8 grid, and bit 1 the column parity in
it, and so on at twice the distance.

PAM6, 5 bits, for the 32 points. Let i = d0 >> 1 and j = d1 >> 1 (0 to 2)
and let (P, Q) = (d0 & 1, d1 & 1), the 2Z^2 coset of the point. Then:

    code[0] = P XOR Q
    code[1] = P
    code[2] = (i + j) & 1

If i + j is odd, the point is one of (0,1), (1,0), (1,2), (2,1) of the
3 x 3 coset, and code[3] = i & 1, code[4] = i >> 1 if i is even and
j >> 1 if i is odd. If i + j is even, the point is the centre (1,1) or one of
the three corners (2u, 2v) that the coset keeps; the corner (2P, 2Q) is the
dropped one. A corner gives code[4:3] = {v, u}, and the centre takes the code
of the dropped corner, {Q, P}. The table in ``model/rxeq_model.py``
(``pam6_code``) lists all 32 entries.

``dec_data`` holds the code of pair k at bits [6k+5:6k] in PAM8 and
[5k+4:5k] in PAM6, where bits [95:80] are 0.

Errors and timing error
~~~~~~~~~~~~~~~~~~~~~~~

After the decision each tile recomputes z for both symbols with the resolved
decisions and the same b and levels that sliced the word:

    z_2k = y_2k - b * a[entry_k]
    z_2k+1 = y_2k+1 - b * a[d0]

and forms, for each symbol i with decision d_i,

    e_tap,i = z_i - G * a[d_i]      (tap and DFE error)
    e_lvl,i = z_i - L_(d_i)        (level error)

The tap error is taken against the fixed scale G * a[d] and not against the
tracked levels. Taps, b and the levels adapted from one error would keep a
free scale, and sign-sign LMS drifts along it; the fixed gain pins the scale.

The Mueller-Muller terms are formed from the ADC samples at the main cursor,
not from z. The equalizer adapts z towards zero intersymbol interference at
any sampling phase, so terms from z would lose the phase error:

    m_i = x_i * a[d_(i-1)] - x_(i-1) * a[d_i]     for i = 0 .. 31

where ``d_-1`` is E_used and ``x_-1`` is sample 31 of the previous word. Tile k forms
m_2k and m_2k+1 from samples in its own window. The top sums the 32 terms
and rounds and saturates the sum:

    ted_data = sat10((sum m_i + 8) >> 4)

Adaptation
----------

Sign-sign LMS runs in the top. Let sgn(v) be +1 for v >= 0 and -1 for v < 0.
For each word with valid = 1, adapt = 1 and the current generation:

================= =============================================================
parameter         update
================= =============================================================
tap c_i           A_i = number of outputs j with sgn(e_tap,j) = sgn(x(j-POST+i));
                  W_i <= sat20(W_i - (2 A_i - 32) << k_tap)
DFE tap b         A_b = number of j with sgn(e_tap,j) = sgn(a[d_(j-1)]);
                  W_b <= sat20(W_b + (2 A_b - 32) << k_dfe)
level L_d         N_d = number of symbols j with d_j = d and e_lvl,j >= 0,
                  less the number with d_j = d and e_lvl,j < 0;
                  W_Ld <= sat21(W_Ld + N_d << k_lvl)
================= =============================================================

The parameters in use are the integrators' integer parts, c_i = W_i >> 12,
b = W_b >> 12 and L_d = W_Ld >> 12. The step exponents k_tap, k_dfe and k_lvl
are 0 to 7. In PAM6 the levels 6 and 7 get no counts and keep their values.

Each tile sends its share of the counts (see the interface document), and the
top sums the 16 shares.

Sign-sign LMS is decision directed and need not converge from presets at
which the eye is closed. Convergence from the reset presets (main tap 64,
levels G times the nominal levels) within 40,000 cycles is claimed for one
lane, that of the bench cases: a two-pole pulse with its pole at 0.35 UI,
smeared by a Gaussian of 0.12 UI and with a 4% echo 6 UI later, sampled
0.15 UI before the Mueller-Muller lock point, 40 ADC codes per unit of
amplitude and Gaussian noise of 0.5 LSB rms, with G = 16 in PAM8 and 20 in
PAM6; there 16,248 of the 32,000 PAM8 decisions (51%) and 5,952 of the
32,000 PAM6 decisions (19%) of the first 1,000 words after the presets are
wrong, and none of the last 5,000 words.

When an update takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We write P(t) for the parameters held after edge t: coefficients, b, levels,
G, mode and adaptation. Word n uses P(n) at every stage, so all 32 outputs
and both slicing and error stages of a word see one set of values. The
update from word n is made at edge n+16:

    P(n+16) = P(n+15) + update from word n

so it first acts on word n+16. The top delays its broadcast of b, the
thresholds, the levels and G to match each stage, which is why the tile has
separate inputs for the slicing stage and the error stage.

Apply, load and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~

Software changes the core's state only through the command register CMD.

* APPLY copies CTRL, GAIN and STEP into the core and advances the generation.
  If LOAD is set with it, the preset coefficients, b and levels are loaded
  into the integrators (fraction bits zero).
* SNAPSHOT copies the parameters in use into the snapshot registers.

A command is performed at one clock edge T, called its landing edge. The
word captured at T carries the new tags and uses the new parameters:
P(T) holds the applied values. No LMS update is made at the landing edge
of an APPLY, and from T on only words of the new generation make updates. This discards the updates
still in flight from words before T, so a load is never disturbed by them
and adaptation stops exactly at word T when it is turned off. A mode change
should come with LOAD and the new mode's presets.

SNAPSHOT records P(T-1): the coefficients, b, levels, mode and adaptation bit
of word T-1. An APPLY and a SNAPSHOT in one command land on the same edge,
and the snapshot holds the values from before the apply.

The landing edge is the third rising ``clk`` edge after the ``pclk`` edge that
raises the request (see the APB to core handshake). In silicon it can move by
one edge, because the two clocks are asynchronous.

Pipeline and latency
--------------------

Edges are counted from edge 0, which captures word n at the pins. The
latency of a result is the number of register stages on its path, which is
also the number of cycles from the cycle in which a sample is driven on
``adc_data`` to the cycle in which its result is driven on the output.

==== =========== ==============================================================
edge where       step
==== =========== ==============================================================
0    top         pin register, zeroed when ``adc_valid`` is low, with the tags
1    top         word n in the history register, its last POST samples move
                 to the tail register at the next edge; word n+1 in the pin
                 register
2    tile        window register: tail of word n-1, word n, head of word n+1
3    tile        Booth partial products, first carry-save levels
4    tile        carry-save tree to two rows
5    tile        final add, round, saturate: y
6    tile        z and slicing under every hypothesis
7    tile        PAM6 resolver, look-ahead map and hypothesis table
8    top         prefix levels 1 and 2
9    top         prefix levels 3 and 4
10   top         E <= P_15(E_used); entry_k registered
11   tile        decision selected by entry_k and coded
12   top         ``dec_data`` and ``dec_valid`` registered: 13 stages
12   tile        z, tap and level errors, Mueller-Muller terms
13   tile        tile's term sum and LMS counts
14   top         partial sums of the terms and counts
15   top         ``ted_data`` and ``ted_valid`` registered: 16 stages
16   top         LMS integrators
==== =========== ==============================================================

The decision of a sample is driven 13 cycles after the sample (bound 14),
and its timing-error term 16 cycles after it (bound 17). The head of word
n+1 reaches tiles 14 and 15 straight from the pin register in one cycle.
Adding taps up to 16 adds one carry-save level and no cycle.

Tile window
~~~~~~~~~~~

Tile k's window holds samples 2k - POST to 2k + 1 + PRE (NTAPS + 1 samples).
At NTAPS = 12 the window reaches back into word n-1 for tiles 0 to 3 and
forward into word n+1 for tiles 14 and 15. At 16 taps it reaches back for
tiles 0 to 5.

Clocks, reset and test
----------------------

Clocks
~~~~~~

======== ========= ===========================================================
clock    period    use
======== ========= ===========================================================
``clk``  853.333   datapath, LMS and the core side of the handshake
``pclk`` 10 ns     APB register bank; asynchronous to ``clk``
======== ========= ===========================================================

In scan shift both clocks run at 100 MHz.

Core reset
~~~~~~~~~~

``rst_n`` clears its two-stage synchronizer asynchronously. Let f be the
first rising ``clk`` edge after ``rst_n`` falls and e1 the first one after it
rises. The core's registers are reset at every edge from f+1 through e1+16,
and the core takes its first word at edge e1+17. The reset is held 16 edges
past the synchronizer so that zero words flush every tile stage, since the
tiles hold no reset. As a result:

* words captured at edges f+1 .. e1+16 are invalid zero words with the reset
  tags (PAM8, no adaptation, generation 0), and they use the reset parameters;
* E is 0 for the word captured at e1+7, and the words from e1+7 on update it
  as usual;
* ``dec_data``, ``dec_valid``, ``ted_data`` and ``ted_valid`` are 0 after
  every edge from f+1 through e1+16, and the results of words captured
  before f+1 that fall after f+1 are lost;
* the core's parameters, mode, adaptation bit and generation return to their
  reset values (see the interface document). The APB bank keeps its
  presets, so software restores the core with one APPLY and LOAD.

The clock must run during reset. The block takes no ADC word while the core
is in reset.

APB reset
~~~~~~~~~

``presetn`` clears its synchronizer asynchronously and the bank's registers
are reset at the ``pclk`` edges that follow, up to the second edge after
``presetn`` rises. An APB reset returns every APB register to its reset
value and leaves the core and its traffic alone. The synchronizers of the
core's acknowledge and ready bits, and so core_down, are not reset by
``presetn``, because they follow the core. While the bank is in reset,
``apb_ready`` is low and no access is taken.

APB to core handshake
~~~~~~~~~~~~~~~~~~~~~

A command uses a four-phase request and acknowledge with held data. The APB
side raises the request at the first access-phase edge of the CMD write and
holds the command and the staged registers until the access ends. The core
synchronizes the request in two stages and performs the command at the next
edge, the third after the request rose. It then raises the acknowledge,
which the APB side synchronizes in two stages before it ends the access. A
SNAPSHOT copies the core's snapshot registers into the bank at that point.

The core accepts a request only after it has seen the request low since its
own reset ended. Its request synchronizer resets to 1, so a request that was
raised before a core reset and is still high stays unseen until the APB side
lowers it.

Core reset seen from the APB side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank keeps a flag, core_down, that records a core reset. The core's
ready bit is low from the fall of ``rst_n``, however short the pulse, until
the edge e1+17 at which the core leaves reset. The bank takes it through a
three-stage synchronizer whose first stage ``rst_n`` also clears
asynchronously, so that the bank records every core reset, also while
``pclk`` is at rest. core_down is the inverse of the last stage, and every
register and port of the bank reads it there, as one synchronized value:

* core_down is set at the second ``pclk`` edge after ``rst_n`` falls, so an
  access sees it from the third edge on;
* it is cleared at the third ``pclk`` edge after e1+17, so an access sees it
  at that edge and no longer at the next one;
* both edges can move by one in silicon, since ``rst_n`` and ``clk`` are
  asynchronous to ``pclk``. A second reset before the clear starts the count
  again from its own e1+17. With ``pclk`` at rest, the edges are counted from
  the first ``pclk`` edge after it starts again.

The bank raises the request only at an edge that follows one at which the
core was running, with no fall of ``rst_n`` between them. A CMD access that
meets a core reset which the bank has not yet seen therefore waits, without
a request, until core_down is seen. The core is held in reset for at least
17 ``clk`` cycles (14.5 ns), longer than a ``pclk`` cycle, so it never
leaves a reset and performs a command before the bank has seen that reset.

STATUS.CORE_READY reads the inverse of core_down. A CMD access whose first
access-phase edge sees core_down, or that sees core_down at any edge while it
waits for the acknowledge, completes at that edge with ``apb_slverr``. An
access that ends with an error therefore has no effect that outlasts the
reset: either the core never performed it, or the core reset undid it. A
SNAPSHOT that ends with an error leaves the bank's snapshot registers
unchanged. A command that the core performed before the reset, and whose
acknowledge reaches the bank before core_down does, completes without error;
the reset then undoes it.

``pclk`` may stop while no APB access is under way, a core reset included;
``clk`` must run during a core reset.

An APPLY whose request was raised is always performed by a running core,
even if ``presetn`` asserts before the access ends, because the request is
held for at least one ``pclk`` cycle.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop except the two stages of each reset synchronizer,
the core's ready bit, the first stage of the bank's ready synchronizer and
the bank's request enable, which have asynchronous pins. ASAP7's
scan flop has no asynchronous reset, so the datapath and control flops reset
synchronously from the synchronizers. Each tile has one scan chain. The top
forms chain c (0 to 7) from its own flops and tiles 2c and 2c+1, and chain 8
from its ``pclk`` flops. All chains enter and leave on the west edge.

The chains are stitched by the flow once the cells are placed
(``flow/scan_swap.tcl``). Chain c runs ``scan_in[c]``, tile 2c, a lockup
latch, tile 2c+1, a second lockup latch, and then the top's ``clk`` flops
that lie in column c, from east to west, to ``scan_out[c]``. The latches
(``DLLx1``, open while ``clk`` is low) hold each tile's last bit for half a
cycle, because the tiles' registers sit behind their own clock trees. A
synchronizer's first stage is always followed by its second stage in the
chain. Every scan flop has only an inverted output, so a chain inverts its
data once per flop; the number of flops in each chain is given by the
stitching log (``4_place.log``).

``scan_en`` and the chain ports are relaxed to one scan clock period in the
functional SDC (tile: 11 core cycles, top: 9 ns). This holds because
``scan_en`` is 0 throughout functional operation, and because the tester
changes it only with the clocks at the scan rate, never within 9.39 ns of a
clock edge. The scan shift testbench (``tb/scan_shift_tb.sv``) asserts this
rule at every change of ``scan_en``. With ``scan_en`` at 0 the scan flops
ignore ``SI``, so the chain ports carry no functional path.

Clock gates sit in the wrapper ``rxeq_clock_gate``. They cut the clock to
the adaptation logic of tile and top while a word makes no update, and to
the slicing lanes for levels 6 and 7 while the word is PAM6. ``scan_en``
opens every gate. In the top the synchronous reset is ORed into every gate's
enable, because a flop behind a closed gate would otherwise never see its
reset. The tile holds no state and needs none. A gated lane register keeps
its old value, which only a PAM8 word can read.

Floorplan
---------

The outline is about 4:1. Samples enter on the south edge and decisions
leave on the north edge, so every data flow crosses the block from south to
north. The tiles stand in two rows of eight with a horizontal spine between
them. Column c (west to east) holds tile 2c in the south row, in orientation
R0, and tile 2c+1 in the north row, mirrored about the x axis (MX), so both
tiles of a column face the spine with their pin edge. Samples stay in order
along the south edge and decisions along the north edge, and a tile's window
spans about four columns.

::

     north edge: dec_data (pairs 0 .. 15 west to east), dec_valid
     +----+-------------------------------------------------------+
     |    | north band: dec output registers                      |
     | W  | [t1] [t3] [t5] [t7] [t9] [t11] [t13] [t15]   MX       |
     | E  | spine: window, prefix network, E, LMS, broadcast,     |
     | S  |        term and count reduction                       |
     | T  | [t0] [t2] [t4] [t6] [t8] [t10] [t12] [t14]   R0       |
     |    | south band: pin registers, history, ted output        |
     +----+-------------------------------------------------------+
     south edge: adc_data (samples 0 .. 31 west to east), clk and ted_* at the centre
     west edge: APB, pclk, presetn, rst_n, scan

The west end holds the APB port, the synchronizers and the tail register's
first placement. The placer puts the configuration registers and the LMS
adders near the middle of the spine, where their wires reach every column.
The sizes of the tile, the channels, the bands and the die come from the
first synthesis and are recorded in ``runs/``. The spine's width is set by
its horizontal tracks: at 28 um the busiest cut of the global route (over
the LMS adders and the configuration registers) used 96% of its M4 tracks
and the detailed route did not converge there, so the spine is 36 um and
the die 676.9 x 196.6 um (3.44:1).

Tiles route on M1 to M5 and bring their supply pins up on M5. The top
routes signals on M1 to M7 and crosses the tiles on M6 and M7. M8 and M9
carry the top's power mesh, 1.6 um straps of each net every 5.4 um, fed by
the chip's bumps (one rail's bumps on a 43.2 um grid, each a 16 um pad).
Below it, M7 straps come every 5.4 um and M6 straps every 10.8 um, or every
5.4 um over the tiles, where they feed the tiles' M5 pins. The tiles draw
most of the current (236 of 271 mW), so the top's share of the 3% drop
(2%) is spent between the bumps and the tiles' pins.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge, climbs the central channel to
the spine and runs along it as a balanced trunk with one tap per column
(``flow/clock_trunk.tcl``). The trunk splits as a binary tree along the
spine, so every tap sits behind the same wire length and number of buffers.
Each tap feeds the clock pins of both tiles of the column, which face each
other across the spine, the clock gates of the column, and three branch
buffers, one each for the top's registers in the south band, the spine and
the north band of that column. The tiles split these three strips, so one
tree across a tile would leave its legs on both sides of it. Each clock gate
is copied once for every strip that holds its registers, so that each copy
drives a small tree beside its registers. The tree builder grows a tree
below each branch and each gate.

Delay buffers then align every branch and every gate on one target, the
latest mean arrival of any branch, gate or column of tile registers (the
tile's clk pin plus its own insertion delay, 176.8 ps at SS). An early
branch or gate gets buffers ahead of its input, and a column whose tiles
are early gets them ahead of the two clk pins. The core skew across the hierarchy must stay
within 100 ps. ``pclk`` has its own tree in the west end.

Budgets
-------

======================== ======================================================
item                     budget
======================== ======================================================
cells                    about 22,400 per tile at NTAPS = 16 and about 28,500
                         in the top's own logic, 387,000 in all (synthesis;
                         the plan had 15,000 for the top)
setup, SS 0.63 V 100 C   about 760 ps of logic and wire in a tile stage after
                         26 ps of uncertainty, 5% derate and setup; 650 ps for
                         a stage that crosses the tile boundary
hold                     8 ps uncertainty; no stage is a bare wire across the
                         tile boundary
static IR drop           1% of the supply inside the tile, 2% in the top's grid
SLVT                     at most 35% of cells; flops and clock buffers LVT
tile utilization         58% at the start
======================== ======================================================
