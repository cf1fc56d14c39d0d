Rousay-CPR specification
========================

Rousay-CPR is one carrier phase recovery slice of a 90 GBd coherent DSP. It takes 8 symbols per cycle from the
equalizer at 1.41 GHz (clk_core, 709 ps) with no backpressure, and gives the demapper the same 8 lanes with the
carrier phase removed, after a latency that only the configuration sets. The phase comes from QPSK anchor slots by
a fourth-power estimate, is interpolated to every lane, and is refined for 16QAM and 64QAM symbols by a blind phase
search around the coarse phase. Known pilots in QPSK slots catch quadrant slips. The block is one flat level in
ASAP7 with nine SRAM macros.

Releases 1.0 to 1.4 are the 1.41 GHz grade (709 ps, 90 GBd: sixteen slices of 8 symbols per cycle). A 1.50 GHz
grade for 96 GBd (666 ps) was attempted in release 1.4 with this specification unchanged and is not released: the
implementation notes (Timing budgets) give its budgets and the run record "Where 666 ps fails" what limits it. The
period is set in one place, the first clock of the design description, which every consumer reads.

This document fixes the arithmetic bit for bit, the timing of every side path against the data path, and the
behaviour at reset, configuration changes and gaps. What is seen at the ports, the configuration packets and the
register map are in the interface notes (Rousay-CPR interface, all sections). The reference model implements this
document and is the arbiter where the RTL and the testbench disagree.

Rows and symbols
----------------

Every clock cycle carries one row of 8 lanes, valid or not. A row with eq_valid low is a bubble. Bubbles travel
through the whole pipeline, so the latency in cycles is fixed and a bubble adds nothing to any sum. Rows are
numbered c in the order in which they are sampled, and symbol n = 8c + l is lane l of row c. Bubble rows keep their
numbers.

Each lane word holds:

=============  ======  =================================================
field          bits    meaning
=============  ======  =================================================
I              10      signed two's complement, 9 fraction bits
Q              10      signed two's complement, 9 fraction bits
class          2       0 QPSK, 1 16QAM, 2 64QAM, from the slot sequencer
pilot          1       the slot carries a known pilot (QPSK slots only)
=============  ======  =================================================

Inside the block a row also carries its valid and sync flags, its quadrant tag F (2 bits), a segment parity bit and
the pilot symbol of its lowest pilot lane (2 bits). The row is 192 bits wide in every line: lane l occupies bits
23l+22 to 23l (I at the bottom, then Q, class and pilot), followed by F (185:184), valid (186), sync (187), segment
parity (188), pilot symbol (190:189) and one unused bit (191, written 0).

A phase is 12 bits unsigned, 4096 per turn. Rotating a symbol z by a phase p means multiplying it by exp(-j 2 pi
p / 4096), so that a received symbol carrying the carrier phase p comes back to its constellation point.

Common operations
-----------------

These operations are used by several units and are defined once.

- rhaz(x, n), rounding half away from zero: sign(x) times floor((abs(x) + 2^(n-1)) / 2^n).
- sat10(x): x clamped to the range -512 to 511.
- rot(z, c, s) for z = I + jQ and coefficients c, s with 9 fraction bits: the real part is
  sat10(rhaz(I c + Q s, 9)) and the imaginary part sat10(rhaz(Q c - I s, 9)).
- R(x), the rounding of a real constant: sign(x) times floor(abs(x) + 0.5).
- An arithmetic shift x >>> k is floor(x / 2^k).

Slot sequencer
--------------

The active configuration holds a slot pattern of L slots (1 to 32). Slot s has a class, a pilot flag and a pilot
symbol q (0 to 3). The pattern position of the first lane of a row is base(c), and lane l is at slot
(base(c) + l) mod L. After reset and after every configuration change base is 0. A valid row advances base by 8
modulo L, and a bubble does not advance it. A valid row with eq_sync high has base 0, so its lane 0 is slot 0.
eq_sync on a bubble is ignored.

A segment is a run of valid rows that ends at a bubble or before a row with eq_sync. The segment parity bit toggles
at the first row of every segment.

Anchor estimator
----------------

For every lane of a valid row whose class is QPSK (pilot slots included), with I and Q as integers from -512 to
511:

- a = (I I - Q Q) >>> 8, from -1024 to 1024
- b = (I Q) >>> 7, from -2044 to 2048
- p = (a a - b b) >>> 9, from -8192 to 2048
- r = (a b) >>> 8, from -8192 to 8192

