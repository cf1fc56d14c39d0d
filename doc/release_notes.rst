Release notes
=============

Every release of Rousay-CPR is one commit of main, judged by a whole sign-off run in a clean clone of that
commit. The run's record stays in ``runs/``, and the newest release comes first.

Release 1.6
-----------

Release 1.6 is commit b7a3ef3, the 1.41 GHz grade (clk_core at 709 ps, 90 GBd). Its record is
``runs/release_1_6.rst``, with ``runs/shift_mode_clocks.rst`` for the shift mode and ``runs/power_1_6.rst`` for
the five placements.

Release 1.6 keeps release 1.5's RTL, netlist (79,628 synthesized cells), function, latency, ports, outline, macros,
power grid, clock plan and scan chain order, and changes how the shift mode is timed:

- The shift-mode constraints give scan_en a budget (3,000 ps at most, 0 at least, from the mean clock arrival) in
  place of a case of 1 on its port, under which the kit's clock gates passed no clock. Sign-off, the ECO, the
  flow's final stage and the views now clock all 14,188 register clock pins in shift mode, where 169 were clocked
  before, and time scan_en, setup and hold, into the 14,179 scan flops' SE pins and the 252 clock gates' test
  pins. The shift-mode SDC view hands the budget over, and the integration notes state it.
- The flow's repair times scan_en as an input at the mean clock arrival, with its hold into the SE pins repaired,
  so the placement is new. Over five placements of the new flow the highest draws 53.08 mW on the workload and
  56.81 mW on qam64, and the released placement 53.02 and 56.74 mW.
- ``scripts/mode_clocks.py``, in ``make fast-checks``, fails when a register, register file or clock gate has no
  clock edge in a mode.
- The reset synchronizer's crossing entry covers the shift mode, where the synchronizer's functional input is now
  live.
- The interface notes, specification and integration notes close five gaps: status bit 1 and a write without
  payload words, U, F and A before the first row after reset or a restart, the words taken while cfg_out is
  stalled, the bound for a status reply and a word behind a waiting one, and the end of the configuration chain.

The record was renewed first: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 583c7db, the
candidate, wrote both levels' figures in 88.4 minutes but failed sign-off's crossings check on both, since the
reset synchronizer's entry named the func mode alone. Commit 0b46b55 widened the entry to the shift mode, and the
crossings check then passed on the same netlist; the check writes no figure, so the record run's
``runs/signoff.csv`` was committed as b7a3ef3. The release run was ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make views views-compare views-figures`` in one clean clone of b7a3ef3. It gave **SIGNOFF PASS** for
``cpr`` (29 passed) and ``cpr_eco`` (30 passed) under the release bars, the check ``record`` passing on 22 of 22
figures of both against the renewed record. Every project check, the new mode clocks check among them, and the
equivalence proof of both final netlists passed, and ``signoff/pending`` was empty. The signoff target took 84.3
minutes and the views 3.6 minutes. Sign-off's drc check ran on two further draws of the release database, and the
three draws passed with no judged marker and covered 112 of the die's 242 windows together.

The layout picture of the README was drawn again from the release run's ECO database. CI's command ``.ci/run``
passed in 12.0 minutes (722 s) on a clean clone of the release commit b7a3ef3 with an empty home folder, after
the release run (11:51 to 12:03 UTC).

Release 1.5
-----------

Release 1.5 is commit b4b9093, the 1.41 GHz grade (clk_core at 709 ps, 90 GBd). Its record is
``runs/release_1_5.rst``, and the power record ``runs/power_1_5.rst``.

Release 1.5 is a power recovery in the flow alone, with release 1.4's RTL, netlist (79,628 synthesized cells),
function, latency, ports, outline, macros, power grid and clock plan. It holds both power limits over five
placements of the netlist, where release 1.4 held qam64's on its own placement only:

