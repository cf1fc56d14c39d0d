Release 1.2.1 run
=================

We cloned commit df93b0d into a new folder, linked its ``build/`` to an empty scratch folder, copied the locked
files beside it (``signoff lock`` passed) and ran ``make signoff SIGNOFF_RECORD=--record`` and then ``make views
views-compare views-figures`` in that checkout, on that commit from clone to verdict. Sign-off was version 1.6d.
The run started at 09:03 UTC, built the frozen layout (done 09:08), ran the Vt recovery ECO (done 09:38), the whole
sign-off of ``cpr`` (verdict 10:32) and the project's checks on it, and then the whole sign-off of ``cpr_eco``
(verdict 11:53) and the project's checks on the ECO database. The signoff target took 184.3 minutes and the
views 9.4 minutes, while a CI run shared the machine. The frozen ``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of the
working build ``folded_names`` (SHA-256 beginning 13e9057a and 554c04c3), on which the power figures below and the
register check probes of the pairing record were taken.

::

    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v

``signoff/pending`` was empty and the configurations carry no ``[[retimed]]`` entry. The register check passed on
both levels::

    PASS  rtl          7 of 7 items passed, 2793 s
            registers: 12811 of 14872 registers' next states proved equal to the RTL
            note: not a full proof: 2061 of 46132 compare points rest on 20000 random cycles

================================  =========================  ========================  =======================
figure                            cpr                        cpr_eco                   release 1.2 (cpr, eco)
================================  =========================  ========================  =======================
die                               213.84 x 109.08 um,        the same                  the same
                                  23,325.7 um2
core, utilization (sign-off)      209.52 x 104.76 um, 72.1%  the same                  the same, 72.1%
setup slack, worst                +8.7 ps (func, SS)         +3.8 ps (func, SS)        +9.4, +7.3 ps
setup slack, shift at SS          +180.9 ps                  +180.9 ps                 +167.8 ps
hold slack, worst                 +10.7 ps (FF)              +10.0 ps (FF)             +9.9, +9.9 ps
clock skew                        30.9 ps                    30.9 ps                   32.6 ps
port register skew, SS            13.2 ps                    13.3 ps                   19.2 ps
clock slew                        26.7 ps                    26.5 ps                   31.6 ps
power, workload run at TT         106.5 mW                   105.7 mW                  106.6, 105.8 mW
leakage at TT                     1.46 mW                    1.35 mW                   1.45, 1.35 mW
static drop, VDD                  1.15% (8.03 mV)            1.13% (7.92 mV)           1.09%, 1.08%
static drop, VSS                  1.00% (7.03 mV)            0.99% (6.90 mV)           1.03%, 1.01%
placed cells, wire                91,734, 403,105 um         the same                  92,152, 399,662 um
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage, mutants (all, control)  100%, 90%, 85%             100%, 90%, 85%            the same
register check                    7 of 7 items               7 of 7 items              open, 'tool:' rows
frozen                            -                          0 added, 22,807 resized,  0 added, 24,947 resized
                                                             0 moved, 0 rerouted
================================  =========================  ========================  =======================

Release 1.2's figures come from its release record. The worst VDD point is again the first clock buffer behind
the search line's gate, ``clkbuf_0__015450_`` at (136.0, 26.2), and the worst VSS point a leaf buffer of the search
array's gated clock, ``clkbuf_leaf_48__015471_`` at (181.3, 97.2). The port register skew is set by
``u_search_line.held_row[4]`` (263.1 ps against a mean of 249.9 ps at SS), and no port register of the 478 is over
the bar.

The new names moved placement: the flow's final setup slack at SS is +3.4 ps (release 1.2: +4.9 ps) and its shift
setup +177.7 ps. The ECO first stopped on an anchor register's end (``u_anchor.s2_square_low[1][15]``) that a swap
two nets off its path had slowed. It now looks up to three nets from a missed path for swaps to take back, and in
this run took back 59 and 38 swaps two nets away. The ECO recovered RVT 61.0%, LVT 26.5% and SLVT 12.5% of the
cells, against 46.0%, 29.0% and 24.9% on the frozen layout, with 22,807 cells resized. The frozen layout's own
timing stood at +3.4 ps, under the ECO's margin of 5 ps, so the ECO let no swap cost that end anything and finished
at +3.7 ps in its own timing. Sign-off reads +3.8 ps after the ECO, lower than release 1.2's +7.3 ps.

The project's checks read the layout with extracted wires from this release on (records "Clock arrivals at the
port registers" and "Power with extracted wires"). On the frozen layout: load 61.196 mW and idle 2.248 mW of
standard-cell power (3.7%), utilization 72.1% (68.9% of the core outside the macros), and the port registers'
clock arrivals at SS within 11.3 ps (west), 9.5 (east), 6.7 and 6.7 (north) and 13.2 and 8.1 ps (scan ends) of the
mean of all flops, the scan figure equal to sign-off's 13.2 ps. On the ECO database they read RVT 61.0%, LVT 26.5% and SLVT 12.5% of 91,734
cells (58,195 tap, fill and decap cells and the 9 macros left out), and idle 2.103 mW against a load of 59.983 mW
(3.5%). That load is the power breakdown's workload figure on the same database.

Standard-cell power at full load at TT, from ``scripts/power_breakdown.py`` with wires on the ECO database of the
working build ``folded_names``, whose DEF is this run's byte for byte (the workload and ``--test qam64 --load-rows
69 569 106``): 59.98 mW on the workload and 62.92 mW on qam64, over the limits of 55.0 and 57.7 mW. Release 1.2 reads
60.12 and 63.02 mW the same way (record "Power with extracted wires").

``make views views-compare views-figures`` then ran in the same checkout in 9.4 minutes and passed. The read-back
gave setup 5.0 ps and hold 25.2 ps at SS in func mode, and hold 10.1 ps (func) and 6.9 ps (shift) at FF. The
integration notes give its comparison and figures (Timing models against the block, Clock, Interface timing).

Review of release 1.2
---------------------

==============  ==================================================================================
finding         this run
==============  ==================================================================================
X1 arrivals     the layout measures read 13.2 ps at the scan ends where sign-off's port register
                skew reads 13.2 ps, and on the release 1.2 layout 19.2 ps against 19.2 ps
==============  ==================================================================================

What was not run
----------------

- CI's command was not timed alone: ``.ci/run`` passed in 2,015 s on a clean clone of commit 7bd2cb8 with an
  empty home folder, while the views of this run were written beside it.
- The power breakdown on this run's own ECO database; it was taken on a byte-identical DEF.
- No change was tried to bring standard-cell power under its limits.
