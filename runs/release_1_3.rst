Release 1.3 run
===============

We cloned commit 6634c38 into a new folder, linked its ``build/`` to an empty scratch folder, copied the locked
files beside it (``signoff lock`` passed) and ran ``make signoff SIGNOFF_RECORD=--record`` and then ``make views
views-compare views-figures`` in that checkout, on that commit from clone to verdict. Sign-off was version 1.6d.
The run started at 14:33 UTC, built the frozen layout (done 14:36), ran the Vt recovery ECO on 4 threads (done
14:50), the whole sign-off of ``cpr`` (verdict 15:21) and the project's checks on it, and then the whole sign-off
of ``cpr_eco`` (verdict 16:12) and the project's checks on the ECO database. The signoff target took 106.3 minutes
and the views 5.2 minutes. From 14:50 three power breakdowns of the run's ECO database and the layout picture ran
beside it, one core each.

The frozen ``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of the trial ``shadow_gate``
(SHA-256 beginning 655ebd18 and 8f8faccc; record "Power recovery of release 1.3, with wires"), whose flow ran on 6
threads and its ECO on 8.

::

    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v

``signoff/pending`` was empty and the configurations carry no ``[[retimed]]`` entry. Excerpts of both sign-off
logs, with the scratch folder's path written as ``build``, are in ``runs/release_1_3/`` (``signoff_cpr.txt``,
``signoff_cpr_eco.txt``), beside the views' comparison and figures. ``runs/signoff.csv`` holds the figures that the
run recorded.

================================  =========================  ========================  =======================
figure                            cpr                        cpr_eco                   release 1.2.1 (cpr, eco)
================================  =========================  ========================  =======================
die                               213.84 x 109.08 um,        the same                  the same
                                  23,325.7 um2
core, utilization (sign-off)      209.52 x 104.76 um, 71.3%  the same                  the same, 72.1%
synthesized cells                 79,628                     79,628                    79,585
setup slack, worst                +14.6 ps (func, SS)        +7.6 ps (func, SS)        +8.7, +3.8 ps
setup slack, shift at SS          +177.6 ps                  +177.6 ps                 +180.9 ps
hold slack, worst                 +10.9 ps (FF)              +10.6 ps (FF)             +10.7, +10.0 ps
clock skew                        25.7 ps                    25.7 ps                   30.9 ps
port register skew, SS            11.3 ps                    11.3 ps                   13.2, 13.3 ps
clock slew                        28.4 ps                    28.3 ps                   26.7, 26.5 ps
power, workload run at TT         102.5 mW                   101.8 mW                  106.5, 105.7 mW
of it register files              67.2 mW                    67.2 mW                   67.1 mW
leakage at TT                     1.45 mW                    1.34 mW                   1.46, 1.35 mW
static drop, VDD                  1.27% (8.87 mV)            1.26% (8.79 mV)           1.15%, 1.13%
static drop, VSS                  1.22% (8.56 mV)            1.21% (8.49 mV)           1.00%, 0.99%
placed cells, wire                90,702, 398,651 um         the same                  91,734, 403,105 um
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage (lines, branches)        100%, 99.7%                100%, 99.7%               100%, 100%
mutants (all, control)            90%, 85%                   90%, 85%                  90%, 85%
register check                    7 of 7 items               7 of 7 items              7 of 7 items
frozen                            -                          0 changes in logic,       0 changes
                                                             placement, tree, ports,
                                                             pins and layers
================================  =========================  ========================  =======================

The register check proved the next states of 12,093 of 14,182 registers equal to the RTL; 2,089 of 44,062 compare
points rest on 20,000 random cycles, as in release 1.2.1 (12,811 of 14,872). The worst VDD point is the root buffer
behind the derotator's input gate, ``clkbuf_0__014759_`` at (136.0, 14.9), and the worst VSS point an inverter
beside it at (135.7, 15.1). The port register skew is set by ``in_valid`` (246.4 ps against a mean of 257.8 ps at
SS), and no port register of the 477 is over the bar.

Branch coverage is 330 of 331 branches. The one not covered is the implicit else of ``else if (in_pop &&
do_write)`` in the shadow set's write block of ``cpr_cfg.sv`` (line 275): the shadow set's new clock gate passes an
edge only at reset or for a local write, so that branch can no longer be taken. It is a weakness of the RTL's text
that release 1.3 brought in, not of the tests; the bar is 90%.

The flow's final stage read +9.07 ps setup at SS in func mode, +179.7 ps in shift mode and +11.15 ps hold at FF in
both. The ECO recovered RVT 61.3%, LVT 27.3% and SLVT 11.5% of the cells, against 45.3%, 30.9% and 23.8% on the
frozen layout, and finished at +5.0 ps in its own timing; it took back 461 swaps that had cost a path its margin.