- The scan chains are grouped by clock gate within each half-stripe (row P4 of release 1.2.1's power record). Over
  seeds 1 to 4 this saved 0.10 to 0.38 mW on the workload and 0.17 to 0.40 mW on qam64, and took 2,300 to 2,800
  cells off the layout.
- Hold repair may take the kit's delay cells HB1xp67 to HB4xp67, which the flow otherwise keeps out (row H1 of the
  release 1.5 power record, 1.66 mW of hold buffers on qam64). Over seeds 1 to 4 this saved 0.95 to 1.04 mW on the
  workload and 0.89 to 0.99 mW on qam64, and seed 5, which had missed the flow's setup check by 2.54 ps, met it.
- The highest of the five placements draws 53.06 mW on the workload and 56.78 mW on qam64 (seed 3), and the
  released placement, seed 1, 52.53 and 56.20 mW.

It also adds:

- the case ``depths`` beside the locked twelve, with gaps of exactly the anchor and search lines' depths at the
  shallowest and deepest settings, run by sign-off as a bench of its own and on the netlists by
  ``scripts/netlist_cases.py``
- the chain order in the views (``cpr_scan_chains.txt``), traced through the views' netlist and held to the flow's
  report by ``scripts/scan_chains_view.py``
- ``design.json`` in the stamps of every stage, since a scratch build synthesized at 666 ps had been taken as
  current
- ``SIGNOFF_FLAGS`` in place of ``SIGNOFF_RECORD``, and this document, which holds the history that the README
  held

The record was renewed first: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 23fe735, the
candidate, gave SIGNOFF PASS for ``cpr`` (28 passed) and ``cpr_eco`` (29 passed) in 88 minutes, and its
``runs/signoff.csv`` was committed as b4b9093, which changes nothing else that sign-off reads. The release run was
``make signoff SIGNOFF_FLAGS=--release`` and then ``make views views-compare views-figures`` in one clean clone of
b4b9093. It gave **SIGNOFF PASS** for ``cpr`` (29 passed) and ``cpr_eco`` (30 passed) under the release bars, the
check ``record`` passing on 22 of 22 figures of both against the renewed record. Every project check and the
equivalence proof of both final netlists passed, and ``signoff/pending`` was empty. The signoff target took 97.4
minutes and the views 4.8 minutes. Sign-off's drc check ran on two further draws of the release database, and the
three draws passed with no judged marker and covered 112 of the die's 242 windows together.

The review of release 1.4 (design review, Review of release 1.4, A1 to A3) and the review of the release 1.5 plan
(B1 to B4) are answered there.

The layout picture of the README was drawn again from the release run's ECO database. CI's command ``.ci/run``
passed in 17.3 minutes (1,039 s) on a clean clone of the release commit b4b9093 with an empty home folder, after
the release run (02:56 to 03:14 UTC), with only the editing of documents and a 7 s picture drawing beside it.

Release 1.4
-----------

Release 1.4 is commit bd5b77a, the 1.41 GHz grade (clk_core at 709 ps, 90 GBd). Its record is
``runs/release_1_4.rst``.

Release 1.4 keeps release 1.3's design and layout byte for byte, and adds:

- the clock period in one place, the first clock of ``design.json``, which the functional constraints, sign-off, the
  testbench runs and the power and idle scripts read and synthesis checks
- the timing budgets at 709 and 666 ps (implementation notes, Timing budgets)
- ``scripts/path_classes.py``, which sorts a layout's failing endpoints by unit and kind and gives the slack of
  every one-cycle loop
- the placer's seed as a setting, and the measured spread of four placements (``runs/placement_spread.rst``)
- sign-off's release bars in the release run, and two more draws of sign-off's DRC windows

The release run was ``make signoff SIGNOFF_RECORD=--release`` and then ``make views views-compare views-figures`` in
one clean clone of bd5b77a with sign-off 1.6d. It gave **SIGNOFF PASS** for ``cpr`` (29 passed) and for ``cpr_eco``
(30 passed) under the release bars. Every project check and the equivalence proof of both final netlists passed, and
``signoff/pending`` was empty. The signoff target took 89.0 minutes and the views 4.9 minutes. A first start of the
same commit with ``SIGNOFF_RECORD="--record --release"`` was refused, because sign-off will not record and apply the
release bars in one run. The figures were therefore judged against the committed ``runs/signoff.csv``, which release
1.3's run wrote on the same layout, and the check ``record`` passed on 22 of 22 figures of both levels.

