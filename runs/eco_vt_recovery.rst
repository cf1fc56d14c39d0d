Vt recovery ECO
===============

The routed block was frozen with 22.4% SLVT and 49.9% RVT cells, so the RVT floor of 35% was met before any
ECO. The ECO (``flow/eco.tcl``, ``make eco``) therefore recovers leakage: it swaps cells of the frozen routed
database between threshold voltages wherever slack allows. The three flavours of an ASAP7 cell share one
footprint, so no cell moves and no wire changes, and only the GDS is written again.

We developed and judged the ECO on a copy of the frozen database of the first whole sign-off run (the layout of
commit 76dbbf7, ``runs/signoff_first_whole.rst``). The ECO of commit 2ef9260 ran on it in 30.5 minutes, and
``make eco`` of commit cc008cf gave the same 24,667 swaps. The frozen database was then rebuilt with the denser
power grid (commit c750c33). On a copy of that, the ECO of commit 2ef9260 stopped in its third round, and commit
4e72dc8 closed it (section "Rebuilt database").

Method
------

Both modes are timed with their own constraints, at SS for setup and at FF and SS for hold, on parasitics
extracted once from the frozen wires. Clock tree cells, clock gates, macros, taps, fill and decap cells keep
their masters, and so do the 1,851 cells on the paths between the equalizer, demapper and configuration ports
and their registers. SLVT cells move to LVT first, then every LVT cell tries RVT, each phase in rounds of
falling setup slack (150, 60, 25 and 5 ps). A swap stands if every path through the cell keeps 5 ps of setup
plus 1 ps of reserve, and a register's own hold checks keep 10 ps. After each round every scene is checked,
and swaps on paths that went under a margin are taken back.

A first version moved each SLVT cell straight to RVT where it could. It left 13.4% SLVT, against 11.3% when
SLVT cells go to LVT first, because an RVT swap takes more of a shared path's slack. No hold buffer was needed,
since a swap never speeds up a data path.

========  ==============  ==============  ===============================
flavour   frozen          ECO             swaps
========  ==============  ==============  ===============================
RVT       50,360 (49.9%)  66,047 (65.5%)  13,422 LVT to RVT
LVT       27,860 (27.6%)  23,418 (23.2%)  8,980 SLVT to LVT
SLVT      22,614 (22.4%)  11,369 (11.3%)  2,265 SLVT to LVT and on to RVT
========  ==============  ==============  ===============================

