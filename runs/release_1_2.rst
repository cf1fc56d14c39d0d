Release 1.2 run
===============

We cloned commit d8b967b into a new folder, linked its ``build/`` to an empty scratch folder, copied the locked
files beside it (``signoff lock`` passed) and ran ``make signoff SIGNOFF_RECORD=--record`` and then ``make views
views-compare views-figures`` in that checkout, on that commit from clone to verdict. Sign-off was version 1.6d.
The run synthesized (03:44 UTC), built the frozen layout (done 03:50), ran the Vt recovery ECO (done 04:17), the
whole sign-off of ``cpr`` (verdict 05:04) and the project's checks on it, and then the whole sign-off of ``cpr_eco``
and the project's checks on the ECO database. The signoff target took 147.7 minutes and the views
5.9 minutes. The frozen ``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of run
``outline_skew`` (SHA-256 beginning bbd3e6b2 and 7e0912a6).

An earlier start of the same run on commit 0ba5f46 was cut off by a restart of the machine during the sign-off of
``cpr_eco``. Its logs were lost with the machine, so nothing below comes from it. A second start, on commit
cbe807f, was stopped during its ECO so that the pending rows' text could be corrected first; nothing below comes
from it either. Before the run above we ran
sign-off 1.6d's register check once on this release's synthesis placed into the floorplan only, and wrote what it
read into the pending rows of commit d8b967b; the routed netlist then read differently (below).

::

    SIGNOFF OPEN cpr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF OPEN cpr_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v

Both verdicts are SIGNOFF OPEN, not PASS: every check passed but ``rtl``, which is on the pending list with a
'tool:' reason, and the equivalence proof of each final netlist against the RTL passed in its place. The register
check read on the routed netlist::

    fail registers: 230 of 14827 registers' next states differ from the RTL: u_search.g_minimum[1].level_1[0][0], ...
    note: 87 registers of the RTL have no partner: u_search.prefix[7][46], u_search.prefix[7][45], ...
    note: 87 registers of the final netlist have no partner: u_search.pair_sum[0][0][9], ...

The probe on the unrouted netlist had read 2 and 15. The pending rows were corrected after the run to give both
(record of the register check's pairing, section "Sign-off 1.6d").

================================  =========================  ========================  ========================
figure                            cpr                        cpr_eco                   release 1.1 (cpr, eco)
================================  =========================  ========================  ========================
die                               213.84 x 109.08 um,        the same                  219.024 x 111.780 um,
                                  23,325.7 um2                                         24,482.5 um2
core, utilization (sign-off)      209.52 x 104.76 um, 72.1%  the same                  not recorded
setup slack, worst                +9.4 ps (func, SS)         +7.3 ps (func, SS)        +15.6, +7.3 ps
setup slack, shift at SS          +167.8 ps                  +167.8 ps                 +175.0 ps
hold slack, worst                 +9.9 ps (FF)               +9.9 ps (FF)              +11.4, +10.2 ps
clock skew                        32.6 ps                    32.6 ps                   48.5 ps
port register skew, SS            19.2 ps                    19.2 ps                   33.5 ps
clock slew                        31.6 ps                    31.6 ps                   31.0, 30.9 ps
power, workload run at TT         106.6 mW                   105.8 mW                  106.7, 105.9 mW
leakage at TT                     1.45 mW                    1.35 mW                   1.45, 1.35 mW
static drop, VDD                  1.09% (7.66 mV)            1.08% (7.55 mV)           1.61%
static drop, VSS                  1.03% (7.20 mV)            1.01% (7.07 mV)           1.91%
placed cells, wire                92,152, 399,662 um         the same                  see below
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage, mutants (all, control)  100%, 90%, 85%             100%, 90%, 85%            100%, 90%, 85%
frozen                            -                          0 added, 24,947 resized,  0 added, 22,386 resized,
                                                             0 moved, 0 rerouted       0 moved
================================  =========================  ========================  ========================

Sign-off counts 92,152 placed cells, nine fewer than the 92,161 cells after routing in the README's power table,
which gives 92,531 for release 1.1. The router's logs gave release 1.1 402,605 um of wire.

The worst VDD point is the first clock buffer behind the search line's gate, ``clkbuf_0__015450_`` at (136.0,
25.7), and the worst VSS point the slip line's register-file clock buffer beside its gate, ``u_slip.u_slip_line.
u_gate.u_icg_macro_clock_buffer`` at (175.2, 44.3). Neither is at the west input buffers, which set release 1.1's
1.91% on VSS. The port register skew is set by ``u_search_line.held_row[1]`` (273.4 ps against a mean of 254.2 ps
at SS), and no port register of the 478 is over the bar.

The project's checks on the frozen layout read: load 55.381 mW and idle 2.060 mW of standard-cell power (3.7%),
utilization 72.1% (69.0% of the core outside the macros), and the port registers' clock arrivals at SS within
16.8 ps (west), 9.0 (east), 1.9 and 3.1 (north) and 22.9 ps (scan ends) of the mean of all flops.
On the ECO database they read RVT 61.6%, LVT 26.3% and SLVT 12.2% of 92,152 cells (56,166 tap, fill and decap
cells and the 9 macros left out), against 44.7%, 30.8% and 24.5% on the frozen layout, and idle 1.908 mW against a
load of 54.215 mW (3.5%).

Standard-cell power at full load at TT, from ``scripts/power_breakdown.py`` on this run's ECO database (the
workload and ``--test qam64 --load-rows 69 569 106``): 54.215 mW on the workload and 56.891 mW on qam64, the same as
in run ``outline_skew``. The breakdown and the idle check then timed the layout without its wires (record "Power with
extracted wires", written for release 1.2.1). With the wires the same database reads 60.12 mW on the workload and
63.02 mW on qam64, over the 55.0 and 57.7 mW limits, and the layout measures' port register figures of this run
were also taken without wires (record "Clock arrivals at the port registers").

``make views views-compare views-figures`` then ran in the same checkout in 5.9 minutes and passed. Its
``compare.txt`` and ``figures.txt`` hold the same figures as those of run ``outline_skew`` that the integration
notes give (Timing models against the block, Clock, Interface timing); we compared them line by line.

Review of release 1.1
---------------------

==========  ====================================================================================
finding     this run
==========  ====================================================================================
W1 skew     clock skew 32.6 ps and port register skew 19.2 ps at SS on both levels, every port
            register and chain end within 30 ps of the mean (0 of 478 over 35.45 ps)
W2 retimed  no ``[[retimed]]`` entry; ``rtl`` open under its 'tool:' rows, equivalence passed on
            ``9_final.v`` and ``10_eco.v``
W3 IR drop  1.09% VDD and 1.03% VSS, the west input buffers no longer the worst point
W4 commit   one clone of d8b967b from clone to verdict, as above
W5 CI       ``.ci/run`` passed in 1,141 s on a clean clone of 9e35ee0
==========  ====================================================================================
