Release 1.5 run
===============

Release 1.5 is the 1.41 GHz grade (709 ps) with both power limits held over five placements of its netlist
(record "Power across five placements at 709 ps"). Its RTL and netlist are release 1.4's. The flow groups the scan
chains by clock gate and builds hold buffers of the kit's delay cells.

Record run
----------

Sign-off will not record its figures and apply the release bars in one run, so the record was renewed first. We
cloned the candidate, commit 23fe735, into a new folder, linked its ``build/`` to an empty scratch folder, copied
the locked files beside it (``signoff lock`` passed) and ran ``make signoff SIGNOFF_FLAGS=--record``. It started at
23:42 UTC and passed in 88.3 minutes::

    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both levels wrote their figures, 20 each, to ``runs/signoff.csv``, which commit b4b9093 took over unchanged. Commits
between 23fe735 and b4b9093 change documents and run records only, none of the files that the flow or sign-off
read.

Release run
-----------

We then cloned commit b4b9093 into a new folder in the same way (``signoff lock`` passed) and ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views views-compare views-figures`` in that checkout, on that commit from
clone to verdict. Sign-off was version 1.6d. The run started at 01:12 UTC, built the frozen layout (done 01:14) and ran the Vt recovery ECO on 4 threads (done
01:29), ran the whole sign-off of ``cpr`` (verdict 01:59) and the project's checks on it, and then the whole
sign-off of ``cpr_eco`` (verdict 02:42) and the project's checks on the ECO database. The signoff target took 97.4
minutes and the views 4.8 minutes.

::

    SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, netlist cases: 2 passed,
    IDLE POWER PASS, LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, netlist cases: 2 passed, equivalence check passed: build/eco/10_eco.v

``signoff/pending`` was empty and the configurations carry no ``[[retimed]]`` entry. With ``--release`` the check
``record`` ran against the renewed ``runs/signoff.csv`` and passed on 22 of 22 figures of both ``cpr`` and ``cpr_eco``. The
frozen ``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of the record run and of seed 1 of the
power record (SHA-256 beginning 2c8a77a7 and f26b05c9). Excerpts of both sign-off logs, with the scratch folder's
path written as ``build``, are in ``runs/release_1_5/``.

================================  =========================  ========================  =======================
figure                            cpr                        cpr_eco                   release 1.4 (cpr, eco)
================================  =========================  ========================  =======================
die                               213.84 x 109.08 um,        the same                  the same
                                  23,325.7 um2
core, utilization (sign-off)      209.52 x 104.76 um, 69.7%  the same                  71.3%
synthesized cells                 79,628                     79,628                    79,628
setup slack, worst                +7.3 ps (func, SS)         +6.6 ps (func, SS)        +14.6, +7.6 ps
setup slack, shift at SS          +177.5 ps                  +177.5 ps                 +177.6 ps
hold slack, worst                 +11.7 ps (FF)              +10.8 ps (FF)             +10.9, +10.6 ps
clock skew                        26.7 ps                    26.7 ps                   25.7 ps
port register skew, SS            11.6 ps                    11.6 ps                   11.3 ps
clock slew                        33.2 ps                    33.1 ps                   28.4, 28.3 ps
power, workload run at TT         101.5 mW                   100.9 mW                  102.5, 101.8 mW
of it register files              67.2 mW                    67.2 mW                   67.2 mW
leakage at TT                     1.43 mW                    1.35 mW                   1.45, 1.34 mW
static drop, VDD and VSS          0.98%, 1.08%               0.96%, 1.07%              1.27%, 1.22% (cpr)
placed cells, wire                87,056, 399,105 um         the same                  90,702, 398,651 um
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage (lines, branches)        100%, 99.7%                100%, 99.7%               100%, 99.7%
mutants (all, control)            90%, 85%                   90%, 85%                  90%, 85%
================================  =========================  ========================  =======================