Project checks on the frozen layout, with extracted wires: load 54.979 mW and idle 1.813 mW of standard-cell power
(3.3%), utilization 71.3% (68.0% of the core outside the macros), and the port registers' clock arrivals at SS
within 11.3 ps (west), 7.1 (east), 7.0 and 6.4 (north) and 10.9 and 9.9 ps (scan ends) of the mean of all flops.
On the ECO database: RVT 61.3%, LVT 27.3% and SLVT 11.5% of 90,702 cells (57,837 tap, fill and decap cells and
the 9 macros left out), and idle 1.661 mW against a load of 53.835 mW (3.1%). The 16 scan chains hold 886 or 887
flops each, and every chain shifted its pattern without a mismatch.

Power with wires
----------------

``scripts/power_breakdown.py`` on this run's ECO database (``build/eco/10_eco.def``), with the scripts and windows
of release 1.2.1; the reports are in ``runs/power_1_3/``:

=============================  ===========  ===========  ===========  ===================================
figure                         workload     qam64        whole run    release 1.2.1 (workload, qam64,
                                                                      whole run)
=============================  ===========  ===========  ===========  ===================================
standard cells                 53.835 mW    57.500 mW    34.418 mW    59.983, 62.924, 38.460 mW
clock tree buffers and gates   7.691 mW     7.897 mW     5.171 mW     8.912, 8.976, 5.964 mW
register clock pins            10.840 mW    11.172 mW    7.020 mW     14.092, 14.210, 9.166 mW
register data and internal     11.290 mW    12.144 mW    7.258 mW     12.940, 13.547, 8.330 mW
combinational                  23.845 mW    26.123 mW    14.798 mW    23.859, 26.014, 14.815 mW
leakage                        0.169 mW     0.165 mW     0.172 mW     0.181, 0.177, 0.185 mW
limit                          55.0 mW      57.7 mW      -            -
=============================  ===========  ===========  ===========  ===================================

Both limits are met: the workload by 1.17 mW and qam64 by 0.20 mW. The margin on qam64 is small; a new placement
of the same netlist moved the trials' figures by a few tenths of a milliwatt.

Sign-off's power against the breakdown. Sign-off's power check of ``cpr_eco`` ran the whole workload case, 2,389
cycles, and its ``power/instances.tsv`` adds up to 34.575 mW of standard cells (20.694 internal, 13.702 switching
and 0.178 mW leakage; the 57,837 tap, fill and decap cells draw nothing) and 44.691 mW of register files, to which
sign-off adds 2.5 mW a file. The breakdown's whole-run window, 0 to 1694.155 ns, gives 34.418 mW of standard cells
and 44.212 mW of register files on the same database: 0.157 mW (0.45%) below sign-off for the standard cells, as
on release 1.2.1 (0.164 mW, 0.4%). The two figures agree within a few percent. What is left lies in the
extractions (sign-off's own against the router's rules), in the simulations (the bench in Verilator for sign-off,
in the simulator for the breakdown) and in the window's last half cycle.

After the read-back 98 drivers have no parasitics: 93 full-adder outputs (74 carry, 19 sum) that synthesis left
unused and the same 5 read data pins of the anchor and slip lines' third register files as in release 1.2.1. None
has a load, so none has a wire; the reports list each one.

Views
-----

``make views views-compare views-figures`` then ran in the same checkout in 5.2 minutes and passed. The read-back
gave setup 5.1 ps and hold 23.5 ps at SS in func mode, and hold 10.5 ps at FF in both modes. The integration notes
give its comparison and figures (Timing models against the block, Clock, Interface timing).

Review of release 1.2.1
-----------------------

=================  ==========================================================================================
finding            this run
=================  ==========================================================================================
Y1 power           53.84 mW on the workload and 57.50 mW on qam64 with wires, under 55.0 and 57.7 mW
Y2 sign-off power  the breakdown's whole run reads 34.418 mW against sign-off's 34.575 mW (0.45% below)
Y3 drivers         98 drivers without parasitics, each an unloaded adder output or an unread register file pin
Y4 CI              ``.ci/run`` passed alone in 1,115 s on a clean clone of 6634c38 (below)
=================  ==========================================================================================

CI alone
--------

After the release run and its views had ended, with nothing else running, we cloned commit 6634c38 into a new
folder beside the locked files and ran ``.ci/run`` in it with an empty home folder. It started at 16:25:50 UTC and
passed at 16:44:25 UTC, in 1,115 s (18.6 minutes), with exit 0: the model's tests and sign-off's function checks on
one branch, and the flow, the early check, the floorplan and scan check, sign-off's layout checks, the project's
checks and the equivalence proof on the other. Release 1.2 took 1,141 s the same way on commit 9e35ee0.

The model and the cases are those of release 1.2.1: ``make cases`` on a clean clone of commit fb5c9fe rewrote
``tests/cases/`` and left the work tree unchanged.

What was not run
----------------

- The power breakdown was not run at SS or FF; the limits are at TT.
- Sign-off's power check was not run on any trial; its figure comes from this run alone.