The review of release 1.3 (design review, Review of release 1.3, Z1 to Z4) is answered:

- The release run applied the release bars.
- Sign-off's drc check ran on two further draws of the release database. All three draws passed with no judged
  marker and covered 111 of the die's 242 windows together.
- Four placements of the release netlist span 0.40 mW on the workload and 0.39 mW on qam64, so release 1.3's qam64
  margin of 0.20 mW rests on its placement. Two of the three new placements miss qam64's limit, by 0.13 and 0.19 mW.
  The released placement is rebuilt exactly from its commit, and the workload has 1.17 mW in hand, more than the
  spread.
- Release 1.4's Vt-recovered database draws 53.84 mW on the workload and 57.50 mW on qam64 with wires at 709 ps.
  These are release 1.3's figures, since it is the same database.

A trial that stitched the scan chains by clock gate as well as by place saved about 0.2 mW on each case over three
placements and met qam64 on all three (``runs/scan_stitch_by_gate.rst``). It is not in release 1.4, whose layout is
release 1.3's. On that layout 3,799 buffers on scan paths between chain neighbours under different clock gates draw
0.55 mW on the workload and still switch with functional data.

Release 1.4 set out to close a 1.50 GHz grade for 96 GBd at 666 ps in the same outline, and did not. At 666 ps
release 1.3's design closes the flow's own timing by only 2.2 ps, with 31.2% of its cells in SLVT against the plan's
28%. After the Vt recovery it draws 59.83 mW on the workload and 63.91 mW on qam64 with wires, against 58.5 and
61.4 mW for the same energy per symbol, so it misses both limits of that grade by 1.33 and 2.51 mW. Five attempts at
the RTL (the configuration input), synthesis, the clock tree (gates behind gates) and repair (SLVT barred, func-mode
repair) each ended 7.5 to 16.3 ps short (``runs/where_666_fails.rst``).

The paths that limit 666 ps are the feed-forward stages of five units, all within 30 ps of the period on release
1.3's layout, beside the anchor window's one-cycle sums and the configuration input:

=================================  ===================================
path                               slack at 666 ps, release 1.3 layout
=================================  ===================================
slot sequencer, pilot tag          -28.4 ps
search array, distances            -27.9 ps
interpolator, lane rotation        -26.3 ps
anchor estimator, fourth powers    -25.9 ps
derotator, products                -22.2 ps
configuration input                -20.0 ps
anchor window, one-cycle sums      -19.8 ps
=================================  ===================================

Closing 666 ps asks for new stage boundaries in the search array, the interpolator, the anchor estimator, the
derotator and the slot sequencer, with the line depths and the split of the latency derived again. That is an
architecture change, and it needs its own review before its RTL is written, so main stays at 709 ps. Note that the
flow's stage figures before routing are timed with scan_en free, as the flow repairs, and read better than the func
mode that sign-off times. At 666 ps the clock tree stage read -6.72 ps in the flow and -12.96 ps in the func mode on
the same layout.

The layout picture of the README was drawn again from the release run's ECO database by
``scripts/layout_picture.sh``.

CI's command ``.ci/run`` passed in 14.4 minutes (862 s) alone on a clean clone of the release commit bd5b77a, with
an empty home folder and nothing else running (21:21 to 21:36 UTC, after the release run).

Release 1.3
-----------

Release 1.3 is commit 6634c38, and its record is ``runs/release_1_3.rst``. It brings the standard cells' full-load
power under the block's limits, measured with extracted wires. Four changes of the RTL each answer a row of the
release 1.2.1 power table (``runs/power_wires_1_2_1.rst``):

- The anchor's lane stages load only when their value can change.
- The interpolator's first three stages no longer carry the row.
- The derotator's output register goes.
- The configuration decoder's shadow set has a clock gate of its own.

