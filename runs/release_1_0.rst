Release 1.0 run
===============

We ran ``make signoff SIGNOFF_RECORD=--record`` in a clean checkout of commit 0f3aa5e. It synthesized and built
the frozen layout again, ran the Vt recovery ECO, the whole sign-off of ``cpr`` and the project's checks on it,
and then the whole sign-off of ``cpr_eco`` and the project's checks on the ECO database. It took 170.5 minutes
and ended without an error. The figures of ``cpr`` were the same as the reference in ``runs/signoff.csv``, and
the run added the figures of ``cpr_eco``. The commits after 0f3aa5e change documents, records and the picture
only.

::

    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    VT MIX PASS (recovered), IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v

=================================  ========================  ========================
figure                             cpr                       cpr_eco
=================================  ========================  ========================
setup slack, worst                 +0.86 ps (func, SS)       +0.79 ps (func, SS)
hold slack, worst                  +10.4 ps (FF)             +10.9 ps (FF)
clock skew, port register skew     19.8 ps, 9.7 ps           19.9 ps, 9.7 ps
clock slew                         27.2 ps                   27.1 ps
power, workload at TT              116.2 mW                  115.3 mW
leakage at TT                      1.45 mW                   1.35 mW
static drop                        1.61% VDD, 1.60% VSS      1.61%
RVT / SLVT share of cells          48.8% / 22.9%             64.3% / 12.1%
idle over full load at TT          5.4%                      5.2%
frozen                             -                         0 added, 24,123 resized, 0 moved
DRC judged, router violations      0, 0                      0, 0
=================================  ========================  ========================

``make views`` was run on the ECO database in the working build of commit ee1717a (same layout, same ECO) and
passed its read-back check. It was not run in the clean checkout.