The setup slack at SS is 7.3 ps smaller than release 1.4's on the frozen layout and 1.0 ps smaller after the
Vt recovery: release 1.4's placement, seed 1 of its flow, ended with +9.1 ps in the flow, and this one with +3.8 ps.
The mutant check drew the same 30 and 20 mutants as release 1.4, since the RTL is unchanged, with the same six
survivors, and the case ``depths``, a bench of its own, caught none of them. Sign-off's coverage and mutant figures
at a release count the design's own bench alone, so ``depths`` does not enter them, and its runs on the RTL
passed. Its runs on the synthesized, final and ECO netlists passed in the project's checks.

Power with wires
----------------

``scripts/power_breakdown.py`` on the run's ECO database (that of seed 1 of the power record, byte for byte), with
the windows of release 1.3. Sign-off's own power check of ``cpr_eco`` summed to 33.689 mW of standard cells in its
``power/instances.tsv``, and the breakdown's whole-run window gives 33.533 mW, 0.5% below.

=============================  ===========  ===========  ===========  ===================================
figure                         workload     qam64        whole run    release 1.4 (workload, qam64,
                                                                      whole run)
=============================  ===========  ===========  ===========  ===================================
standard cells                 52.533 mW    56.196 mW    33.533 mW    53.835, 57.500, 34.418 mW
limit                          55.0 mW      57.7 mW      -            -
highest of five placements     53.061 mW    56.783 mW    -            54.230, 57.894 mW (four)
=============================  ===========  ===========  ===========  ===================================

DRC windows
-----------

Sign-off's drc check draws 49 of the die's 242 windows. Besides the release run's own draw of ``cpr_eco``, the
check ran on the same ECO database with ``--seed 2`` and ``--seed 3``, each with its own ``--out``
(``signoff run signoff/cpr_eco.toml --only drc --seed N``), in the record run's checkout while that run's sign-off
went on, in 943 and 965 s. The database is byte for byte the release run's. ``scripts/drc_windows.py`` placed
each draw's window clips on the die's grid (``runs/release_1_5/drc_windows.txt``):

================================  =======  ===========  ==============  ==============
draw                              windows  new windows  judged markers  stock markers
================================  =======  ===========  ==============  ==============
the release run's own             49       49           0               27,650
``--seed 2``                      49       35           0               29,881
``--seed 3``                      49       28           0               26,585
================================  =======  ===========  ==============  ==============

Each draw passed: no marker in a rule that sign-off judges, and the stock markers not judged. Together the three
draws covered **112 of the 242 windows (46.3%)**. As in release 1.4, no draw fell on the bottom row of windows,
along the south edge where the register files stand. The logs' excerpts are in ``runs/release_1_5/drc_seed2.txt``
and ``drc_seed3.txt``.

Views
-----

``make views views-compare views-figures`` then ran in the same checkout in 4.8 minutes and passed. The views now
include ``cpr_scan_chains.txt``, whose 16 chains of 886 to 887 flops, traced through the views' netlist, matched the
flow's stitch report flop by flop. The read-back gave setup 4.2 ps and hold 23.8 ps at SS in func mode, and hold
11.6 ps at FF in both modes. The views' comparison and figures are in ``runs/release_1_5/views_compare.txt`` and
``views_figures.txt``, and the integration notes give them (Timing models against the block, Clock, Interface
timing). The models' setup and hold match the derated block within 0.1 ps, and their clock-to-output the
underated block within 0.5 ps.

The layout picture of the README, ``doc/layout.png``, was drawn again from the run's ECO database by
``scripts/layout_picture.sh`` at 760 pixels.

CI alone
--------

After the release run and its views had ended, we cloned commit b4b9093 into a new folder beside the locked files
and ran ``.ci/run`` in it with an empty home folder. It started at 02:56:25 UTC and passed at 03:13:44 UTC, in
1,039 s (17.3 minutes), with exit 0. Nothing else ran beside it but the editing of documents and one drawing of the
layout picture, 7 s on one core. Release 1.4 took 862 s the same way; CI now also runs the case ``depths`` on two
netlists and builds the flow with the delay cells.

What was not run
----------------

- Sign-off on placements 2 to 5; they are measured in the power record.
- The drc check's further draws on ``cpr``'s frozen database; they ran on the ECO database, which is the one handed
  to integration.
- Sign-off at 666 ps on any layout.