Function, latency and ports are unchanged. The anchor line holds each row three words longer and the search line one
word longer (specification, Line depths and latency). The flow's repair now times scan_en into the clock gates' test
pins. The outline, pins, macro placement, power grid and clock plan are release 1.2.1's.

The derotator keeps its input registers. Without them the search line's output register, on the register files'
later clock, missed setup into the product logic by 0.25 ps in a trial. The locked cases place their line-depth gaps
at the depths of releases 1.0 to 1.2.1, so none sits exactly at the anchor or search line's new depth
(``tests/README.rst``). One branch of the RTL can no longer be reached, the implicit else of the shadow set's write,
because its new gate passes only reset and write edges. Branch coverage is 330 of 331 against a bar of 90%.

The release run was ``make signoff SIGNOFF_RECORD=--record`` and then ``make views views-compare views-figures`` in
one clean clone of 6634c38 with sign-off 1.6d. It gave **SIGNOFF PASS** for ``cpr`` (28 passed) and for ``cpr_eco``
(29 passed), with every project check passing on both, the equivalence proof passing on both final netlists and
``signoff/pending`` empty. The release bars were not applied. ``runs/signoff.csv`` holds its figures. The signoff
target took 106.3 minutes and the views 5.2 minutes.

Standard-cell power after the Vt recovery is 53.84 mW on the workload and 57.50 mW on qam64 at TT with wires,
against limits of 55.0 and 57.7 mW and against 59.98 and 62.92 mW in release 1.2.1. The changes and what each saved
are given under Power by release.

The review of release 1.2.1 (design review, Review of release 1.2.1, Y1 to Y4) is answered:

- The power limits are met with wires.
- The breakdown's standard-cell power over sign-off's whole workload window, 34.42 mW, stands 0.45% below sign-off's
  own 34.58 mW from its ``power/instances.tsv`` (on release 1.2.1, 38.46 against 38.62 mW).
- The drivers without parasitics are named. There are 98 on this release, all unloaded adder outputs or unread
  register file pins, so none has a wire.
- CI was timed alone on the release commit.

CI's command ``.ci/run`` passed in 18.6 minutes (1,115 s) alone on a clean clone of the release commit 6634c38, with
an empty home folder and nothing else running (16:25 to 16:44 UTC, after the release run).

Release 1.2.1
-------------

Release 1.2.1 is commit df93b0d, and its record is ``runs/release_1_2_1.rst``. It is release 1.2 with the flops of
the search array's two-dimensional register arrays named by their bit in the word that sign-off's RTL reader folds
(implementation notes, Register names), so that the register check pairs every register. Both 'tool:' rows are gone,
and ``signoff/pending`` is empty. The function, cells, floorplan, outline, pins, grid and clock plan are release
1.2's. The new names moved placement, and the Vt recovery now takes back swaps up to three nets from a missed path,
because a swap two nets away had slowed an end of the new layout. The equivalence proof gives the netlist copy its
synthesis names back, since the synthesis stages that guide it know the flops by those.

The release run was ``make signoff SIGNOFF_RECORD=--record`` and then ``make views views-compare views-figures`` in
one clean clone of df93b0d with sign-off 1.6d. It gave **SIGNOFF PASS** for ``cpr`` (28 passed) and for ``cpr_eco``
(29 passed), with every project check passing on both and the equivalence proof passing on both final netlists. The
release bars were not applied. The register check passed 7 of 7 items on both levels. The signoff target took
184.3 minutes and the views 9.4 minutes, while a CI run shared the machine.

The review of release 1.2 found that the project's layout measures disagreed with sign-off on clock arrivals (design
review, Review of release 1.2, X1). They had timed routed layouts without any wire parasitics, because the timer
keeps nothing of the extraction unless it is read back as SPEF (``runs/clock_arrivals.rst``). On the release 1.2
layout the corrected measure equals sign-off's port register skew (19.2 ps), and on this release it reads 13.2 ps,
as sign-off does.