(p, r) is the fourth power of the symbol, scaled. Other lanes and bubbles give (0, 0). The row sum X(c) is the sum
of (p, r) over the row's 8 lanes, and the flag h(c) is 1 when the row has at least one valid QPSK lane.

The window is centred on the row and spans 2M+1 rows, with M configured from 0 to 31:

- Y(c) = sum of X(k) for k from c-M to c+M
- H(c) = sum of h(k) over the same rows

If H(c) is 0, the anchor of row c keeps the unwrapped phase of row c-1. Otherwise the angle of (u, v) = (-Y_re,
-Y_im) is taken. QPSK points sit at 45 degrees, so their fourth power is real and negative at zero carrier phase,
and the negation makes that case read 0.

The angle comes from a vectoring CORDIC with the angle θ held in 16 bits (65536 per turn):

1. If u < 0: x = -u, y = -v, θ = 32768. Otherwise x = u, y = v, θ = 0.
2. For i = 0 to 11, from the values of the previous step: if y >= 0, then x = x + (y >>> i), y = y - (x >>> i),
   θ = θ + α(i); otherwise x = x - (y >>> i), y = y + (x >>> i), θ = θ - α(i).
3. θ is taken modulo 65536. The raw anchor phase is r4 = ((θ + 32) >> 6) mod 1024.

