Release 1.4 run
===============

Release 1.4 is the 1.41 GHz grade (709 ps) signed off again under sign-off's release bars, with release 1.3's
design and layout. The 1.50 GHz grade (666 ps) that it set out to close is not released (the record "Where 666 ps
fails").

We cloned commit bd5b77a into a new folder, linked its ``build/`` to an empty scratch folder, copied the locked
files beside it (``signoff lock`` passed) and ran ``make signoff SIGNOFF_RECORD=--release`` and then ``make views
views-compare views-figures`` in that checkout, on that commit from clone to verdict. Sign-off was version 1.6d.
The run started at 19:30 UTC, built the frozen layout (done 19:32) and ran the Vt recovery ECO on 4 threads (done
19:45), ran
the whole sign-off of ``cpr`` (verdict 20:12) and the project's checks on it, and then the whole sign-off of
``cpr_eco`` (verdict 20:52) and the project's checks on the ECO database. The signoff target took 89.0
minutes and the views 4.9 minutes.

A first run of the same commit, started at 19:12 UTC with ``SIGNOFF_RECORD="--record --release"``, built the same
layouts and then stopped at sign-off with "SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own": sign-off refuses to record and to apply the release bars in one run. We stopped that run
and started the one above. Its figures are therefore judged by the check ``record`` against the committed
``runs/signoff.csv``, written by release 1.3's run on the same layout, and ``runs/signoff.csv`` is unchanged.

The frozen ``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of release 1.3's run (SHA-256
beginning 655ebd18 and 8f8faccc). The GDS files have the same size as release 1.3's, and of their records only the
280 that carry the library's and the structures' dates differ.

::

    SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, IDLE POWER PASS,
    LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, equivalence check passed: build/eco/10_eco.v

``signoff/pending`` was empty and the configurations carry no ``[[retimed]]`` entry. With ``--release`` the check
``record`` ran, and passed on 22 of 22 figures of both ``cpr`` and ``cpr_eco``. Excerpts of both sign-off
logs, with the scratch folder's path written as ``build``, are in ``runs/release_1_4/``.

================================  =========================  ========================  =======================
figure                            cpr                        cpr_eco                   release 1.3 (cpr, eco)
================================  =========================  ========================  =======================
die                               213.84 x 109.08 um,        the same                  the same
                                  23,325.7 um2
core, utilization (sign-off)      209.52 x 104.76 um, 71.3%  the same                  the same
synthesized cells                 79,628                     79,628                    79,628
setup slack, worst                +14.6 ps (func, SS)        +7.6 ps (func, SS)        +14.6, +7.6 ps
setup slack, shift at SS          +177.6 ps                  +177.6 ps                 +177.6 ps
hold slack, worst                 +10.9 ps (FF)              +10.6 ps (FF)             +10.9, +10.6 ps
clock skew                        25.7 ps                    25.7 ps                   25.7 ps
port register skew, SS            11.3 ps                    11.3 ps                   11.3 ps
clock slew                        28.4 ps                    28.3 ps                   28.4, 28.3 ps
power, workload run at TT         102.5 mW                   101.8 mW                  102.5, 101.8 mW
of it register files              67.2 mW                    67.2 mW                   67.2 mW
leakage at TT                     1.45 mW                    1.34 mW                   1.45, 1.34 mW
static drop, VDD and VSS          1.27%, 1.22%               1.26%, 1.21%              the same
placed cells, wire                90,702, 398,651 um         the same                  the same
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage (lines, branches)        100%, 99.7%                100%, 99.7%               100%, 99.7%
mutants (all, control)            90%, 85%                   90%, 85%                  90%, 85%
frozen                            -                          0 changes in logic,       the same
                                                             placement, tree, ports,
                                                             pins and layers
record                            22 of 22 figures within    the same                  not judged (--record)
                                  2% of the committed ones
================================  =========================  ========================  =======================

Power with wires
----------------

``scripts/power_breakdown.py`` of the release commit on the run's ECO database (taken from the first run above,
whose ``10_eco.def`` is byte for byte this run's), with the windows of release 1.3. The first lines of each report
are in ``runs/release_1_4/``:

=============================  ===========  ===========  ===========  ===================================
figure                         workload     qam64        whole run    release 1.3 (workload, qam64,
                                                                      whole run)
=============================  ===========  ===========  ===========  ===================================
standard cells                 53.835 mW    57.500 mW    34.418 mW    53.835, 57.500, 34.418 mW
limit                          55.0 mW      57.7 mW      -            -
=============================  ===========  ===========  ===========  ===================================

This answers finding 4 of the review of release 1.3: release 1.4's Vt-recovered database at 709 ps draws release
1.3's figures, since it is the same database. At 666 ps release 1.3's design, after its own Vt recovery, drew
59.826 and 63.906 mW (record "Where 666 ps fails").

DRC windows
-----------

Sign-off's drc check draws 49 of the die's 242 windows of about 10 um. Besides the release run's own draw of
``cpr_eco``, we ran the check alone on the run's ECO database with ``--seed 2`` and ``--seed 3``, each with its own
``--out``, after the run had ended, in its checkout (``signoff run signoff/cpr_eco.toml --only drc --seed N``), in 941 and
962 s side by side. ``scripts/drc_windows.py``
placed each draw's window clips on the die's grid (``runs/release_1_4/drc_windows.txt``):

================================  =======  ===========  ==============  ==============
draw                              windows  new windows  judged markers  stock markers
================================  =======  ===========  ==============  ==============
the release run's own             49       49           0               27,116
``--seed 2``                      49       34           0               29,117
``--seed 3``                      49       28           0               27,121
================================  =======  ===========  ==============  ==============

Each draw passed: no marker in a rule that sign-off judges, and the stock markers (13 or 14 rules that stock
blocks break too) not judged. Together the three draws covered **111 of the 242 windows (45.9%)**; the map in
``runs/release_1_4/drc_windows.txt`` shows which. No draw fell on the bottom row of windows, along the south edge
where the register files stand, and few on the two rows above it. The same two seeds on seed 1's build of the same
layout (``runs/placement_spread.rst``), run earlier, drew the same windows. The logs' excerpts are in
``runs/release_1_4/drc_seed2.txt`` and ``drc_seed3.txt``.

Views
-----

``make views views-compare views-figures`` then ran in the same checkout in 4.9 minutes and passed. The read-back
gave setup 5.1 ps and hold 23.5 ps at SS in func mode, and hold 10.5 ps at FF in both modes, and the views'
comparison and figures (``runs/release_1_4/views_compare.txt``, ``views_figures.txt``) are line for line release
1.3's, since they were written from the same database at the same period. The integration notes give them
(Timing models against the block, Clock, Interface timing).

The layout picture of the README, ``doc/layout.png``, was drawn again from the run's ECO database by
``scripts/layout_picture.sh`` at 760 pixels.

CI alone
--------

After the release run, its views and the two drc draws had ended, with nothing else running, we cloned commit
bd5b77a into a new folder beside the locked files and ran ``.ci/run`` in it with an empty home folder. It started
at 21:21:09 UTC and passed at 21:35:31 UTC, in 862 s (14.4 minutes), with exit 0. Release 1.3 took 1,115 s the
same way on commit 6634c38.

What was not run
----------------

- Sign-off with ``--record``: sign-off refuses it beside ``--release``, and the record of release 1.3 is that of
  the same layout.
- The drc check's further draws on ``cpr``'s frozen database; they ran on the ECO database, which is the one handed
  to integration.
- Sign-off at 666 ps on any layout (record "Where 666 ps fails").