The idle power check and the power breakdown had the same fault. With the wires the standard cells draw 59.98 mW on
the workload and 62.92 mW on qam64, over the limits of 55.0 and 57.7 mW, and release 1.2 drew 60.12 and 63.02 mW on
its own database (``runs/power_wires.rst``). The earlier figures of 54.22 and 56.89 mW were taken without wires. The
power targets are therefore missed in this release and in release 1.2. This release changes only names, and no power
reduction was tried.

CI's command ``.ci/run`` passed in 33.6 minutes (2,015 s) on a clean clone of commit 7bd2cb8, while the release run
wrote its views beside it for the first ten minutes, so that figure is not comparable with a run alone.

Release 1.2
-----------

Release 1.2 is commit d8b967b, and its record is ``runs/release_1_2.rst``. It is an area recovery of release 1.1
with the same function, latency, ports, pin order and targets. The outline follows the rule of a 2:1 outline at 62%
starting utilization, applied to release 1.1's netlist, which this release synthesizes again. The die is
213.840 x 109.080 um (23,325.7 um2, 4.7% less than 24,482.5 um2), against a new limit of at most 23,400 um2.
The anchor, search and slip lines keep their places along the south edge, the pins their edges and order, and the
power grid its plan, with 20 M9 straps of each net at a pitch of 10.5 um. The implementation notes give the
derivation.

Release 1.2 also answers the review of release 1.1 (design review, Review of release 1.1, W1 to W5):

- The register files' clock buffers no longer load the line gates' own nets, which had slowed the anchor line's
  flops by about 40 ps. Sign-off's port register skew fell from 33.5 to 19.2 ps at SS and the clock skew from 48.5
  to 32.6 ps (``runs/clock_skew.rst``).
- The core straps reach both rails of the first row above each register file. Static IR drop is 1.09% on VDD and
  1.03% on VSS, and the west input buffers are no longer the worst point (``runs/ir_vss_west.rst``).
- The ``[[retimed]]`` entry for the search array's prefix and pair sums is gone, because its cause was wrong.
  Sign-off's register check leaves the sign bits of these words without a partner, although synthesis names the
  flops as in release 1.0 and each computes the RTL's next state (``runs/rtl_pairing.rst``). The check is listed in
  ``signoff/pending`` with a 'tool:' reason for ``cpr`` and ``cpr_eco``, and the equivalence proof of the final
  netlists against the RTL stands in for it.

The release run was ``make signoff SIGNOFF_RECORD=--record`` and then ``make views views-compare views-figures`` in
one clean clone of d8b967b with sign-off 1.6d. It gave **SIGNOFF OPEN** for ``cpr`` (27 passed, open: rtl) and for
``cpr_eco`` (28 passed, open: rtl), with every project check and the equivalence proof of both final netlists
passing. The release bars were not applied. Release 1.2 is not signed off, and the only open check is the register
check under its 'tool:' rows. On the routed netlists it left 87 bits without a partner on each side and failed 230
registers. The rows of the release commit quoted a probe of the same synthesis placed into the floorplan only, which
read 2 and 15, and they were corrected after the run (commit 9e35ee0). The signoff target took 147.7 minutes and the
views 5.9 minutes.

