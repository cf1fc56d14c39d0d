Release 1.6 run
===============

Release 1.6 is the 1.41 GHz grade (709 ps) with the shift mode timed as the requirements ask: every register
clocked and scan_en timed into every scan flop and clock gate (record "Shift mode with every register clocked").
Its RTL and netlist are release 1.5's. The flow's repair times scan_en as the shift mode does, so the placement is
new, and both power limits hold over five placements of it (record "Power across five placements, release 1.6
flow").

Record run
----------

Sign-off will not record its figures and apply the release bars in one run, so the record was renewed first. The
candidate, commit 583c7db, was cloned into a new folder beside the locked files (``signoff lock`` passed), its
``build/`` linked to an empty scratch folder, and ``make signoff SIGNOFF_FLAGS=--record`` run in it. It started at
08:58 UTC and ended after 88.4 minutes::

    SIGNOFF FAIL cpr (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cpr_eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

On both levels the crossings check found the path from rst_n into the reset synchronizer's first stage in shift
mode, where the configurations' entry for it named the func mode alone; with scan_en held at 1 that path had been
deselected in shift mode. Every other check and every project check passed, and both levels wrote their figures
to ``runs/signoff.csv``. Commit 0b46b55 widened the entry to both modes, and ``signoff run signoff/cpr.toml --only
crossings`` on the same netlist then passed (5 of 5 items). The crossings check writes no figure, so commit b7a3ef3
took the record run's ``runs/signoff.csv`` unchanged. Commits between 583c7db and b7a3ef3 change that entry, and
documents and run records, and none of the files that the flow reads.

Release run
-----------

Commit b7a3ef3 was cloned into a new folder in the same way (``signoff lock`` passed), and ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views views-compare views-figures`` ran in that checkout, on that commit
from clone to verdict. Sign-off was version 1.6d. The run started at 10:21 UTC, built the frozen layout (done 10:24) and ran the Vt
recovery ECO on 4 threads (done 10:36), ran the whole sign-off of ``cpr`` (verdict 11:02) and the project's
checks on it, and then the whole sign-off of ``cpr_eco`` (verdict 11:39) and the project's checks on the ECO
database. The signoff target took 84.3 minutes and the views 3.6 minutes.

::

    SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist), SCAN SHIFT PASS, MODE CLOCKS PASS,
    netlist cases: 2 passed, IDLE POWER PASS, LAYOUT MEASURES PASS, equivalence check passed: build/flow/9_final.v
    SIGNOFF PASS cpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    VT MIX PASS, IDLE POWER PASS, VT MIX PASS, RESET X PASS (rtl), RESET X PASS (netlist),
    SCAN SHIFT PASS, MODE CLOCKS PASS, netlist cases: 2 passed, equivalence check passed: build/eco/10_eco.v

``signoff/pending`` was empty and the configurations carry no ``[[retimed]]`` entry. With ``--release`` the check ``record`` ran against the renewed ``runs/signoff.csv``
and passed on 22 of 22 figures of both ``cpr`` and ``cpr_eco``, and the crossings check passed on both levels (5
of 5 items), in both modes. The frozen
``9_final.def`` and the ECO's ``10_eco.def`` are byte for byte those of the record run and of seed 1 of the power
record (SHA-256 beginning bd6d3be3 and b18eb900). Excerpts of both sign-off logs, with the scratch folder's path
written as ``build``, are in ``runs/release_1_6/``.

================================  =========================  ========================  =======================
figure                            cpr                        cpr_eco                   release 1.5 (cpr, eco)
================================  =========================  ========================  =======================
die                               213.84 x 109.08 um,        the same                  the same
                                  23,325.7 um2
core, utilization (sign-off)      209.52 x 104.76 um, 70.4%  the same                  69.7%
synthesized cells                 79,628                     79,628                    79,628
setup slack, worst                +10.6 ps (func, SS)        +6.3 ps (func, SS)        +7.3, +6.6 ps
setup slack, shift at SS          +174.3 ps (rst_n bound)    +174.3 ps                 +177.5 ps
hold slack, worst                 +11.7 ps (FF, both modes)  +10.9 ps (FF)             +11.7, +10.8 ps
registers clocked in shift mode   14,188 of 14,188           14,188 of 14,188          169 of 14,188
timed endpoints, exceptions       73,389, 5                  73,389, 5                 58,958, 6
scan_en setup, SS and FF          +6,416.4, +6,672.1 ps      +6,241.3, +6,617.9 ps     not timed
scan_en hold, SS and FF           +65.4, +34.1 ps            +120.1, +53.7 ps          not timed
clock skew                        27.5 ps                    27.5 ps                   26.7 ps
port register skew, SS            11.2 ps (func),            11.2 ps (func),           11.6 ps (func)
                                  16.1 ps (shift)            16.2 ps (shift)
clock slew                        33.8 ps                    33.8 ps                   33.2, 33.1 ps
power, workload run at TT         102.2 mW                   101.2 mW                  101.5, 100.9 mW
of it register files              67.2 mW                    67.2 mW                   67.2 mW
leakage at TT                     1.49 mW                    1.34 mW                   1.43, 1.35 mW
static drop, VDD and VSS          1.29%, 1.18%               1.26%, 1.15%              0.98%, 1.08% (cpr)
placed cells, wire                88,108, 401,441 um         the same                  87,056, 399,105 um
router violations, DRC judged     0, 0                       0, 0                      0, 0
coverage (lines, branches)        100%, 99.7%                100%, 99.7%               100%, 99.7%
mutants (all, control)            90%, 85%                   90%, 85%                  90%, 85%
================================  =========================  ========================  =======================

The scan_en figures are those of ``scripts/scan_en_slack.py`` on the run's shift-mode tables
(``runs/release_1_6/scan_en_slack.txt``): 14,179 SE pins and 252 gate test pins at each corner. In shift mode
scan_en reaches every flop, so sign-off's port check there holds all 14,179 against 500 ps (5% of 10 ns). The
shift mode's worst setup is the 300 ps bound on rst_n, as before. The static drop rose from release 1.5's, and its
worst point on both rails is now the root buffer of the search line's gated clock. The RTL is unchanged, so the
mutant check drew release 1.5's 30 and 20 mutants with the same six survivors.

Power with wires
----------------

``scripts/power_breakdown.py`` on the ECO database of seed 1 of the power record, byte for byte the run's, with
the windows of release 1.3 (``runs/release_1_6/power_workload.txt``, ``power_qam64.txt``). Sign-off's own power
check of ``cpr_eco`` summed to 33.997 mW of standard cells in its ``power/instances.tsv``, and the breakdown's
whole-run window gives 33.843 mW, 0.5% below (``power_whole.txt``).

=============================  ===========  ===========  ===========  ===================================
figure                         workload     qam64        whole run    release 1.5 (workload, qam64,
                                                                      whole run)
=============================  ===========  ===========  ===========  ===================================
standard cells                 53.021 mW    56.743 mW    33.843 mW    52.533, 56.196, 33.533 mW
limit                          55.0 mW      57.7 mW      -            -
highest of five placements     53.084 mW    56.812 mW    -            53.061, 56.783 mW
=============================  ===========  ===========  ===========  ===================================

DRC windows
-----------

Sign-off's drc check draws 49 of the die's 242 windows. Besides the release run's own draw of ``cpr_eco``, the
check ran on the same ECO database (SHA-256 beginning b18eb900, built in the working build from the flow of commit
f7a8873) with ``--seed 2`` and ``--seed 3``, each with its own ``--out`` (``signoff run signoff/cpr_eco.toml
--only drc --seed N``), while the record run went on. ``scripts/drc_windows.py`` placed each draw's window clips
on the die's grid (``runs/release_1_6/drc_windows.txt``):

================================  =======  ===========  ==============  ==============
draw                              windows  new windows  judged markers  stock markers
================================  =======  ===========  ==============  ==============
the release run's own             49       49           0               27,400
``--seed 2``                      49       34           0               29,620
``--seed 3``                      49       29           0               26,918
================================  =======  ===========  ==============  ==============

Each draw passed: no marker in a rule that sign-off judges, and the stock markers not judged. Together the three
draws covered **112 of the 242 windows (46.3%)**, the same windows as release 1.5's draws, and again none on the
bottom row along the south edge. The logs' excerpts are in ``runs/release_1_6/drc_seed2.txt`` and
``drc_seed3.txt``.

Views
-----

``make views views-compare views-figures`` then ran in the same checkout in 3.6 minutes and passed. The views'
16 chains of 886 to 887 flops, traced through the views' netlist, matched the flow's stitch report flop by flop,
and that report is release 1.5's. The shift-mode SDC view gives scan_en its input delays (3,000 ps maximum, 0
minimum) and holds it by no case analysis. The read-back gave setup 5.0 ps and hold 24.8 ps at SS in func mode,
and hold 11.3 ps at FF in both modes. The views' comparison and figures are in
``runs/release_1_6/views_compare.txt`` and ``views_figures.txt``, the same figures as the views of the working
build of the same database, and the integration notes give them (Timing models against the block, Clock, Interface timing).
The models' setup and hold match the derated block within 0.2 ps, and their clock-to-output the underated block
within 0.2 ps.

The layout picture of the README, ``doc/layout.png``, was drawn again from the run's ECO database by
``scripts/layout_picture.sh`` at 760 pixels.

CI alone
--------

After the release run and its views had ended, commit b7a3ef3 was cloned into a new folder beside the locked files
and ``.ci/run`` ran in it with an empty home folder. It started at 11:51:09 UTC and passed at 12:03:11 UTC, in 722 s
(12.0 minutes), with exit 0, the new mode clocks check among its project checks. Beside it ran only the editing
of documents, one drawing of the layout picture (7 s) and the whole-run power breakdown of the seed 1 build on
one core. Release 1.5 took 1,039 s the same way. A first start a few seconds earlier, with the environment cut to
four variables, was stopped before it had built anything, and the run above had the machine's own environment, as
CI has it.

What was not run
----------------

- Sign-off on placements 2 to 5; they are measured in the power record.
- The drc check's further draws on ``cpr``'s frozen database; they ran on the ECO database, which is the one handed
  to integration.
- A timing model with an arc for scan_en; the models are written in func mode, and scan_en's budget is in the
  shift-mode SDC view.
