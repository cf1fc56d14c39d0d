Synthesis Vt mix and first placements
=====================================

Synthesis maps at the slow corner with LVT, RVT and SLVT all allowed. The price that synthesis puts on
leakage decides how much SLVT it takes, and the cap is 28% of the cells. We tried four prices on the RTL of
commit 5edda80 at eight test phases, then placed the chosen netlist, and placed again once the RTL moved to
four test phases.

Leakage price
-------------

==============  =======  ======  ======  ======  =====================
leakage price   cells    LVT     RVT     SLVT    estimated setup miss
==============  =======  ======  ======  ======  =====================
0.05            128,955  24.8%   50.9%   24.3%   80 ps
0.10            129,163  30.7%   53.2%   16.0%   93 ps
0.15            130,453  34.6%   53.5%   11.9%   98 ps
0.40            131,436  33.3%   63.0%    3.6%   94 ps
==============  =======  ======  ======  ======  =====================

The estimate hardly moves with the mix, because the miss comes from logic depth in the anchor estimator and
the search array, not from the cells' speed. We kept 0.10, which leaves room under the cap for the Vt swaps of
timing repair. Repair took SLVT from 16% to 24% at placement and to 27% after the clock tree, so a lower
price would have pushed the layout over the cap.

Placement at eight test phases
------------------------------

The first placement used the flow's own cell bans only in synthesis, and repair then placed narrow xp cells
and HB1xp67 port buffers. With the bans applied in every stage the slack at placement rose from +11.8 ps to
+14.1 ps, so the bans cost nothing.

=============  ========  ===========  ===========  ========  ======
stage          WNS (ps)  TNS (ps)     hold FF      cells     SLVT
=============  ========  ===========  ===========  ========  ======
placement      +14.1     0            -5.6         138,184   23.7%
clock tree     -17.6     -2,628       +0.8         142,784   26.6%
=============  ========  ===========  ===========  ========  ======

After the tree the worst path ran from ``u_search.in_q_copy[6][1]`` to ``u_search.error_i[6][2][5]``:
24 SLVT cells and 656 ps of logic, launched at 286 ps and captured at 241 ps of clock latency. The derates
on the unshared part of the tree took about 37 ps, more than the 24 ps that the budget allows.

::

    u_search.error_i[6][2][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  924.71  942.33  -17.62 (VIOLATED)
    u_search.error_i[6][2][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  918.79  931.63  -12.84 (VIOLATED)
    u_interp.q_sin_5[6][20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     921.51  931.21   -9.70 (VIOLATED)

Four test phases
----------------

The RTL then moved to ``TEST_PHASES = 4`` with a shorter anchor window. At commit 429e468 (with an edit of the
anchor estimator that was not yet committed) synthesis gave 87,333 cells, 12.8% SLVT, on a core of 213.8 x
106.9 um, and the flow ran to GDS.

=============  ========  ========  ==========  ========  ======  =========
stage          WNS (ps)  TNS (ps)  hold FF     cells     SLVT    DRC
=============  ========  ========  ==========  ========  ======  =========
placement      +17.8     0         -5.7        97,744    23.8%
clock tree     +9.7      0         +0.8
global route   +6.4      0         +5.2
routed         +6.1      0         +5.0        101,200   24.7%   0
=============  ========  ========  ==========  ========  ======  =========

The routed figures come from the router's own extraction, read back through a SPEF at both corners. Before
that, the stage read extracted parasitics that never reached timing, and the report showed a hold miss of
31.7 ps into the register files that the wires do not have.

An earlier route of the same floorplan left 420 markers, all on M4 at the pin edge of the one register file
whose pins lay under an M5 track (``tools/logs/route_pin_access.txt``). The floorplan now shifts every macro
by less than one M5 pitch so that its pins fall between tracks, and the route came out clean.

The early sign-off run on the placed DEF passed lock, placement, exceptions, constrained and sdc in 6 minutes
on 8 cores.

Sign-off's slack and electrical checks on that routed layout then failed on 25 flops of the anchor line,
whose clock slew reached 439 ps against 320 ps and whose pulse width missed by 51 ps. The flow had hung the
three anchor register files on the leaf net nearest to them, and their six clock pins load 25 fF each. Two
scan outputs also reached their chains with no port buffer, because the ports were buffered before the chains
existed. The flow now gives each register file a clock buffer of its own, fed from that leaf net, and buffers
the ports after stitching. The next run (08ea3ef, 87,259 synthesized cells, 19.9% SLVT after routing) routed
clean at +3.6 ps and +5.1 ps of hold at FF, and passed sign-off's slack and electrical checks in both modes at
every corner.

Margins
-------

Sign-off read that layout with 7.5 ps of setup slack and only 0.2 ps of hold, on the input registers
(``eq_data[0]`` to ``in_data[0]``, minimum input delay 0 against the mean arrival). The flow had aimed at
5 ps of hold. With a hold margin of 10 ps alone the next run (88,232 cells) missed setup after routing by
2.95 ps on ``u_search.error_q[0][3][4]``, and with a setup margin of 5 ps added it routed clean at +10.7 ps of
setup and +11.8 ps of hold at FF.

=================================  ==========  ========  ========  =========
margins (setup, hold)              cells       WNS (ps)  TNS (ps)  hold FF
=================================  ==========  ========  ========  =========
0 ps, 5 ps                         87,259      +3.6      0         +5.1
0 ps, 10 ps                        88,232      -2.95     -10.4     +10.4
5 ps, 10 ps                        88,232      +10.7     0         +11.8
=================================  ==========  ========  ========  =========

Sign-off's placement, grid, macros, routing, slack, clocks and electrical checks then passed on that layout in
33 minutes on 8 cores, with 12.5 ps of setup and 10.3 ps of hold slack over both modes and all corners.

::

    PASS  clocks       10 of 10 items passed, 1970 s
    figures: die_area_um2=24483 core_area_um2=23072 cell_area_um2=14197 ... setup_slack_ns=0.012519 hold_slack_ns=0.01026

Not run yet: DRC, LVS, power, IR drop, equivalence and the gate-level benches.
The register files have a typical view only, so every figure that rests on them is an estimate.