Standard-cell power after the Vt recovery read 54.22 mW on the workload and 56.89 mW on qam64, timed without wires.
With wires the same database draws 60.12 and 63.02 mW, over the limits, as measured for release 1.2.1
(``runs/power_wires.rst``). The smaller outline saved only 0.4% against release 1.1. The die is 2.4% narrower and
lower, but the routed wire is only 0.7% shorter (399,662 against 402,605 um in the router's logs), because placement
already kept most nets local.

CI's command ``.ci/run`` took 19.0 minutes (1,141 s) and passed on a clean clone of commit 9e35ee0 of release 1.2
(the release commit with its pending rows corrected), with an empty home folder and nothing else running. Before the
release, on commit 09d8c54, it took 28.1 minutes (1,687 s) on a clean clone while a power run and a probe of
sign-off's register check ran beside it.

Release 1.1
-----------

Release 1.1 is commit e075d4c, and its record is ``runs/release_1_1.rst``. It is a power recovery of release 1.0
with the same function, latency, ports, outline (219.024 x 111.780 um, 24,482.5 um2), pin order, macro placement and
power grid. It gates the clocks of registers that load on few edges:

- The search array's distance history is a ring of eight slots with a gate each.
- Each search lane gates its symbol and error registers by its own class.
- Synthesis turns every register enable that 8 to 48 bits share into a clock gate.
- The register files are clocked from the root of their gated clock, which saves hold buffers on their inputs.

The flow now fails its final stage on negative setup or hold in either mode in its own timer, and its routed repair
aims 3 ps above zero. The gates that hang on the clock's own net are driven by one buffer for each unit, so that
paths inside a unit share the tree down to it. Release 1.1 also fixes the findings of the review of release 1.0
(design review, Review of release 1.0, V1 to V3). The records are ``runs/power_breakdown_1_0.rst``,
``runs/power_recovery.rst``, ``runs/unit_gate_tree.rst`` and ``runs/final_mode_check.rst``.

The release run was ``make signoff SIGNOFF_RECORD=--record`` in a clean clone with ``build/`` linked to a scratch
folder. The clone was made at f33a695 and moved to e075d4c, which changes only the sign-off configurations and
documents, before its sign-off began. It gave **SIGNOFF PASS** for ``cpr`` (28 passed) and for ``cpr_eco`` (29
passed), with every project check passing on each, in 193.6 minutes. The release bars were not applied.
``signoff/pending`` was empty. ``make views views-compare views-figures`` passed in the same checkout in
8.0 minutes. Sign-off counts the scan chain ends among the port registers, and the last flop of chain 3 (port
scan_out[3]) was clocked 33.5 ps after the mean at SS, against the bar of 35.45 ps, where release 1.0 read 9.7 ps.
Release 1.2 answered it.

Standard-cell power after the Vt recovery fell from 67.26 to 54.44 mW on the workload and from 69.75 to 57.15 mW on
qam64, timed without wires, and idle over full load from 5.2% to 3.6%.

CI took 28.2 minutes (1,689 s) on the landing of release 1.1, the first with the flow's second routed repair, with
other work running beside it.

Release 1.0
-----------

Release 1.0 is commit 0f3aa5e, and its record is ``runs/release_1_0.rst``. It is the first release, with the RTL
frozen at commit 08ea3ef. The static IR drop, the one miss of the first whole run, was traced by layer and closed
with a denser grid (``runs/ir_drop_grid.rst``). The Vt recovery ECO swaps 24,123 cells on the frozen routed database
without moving a wire, and meets the Vt mix and idle targets (``runs/eco_vt_recovery.rst``).

The release run was ``make signoff SIGNOFF_RECORD=--record`` in a clean checkout of 0f3aa5e. It rebuilt the frozen
layout and the ECO and gave **SIGNOFF PASS** for ``cpr`` (28 passed) and for ``cpr_eco`` (29 passed), with every
project check passing on each, in 170.5 minutes. The release bars were not applied. The figures of ``cpr`` were the
same as the reference in ``runs/signoff.csv``, and the run added those of ``cpr_eco``. ``signoff/pending`` was
empty. ``make views`` passed its read-back check on the ECO database in the working build of commit ee1717a, with
the same layout and ECO, but was not run in the clean checkout.

Standard-cell power after the Vt recovery was 67.26 mW on the workload and 69.75 mW on qam64, timed without wires,
with idle at 5.2% of full load.

CI took 30.4 minutes on the landing of the release 1.0 records.

Power by release
----------------

Standard-cell power at full load at TT, from the workload's and the qam64 case's activity on the Vt-recovered
databases, is given by ``scripts/power_breakdown.py`` with the workload's window of ``make eco-checks``. Until
release 1.2.1 the script timed the layout without its wires. The columns with wires come from the release runs' ECO
databases or, for release 1.2.1, from a build whose ECO database is byte for byte the release run's
(``runs/power_wires.rst``, ``runs/power_wires_1_2_1.rst``, ``runs/release_1_3.rst``, ``runs/release_1_4.rst`` and
``runs/power_1_5.rst``, whose seed 1 build rebuilt the release 1.5 run's ECO database byte for byte).
All are at 709 ps:

=========================  ===========  ===========  ===========  =============  ===========  ===========  ===========
figure                     release 1.0  release 1.1  release 1.2  release 1.2.1  release 1.3  release 1.4  release 1.5
=========================  ===========  ===========  ===========  =============  ===========  ===========  ===========
workload, without wires    67.26 mW     54.44 mW     54.22 mW     -              -            -            -
workload, with wires       -            -            60.12 mW     59.98 mW       53.84 mW     53.84 mW     52.53 mW
qam64 case, without wires  69.75 mW     57.15 mW     56.89 mW     -              -            -            -
qam64 case, with wires     -            -            63.02 mW     62.92 mW       57.50 mW     57.50 mW     56.20 mW
register files (outside)   69.45 mW     69.45 mW     69.45 mW     69.45 mW       69.45 mW     69.45 mW     69.45 mW
synthesized cells          88,232       79,585       79,585       79,585         79,628       79,628       79,628
=========================  ===========  ===========  ===========  =============  ===========  ===========  ===========

Release 1.3's changes are listed here with the row of the release 1.2.1 table that each answers and what it saved
with wires on a trial's routed layout before the Vt recovery (``runs/power_recovery_1_3.rst``):

- the anchor's lane loads (P1), 3.39 mW
- the interpolator's rows (P2), 2.26 mW
- the derotator's output register (P3), 0.14 mW in its unit, within the spread of a new placement for the block
- the shadow set's gate (P6), 0.31 mW in its unit

The register clock pins fell from 14.09 to 10.84 mW and the clock tree from 8.91 to 7.69 mW on the workload. Release
1.4's database is release 1.3's. Four placements of its netlist span 0.40 mW on the workload and 0.39 mW on qam64
(``runs/placement_spread.rst``). At 666 ps the same design drew 59.83 and 63.91 mW after its own Vt recovery,
against that grade's 58.5 and 61.4 mW (``runs/where_666_fails.rst``). Release 1.5's five placements draw at most
53.06 mW on the workload and 56.78 mW on qam64 (``runs/power_1_5.rst``), and release 1.6's at most 53.08 and
56.81 mW (``runs/power_1_6.rst``).

``python3 scripts/power_breakdown.py --def build/eco/10_eco.def`` gives the power by unit and kind on a build.

Building an earlier release
---------------------------

Every release builds from its own commit. Releases 1.0 and 1.1 are signed off against the limits committed with them
(a die of at most 24,500 um2). ``signoff`` compares a checkout with the locked files beside it, which now hold the
limits of releases 1.2 to 1.6. Releases 1.0 and 1.1 must therefore be checked out where no locked files lie beside
them, and releases 1.2 to 1.6 where they do::

    git worktree add /tmp/cpr-1.0 0f3aa5e       # release 1.0
    git worktree add /tmp/cpr-1.1 e075d4c       # release 1.1
    git worktree add /tmp/cpr-1.2 d8b967b       # release 1.2, also beside the locked files
    git worktree add /tmp/cpr-1.2.1 df93b0d     # release 1.2.1, also beside the locked files
    git worktree add /tmp/cpr-1.3 6634c38       # release 1.3, also beside the locked files
    git worktree add /tmp/cpr-1.4 bd5b77a       # release 1.4, also beside the locked files
    git worktree add /tmp/cpr-1.5 b4b9093       # release 1.5, also beside the locked files
    git worktree add /tmp/cpr-1.6 b7a3ef3       # release 1.6, also beside the locked files
    cd /tmp/cpr-1.1 && make signoff

Up to release 1.4 the Makefile passes sign-off's run options in ``SIGNOFF_RECORD``, which later became
``SIGNOFF_FLAGS``. A release run in the checkout of release 1.4 is therefore
``make signoff SIGNOFF_RECORD=--release``.
