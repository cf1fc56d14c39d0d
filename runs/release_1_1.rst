Release 1.1 run
===============

We ran ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of commit f33a695, with ``build/`` linked to a
scratch folder. It synthesized, built the frozen layout, ran the Vt recovery ECO, the whole sign-off of ``cpr``
and the project's checks on it, and then the whole sign-off of ``cpr_eco`` and the project's checks on the ECO
database. It took 193.6 minutes and ended without an error.

While the ECO ran, a run of sign-off's register check on the identical build ``power_lanes`` failed on 96 bits of
the search array's prefix and pair sums, which synthesis names by three indices and the RTL reader by two. We
listed those registers under ``[[retimed]]`` in both configurations (commit e075d4c) and fast-forwarded the clone to
that commit before its sign-off began. The commits between f33a695 and e075d4c change the sign-off configurations,
documents and records only, none of which the flow or the ECO reads. The frozen layout that the run built is
byte for byte that of ``power_lanes``, and the register check then passed on it.

::

    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    VT MIX PASS (recovered), IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v
    load: standard cells 54.437 mW, macros 69.453 mW (left out), activity on 100.0% of pins
    idle over load 3.6% against 15%, parasitics extracted from the routed layout

=================================  ========================  ========================  ==================
figure                             cpr                       cpr_eco                   release 1.0 ECO
=================================  ========================  ========================  ==================
setup slack, worst                 +15.6 ps (func, SS)       +7.3 ps (func, SS)        +0.79 ps
setup slack, shift at SS           +175.0 ps                 +175.0 ps                 +164.8 ps
hold slack, worst                  +11.4 ps (FF)             +10.2 ps (FF)             +10.9 ps
clock skew, port register skew     48.5 ps, 33.5 ps          48.5 ps, 33.5 ps          19.9 ps, 9.7 ps
clock slew                         31.0 ps                   30.9 ps                   27.1 ps
power, workload run at TT          106.7 mW                  105.9 mW                  115.3 mW
leakage at TT                      1.45 mW                   1.35 mW                   1.35 mW
static drop                        1.61% VDD, 1.91% VSS      1.61% VDD, 1.91% VSS      1.61%
RVT / SLVT share of cells          47.1% / 23.6%             61.9% / 12.2%             64.3% / 12.1%
standard cells at full load, TT    55.52 mW                  54.44 mW                  67.26 mW
idle over full load at TT          3.7%                      3.6%                      5.2%
frozen                             -                         0 added, 22,386 resized,  0 added, 24,123
                                                             0 moved                   resized, 0 moved
DRC judged, router violations      0, 0                      0, 0                      0, 0
coverage, mutants (all, control)   100%, 90%, 85%            100%, 90%, 85%            100%, 90%, 85%
=================================  ========================  ========================  ==================

Sign-off's power figure averages the whole workload run, its idle rows included, and adds 2.5 mW for each
register file; the standard-cell figures come from the idle power check's load window. The port register skew
is set by the last flop of scan chain 3, whose port is scan_out[3]; the functional port registers are within
11.4 ps of the mean in the views.

``make views views-compare views-figures`` then ran in the same checkout in 8.0 minutes. The read-back check
passed, and the comparison and figures were the same as in ``power_lanes`` (integration notes, Views).