α(i) = R(65536 atan(2^-i) / 2 pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.

r4 is the carrier phase modulo a quarter turn, in 4096 units. X fits in 18 bits signed, Y in 23 bits signed, and x
and y in 26 bits signed over all iterations.

Unwrap
------

The unwrap register holds the unwrapped phase U (12 bits) and the quadrant offset F (2 bits). For a row whose
window holds a valid QPSK lane:

- d = (r4 - U[9:0]) mod 1024, read as a signed 10-bit number (d - 1024 when d >= 512)
- U = (U + d) mod 4096

The new low 10 bits therefore equal r4, and the top two bits take the carry or borrow. The loop closes in one
cycle in this form (a 10-bit compare and borrow, a 2-bit add and the slip-offset mux). Rows whose window holds no
valid QPSK lane keep U.

The unwrap also keeps a flag A(c), set once any window up to row c since reset or the last restart has held a valid
QPSK lane. The interpolator uses it to avoid interpolating from the reset value of U.

Let c0 be the first row taken after reset, or the restart row. U and F are 0 and A is clear up to row
c0 - M - 1. The rows before c0 count as bubbles, and the anchors of rows c0 - M to c0 - 1, whose windows reach
c0, are taken as for any row, so U(c0 - 1) and A(c0 - 1) can already hold the phase of rows from c0 on.

The phase used for row c is U(c) + 1024 F(c) mod 4096. F(c) is the value of the F register when row c's anchor is
taken, and the row carries it as its quadrant tag. The slip corrector sets F (see Slip corrector).

Interpolator and coarse rotation
--------------------------------

An anchor stands for the centre of its row, between lanes 3 and 4. For row c:

- D-(c) = U(c) - U(c-1) and D+(c) = U(c+1) - U(c), each modulo 4096 read as a signed 12-bit number, except that
  D-(c) = 0 when A(c-1) = 0
- weight w(l) = 2l - 7, so lanes 0 to 3 use D- and lanes 4 to 7 use D+
- t(l) = w(l) D-(c) for l <= 3, and w(l) D+(c) for l >= 4
- θ(l) = (U(c) + ((t(l) + 8) >>> 4) + 1024 F(c)) mod 4096

The offset is interpolated without F, and the row's own F(c) is added to all 8 lanes, so a row never holds two
offsets. U(c-1) and U(c+1) are the anchors of the neighbouring rows whether those rows are valid or not.

The coarse phase is quantized to 1024 per turn: θ10 = ((θ(l) + 2) >> 2) mod 1024. Its top two bits are the
quadrant q and its low 8 bits the index i. With the table S[k] = R(512 sin(2 pi k / 1024)) for k = 0 to 256 (S[256]
= 512):

=====  ===============  ===============
q      cos              sin
=====  ===============  ===============
0      S[256-i]         S[i]
1      -S[i]            S[256-i]
2      -S[256-i]        -S[i]
3      S[i]             -S[256-i]
=====  ===============  ===============

The coarse word is w = rot(z, cos, sin). It is computed for every lane, whatever its class.

Search array
------------

The test offsets are o(k) = 16k - 8(T-1) for k = 0 to T-1, with T = TEST_PHASES (4, set from the trial synthesis, so -24 to +24 in steps of 16,
about 1.4 degrees). Each has the constant coefficients cT(k) = R(512 cos(2 pi o(k) / 4096)) and
sT(k) = R(512 sin(2 pi o(k) / 4096)). For each 16QAM and 64QAM lane the test symbol is v(k) = rot(w, cT(k), sT(k)).

The nearest-point error of one component x of v(k):

=========  =========================  ==========================  ======================
class      n                          level                       distance shift
=========  =========================  ==========================  ======================
16QAM      clamp(x >>> 7, -2, 1)      (2n + 1) 64                 5
64QAM      clamp(x >>> 6, -4, 3)      (2n + 1) 32                 3
=========  =========================  ==========================  ======================

e = x - level for each of the two components, and the squared distance is e_I^2 + e_Q^2. It is truncated to 8
bits: dist(k) = min(255, (e_I^2 + e_Q^2) >> shift). QPSK lanes and bubbles have dist = 0 for every k, and so do the
symbols of rows before reset or a configuration change. dist is 255 whenever either component's error exceeds 90
(16QAM) or 45 (64QAM), so an implementation may clamp the errors before squaring.

The equalizer delivers 16QAM points at odd multiples of 64 and 64QAM points at odd multiples of 32 in each
component, and QPSK points (anchors and pilots) at (+-192, +-192), the corners of the 16QAM grid. The largest
point radius is then 317 (64QAM) and 272 (QPSK and 16QAM), which leaves headroom for noise within the 10-bit range
at any carrier phase.

The window of symbol n spans the 2K+1 symbols from n-K to n+K, across lanes and rows, with K configured from 0 to
31:

- W(k, n) = sum of dist(k, j) for j from n-K to n+K, at most 63 x 255, so 14 bits are exact
- the chosen index k*(n) is the k with the smallest W(k, n), the lowest k on a tie

Derotator
---------

A 16QAM or 64QAM lane leaves the derotator as y = v(k*) = rot(w, cT(k*), sT(k*)). A QPSK lane leaves as y = w.

Slip corrector
--------------

A valid row with at least one pilot lane is a pilot row. Its decision uses the lowest pilot lane l_p, the pilot
symbol q of that slot and the row's tag F:

- the quadrant of y(l_p): 0 for I >= 0 and Q >= 0, 1 for I < 0 and Q >= 0, 2 for I < 0 and Q < 0, 3 for I >= 0
  and Q < 0
- e = (q - quadrant) mod 4, the quarter turns that map the rotated pilot onto its known symbol
- s = (e - F) mod 4, the slip in the frame of the unwrap

The decision of pilot row c' sets the F register to (-s) mod 4 as an absolute value. Rows c >= c' + D_s + 16 carry
the new F (until the next decision takes over), where D_s = ceil(K / 8) + 12 is the search distance below.

Each row waits in the slip line for D_p rows. When it leaves, it is rotated by j^((s_row + F(row)) mod 4), where
j^1 takes (I, Q) to (-Q, I), j^2 to (-I, -Q) and j^3 to (Q, -I), and a negation of -512 gives 511. s_row is chosen
as follows:

- The decisions wait in order in a queue, each with the segment of its pilot row. The decision of pilot row
  c' is visible to row c when c' <= c + D_p - 4.
- If the oldest waiting decision is visible and belongs to the same segment as row c, s_row is its s. This is the
  first pilot at or after the row.
- Otherwise s_row is s_last, the s of the last decision taken out of the queue, or 0 after reset and after a
  configuration change. A word after the last pilot of its segment therefore keeps the s of its own segment, never
  a later segment's.
- When a pilot row leaves, its own decision is taken out of the queue and becomes s_last.

A segment parity bit alone cannot tell a segment from the one two segments later, so both sides of the slip line
count segment starts (a valid row whose parity differs from the previous valid row's) since reset or restart, in 6
bits. A queue entry holds the count of its pilot row, and a row belongs to the entry's segment when the counts are
equal. At most 61 segments can start between a row and a visible decision, so the count never aliases.

The configuration check guarantees that the decision of the first pilot at or after a row is visible when the row
leaves, whenever that pilot is in the row's segment (see Configuration). A pattern without pilots is legal. s and F
then stay 0.

Line depths and latency
-----------------------

Each side path meets its words exactly at the read side of a line. M, K and D_p are configured, and the other
distances follow: a row meets its anchor D_a = M + 16 rows after it is tagged, and its search choices
D_s = ceil(K / 8) + 12 rows after it leaves the coarse rotation. Each of the first two lines holds its rows a few
edges longer than that distance, because the stages after it take the rows later:

- anchor line, D_a + 3 = M + 19 words, at most 50 of the macro's 128 entries. The interpolator's first three stages
  compute the lane phases of a row from the anchor alone, and the row joins them at the fourth stage, straight
  from the line's output register.
- search line, D_s + 1 = ceil(K / 8) + 13 words, at most 17 of 64. The derotator's rounded row is its output,
  without an output register of its own, so the row reaches the derotator one edge later, and the search delays
  its choices by the same edge.
- slip line, D_p from 8 to 64

A row sampled on the eq_* pins at rising edge t appears on the dm_* pins after rising edge t + L, with

    L = M + ceil(K / 8) + D_p + 41

The deepest setting (M = 31, K = 31, D_p = 64) gives L = 140 cycles, within the 330 that the slice merge is sized
for. D_p trims the latency in steps of one cycle.

The fixed part of 41 cycles is made of:

The sampling edge itself loads the input register and adds no cycle.

==========================================  ======
segment                                     cycles
==========================================  ======
slot tags                                   1
anchor line (beyond M)                      19
interpolator and coarse rotation            3
search line (beyond ceil(K/8))              13
derotator                                   3
quadrant rotation and output register       2
==========================================  ======

Releases 1.0 to 1.2.1 split the same 41 cycles as 16, 6, 12 and 4 for the four middle segments, with the rows
carried through the interpolator's first three stages and through the derotator's output register.

M is limited to 31, which keeps the window's row sums in a 63-entry buffer of flip-flops. That buffer costs about
120 cells a row, and the trial synthesis at M up to 63 came to 100,000 cells against a working ceiling of 110,000
(see the runs). A window of 63 rows holds 504 symbols, far more QPSK anchors than the phase noise at 90 GBd lets
one average usefully, and the anchor line then uses at most 50 of its 128 entries.

The register files are deeper than the lines need, and chip integration can count on the spare depth. The write
address of each line steps through every entry, but only the last D words are ever read back:

=============  ========  ==============  =====================================================
line           entries   words in use    reason
=============  ========  ==============  =====================================================
anchor line    128       at most 50      D_a + 3 = M + 19, and M is at most 31 (above)
search line    64        at most 17      D_s + 1 = ceil(K / 8) + 13, and K is at most 31, so
                                         that a window of 2K+1 distances sums exactly in 14
                                         bits
slip line      64        up to 64        D_p is at most 64
=============  ========  ==============  =====================================================

A 64-entry file would therefore hold the anchor line and a 16-entry file the search line, but the block keeps the
128x64 and 64x64 register files that its requirements give.

Configuration
-------------

A configuration consists of L, the slot table, M, K and D_p. Packets write it into the shadow set. An apply packet
copies the shadow set, if legal, into the pending set, replacing any earlier pending set. The first valid row with
eq_sync that is sampled after the apply has been taken loads the active set from the pending set and restarts the
pipeline at that row. A configuration is legal when:

- 1 <= L <= 32
- the class of every slot below L is 0, 1 or 2, and a pilot slot below L is of class 0 (slots at or above L are
  not checked)
- M <= 31, K <= 31 and 8 <= D_p <= 64

A pattern of L slots has a pilot within any L consecutive symbols if it has one at all, so the first pilot at or
after a row is at most floor((L - 1) / 8) <= 3 rows later in the same segment. A decision is visible 4 rows before
its row leaves the slip line, so D_p >= 8 covers that distance. An eq_sync restarts the pattern and ends the
segment, so it cannot stretch the distance.

A restart makes the block behave as if it had just left reset with the new active set, and every row before the
restart row had been a bubble. The restart row is the first row with the new configuration. If it is sampled at
edge t0, the outputs after edges up to t0 + 1 still belong to the old stream, and from edge t0 + 2 dm_valid stays
low until the restart row leaves after edge t0 + L. No other row sampled before it leaves after edge t0 + 1. U, F, s_last and the decision
queue return to their reset values, and the anchor and search windows count the earlier rows as bubbles.

Reset
-----

rst_n is asynchronous at the pin. It passes a two-flop synchronizer, whose output clears the cfg_in_ready flop, and
one more register stage, whose output resets every other control register synchronously. The clock must run during
reset. The minimum reset pulse is 8 rising edges of clk_core with rst_n low, which covers the synchronizer and the
extra stage, the registered clock-gate enables with the reset ORed in, the gates' latches and one edge for the
registers themselves. After reset the active, pending and shadow sets hold the default
configuration (see the interface notes), the lines are empty, both handshakes are idle and the outputs are low.

Let t_r be the first rising edge at which rst_n is sampled high. Rows sampled on eq_* at edges up to t_r + 2 are
ignored, and the row sampled at t_r + 3 is the first one taken. cfg_in_ready is low until edge t_r + 3 and may rise
after it. When rst_n falls, cfg_in_ready is low from the third rising edge after the fall, so no word transfers
into logic that is in reset, and dm_valid and cfg_out_valid are low from the fifth (two for the synchronizer, one
for the extra stage, one for the gate enables and one for the registers) until valid data reaches them. A word or
row taken in the edges between the fall and those points may be lost.

Clock gating and idle
---------------------

The block has one clock. Unit-level clock gates stop whole units whose pipeline span holds no valid row. A line's
fill count restarts when its gate closes, as after reset and a restart, so no word written before the gap is ever
trusted again. A unit's gate enable is registered and comes from the valid flag one stage ahead of the unit, so it
opens in time for the first row after a gap. Gating is invisible at the ports: the outputs are exactly those of an
ungated design.

Below the unit gates, registers that hold their value in most cycles are gated too:

- The search array keeps the last eight rows of distances in a ring of eight slots, one slot written at each edge of
  its unit clock. Each slot has its own gate, enabled by a registered one-hot write pointer, so that seven of the
  eight slots hold still. The pointer steps only on edges that the unit gate passes, so a slot written a edges ago
  is read exactly as the shift register of the same depth would give it.
- Each lane of the search array has a gate for its symbol registers, which opens only for a valid 16QAM or 64QAM
  symbol, and a gate below the unit gate for its error registers, enabled by the registered flag of that symbol. A
  QPSK lane adds zero to every window sum, so its symbol and errors are never read while they hold.
- In the anchor's stages 1 to 5, which form the fourth powers, each lane's registers of each stage load only
  when their value can change. Only valid QPSK lanes carry data there, and the other lanes hold zeros. Stage 1 of
  a lane loads for a valid QPSK symbol and at the edge after one, to take its zeros back. Stage k loads at the edge
  after stage k - 1 of the same lane loaded, since otherwise its input is the value that it last loaded from.
  Every stage loads while reset is high. The load flags are registered per lane and stage (s1_live and s2_load
  to s5_load), and the loaded values are those of the ungated pipeline at every edge after reset.
- The configuration decoder's shadow set has a gate of its own, open at reset and at the edge that takes a local
  write. Its fields are narrower than the 8 bits from which synthesis gates an enable.
- Synthesis turns every register enable that 8 to 48 bits share into a clock gate (the anchor's window buffer and
  its lane stages, the slip corrector's decision queue, the pending and active configuration sets and the words, the
  slot sequencer's tag row and a few counters). Such a register loads exactly when its enable is true, as in the RTL.

Every gate, unit-level or not, takes scan_en on its test pin, so shift mode opens them all. The scan stage of the
flow connects the test pins of the gates that synthesis adds.

Idle means eq_valid low. The standard cells' power when idle must be at most 15% of their power at full load, at
the typical corner.

Verification rules
------------------

The testbench compares every output in every cycle with the reference model, including the zeros of invalid
rows. It measures the throughput and the latency at the deepest setting in its workload run, which prints
`FIGURE symbols_per_cycle` and `FIGURE latency_cycles`. The model's own unit tests cover the anchor at fixed carrier
phases and slips of one, two and three quadrants.

RTL freeze
----------

The RTL was frozen at commit 08ea3ef, after the first routed runs and the whole sign-off run called for no more RTL
changes. Later changes to ``rtl/`` each give their reason from a report, a review or a failing test. Release 1.1
changed the search array for power (the history ring and the lane gates), each commit citing the row of the power
breakdown of release 1.0 that it answers. Nothing seen at the ports changed.