The rounds, from ``build/eco/reports/10_eco.rounds.txt`` (slack in the flow's own timer):

====  ===  ========  ======  =======  ==========  =========  ========
from  to   floor ps  tried   swapped  taken back  setup WNS  hold WNS
====  ===  ========  ======  =======  ==========  =========  ========
SL    L    150       145     145      0           3.43       11.80
SL    L    60        1,956   1,911    0           3.43       11.80
SL    L    25        10,361  7,460    0           3.45       11.80
SL    L    5         10,107  1,951    0           3.45       11.76
L     R    150       116     116      0           3.45       11.76
L     R    60        4,808   4,480    137         3.49       11.69
L     R    25        11,597  8,414    116         3.72       11.59
L     R    5         21,712  2,737    29          4.39       11.59
====  ===  ========  ======  =======  ==========  =========  ========

Power
-----

Standard cells only. The vectorless figures come from the ECO's power report (``10_eco.power.txt``, every input
toggling 0.1 times a cycle), the workload figures from sign-off's power check at TT
(``signoff run signoff/cpr_eco.toml --only power``, on the frozen layout and on the ECO's).

====================================  =========  ==========  ======
figure                                frozen     ECO         change
====================================  =========  ==========  ======
leakage at TT, vectorless             0.256 mW   0.158 mW    -38%
leakage at SS, vectorless             1.705 mW   1.109 mW    -35%
total at TT, vectorless               351.6 mW   343.9 mW    -2.2%
leakage at TT, workload               0.289 mW   0.177 mW    -39%
total at TT, workload                 49.36 mW   48.46 mW    -1.8%
idle over full load at TT             5.5%       5.4%
====================================  =========  ==========  ======

The idle ratio of the frozen layout is the one in the README (3.80 of 68.8 mW). That of the ECO comes from
``make eco-checks`` (3.63 of 67.54 mW), which also passed the Vt mix with the RVT floor
(``vt_mix.py --recovered``).

Slack
-----

Sign-off's slack check (``--only slack``) on the frozen copy and on the ECO, in ps:

=====  ======  ============  ==========  ===========  =========
mode   corner  setup frozen  setup ECO   hold frozen  hold ECO
=====  ======  ============  ==========  ===========  =========
func   SS      +12.5         +4.5        +24.7        +24.6
func   TT      +98.9         +99.0       +16.6        +16.5
func   FF      +144.2        +144.3      +10.3        +11.3
shift  SS      +165.8        +165.7      +24.7        +24.6
shift  TT      +213.2        +213.2      +16.6        +16.5
shift  FF      +237.5        +237.5      +10.3        +11.3
=====  ======  ============  ==========  ===========  =========

The ECO's worst setup path runs from ``u_slot_seq.tag_lanes[181]`` to ``u_anchor.s1_sum[7][9]``. The flow's
timer reads it at +6.1 ps and sign-off at +4.5 ps, because sign-off's clock buffers are about 1 ps slower each.
On the frozen layout they disagree the other way. The flow's timer reads its worst path
(``u_anchor.y2[22]`` to ``u_anchor.theta_4[15]``, clocked through the anchor estimator's gate) at +3.4 ps,
while sign-off reads no path below +12.5 ps, so the ECO left that path's cells alone.

On the ECO database sign-off also passed frozen (24 items: 24,667 cells resized, none added, removed or moved,
no net rerouted) and electrical (no slew or load over its limit). The clocks check, run on the first version,
passed with a port-register skew of 13.9 ps and a clock slew of 28.2 ps at TT, as on the frozen layout.

Rebuilt database
----------------

On the rebuilt database the script of commit 2ef9260 stopped with 17 ends of the frozen database's own list
(ends already under 5 ps) a few hundredths of a picosecond worse, and no swap on their paths. The timer carries
the worst slew of a cell's inputs to its output, so a swap that drives another input of a path cell slows the
path without lying on it::

    before   3.091  22.881  10.755  406.561 v _103468_/Y (NAND2x2_ASAP7_75t_SL)
             1.572   9.886  21.247  427.982 v _103471_/Y (AND2x4_ASAP7_75t_SL)
    after    3.091  24.077  10.755  406.561 v _103468_/Y (NAND2x2_ASAP7_75t_SL)
             1.572   9.886  21.518  428.253 v _103471_/Y (AND2x4_ASAP7_75t_SL)

Commit 4e72dc8 therefore charges a missed path to any swap on a net of one of its cells, and lets an end that
was already under its margin lose up to 0.25 ps but never fall below zero. ``make eco`` then ran through in about
24 minutes, with 24,123 swaps (8,593 SLVT to LVT, 2,231 SLVT to RVT, 13,299 LVT to RVT).

==========================================  ==============  ==============
figure                                      frozen          ECO
==========================================  ==============  ==============
RVT                                         48,778 (48.8%)  64,308 (64.3%)
LVT                                         28,286 (28.3%)  23,580 (23.6%)
SLVT                                        22,873 (22.9%)  12,049 (12.1%)
leakage at TT, vectorless                   0.258 mW        0.166 mW
leakage at SS, vectorless                   1.719 mW        1.158 mW
total at TT, vectorless                     349.6 mW        342.3 mW
idle over full load at TT                   not run         5.2% (3.51 of 67.26 mW)
setup func SS, sign-off                     +0.86 ps        +0.79 ps
setup func TT, FF                           +94.9, +142.3   +94.7, +142.2
setup shift SS, TT, FF                      +164.9, +211.7  +164.8, +211.7
                                            +235.9          +235.9
hold SS, TT, FF (both modes)                +26.3, +17.7    +26.2, +17.5
                                            +10.4           +10.9
==========================================  ==============  ==============

Sign-off's frozen check passed all 24 items (24,123 cells resized, none added, removed or moved, no net
rerouted) and its slack check all 36. The worst setup path, ``u_search.in_i_copy[2][1]`` to
``u_search.error_q[2][0][0]``, is the frozen database's own, which the flow's timer reads at -0.36 ps. The ECO left
its cells alone and it lost 0.07 ps to swaps beside it. ``make eco-checks`` passed: SLVT 12.1%, RVT 64.3%, idle
5.2% of full load.

Not run
-------

No whole sign-off was run on either ECO database, so DRC, LVS, equivalence, gate-level simulation, IR drop and
the other checks of ``signoff/cpr_eco.toml`` are still open. The new GDS was written but not checked against the
deck. Electrical, clocks and power ran on the ECO of the first layout only, and the idle ratio of the rebuilt
frozen database was not measured here. The ECO of commit 4e72dc8 was not run again on the first layout.
