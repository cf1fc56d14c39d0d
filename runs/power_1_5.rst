Power across five placements at 709 ps
======================================

Release 1.4 met qam64's limit of 57.7 mW on its released placement only: three other seeds of the same netlist
drew 57.62, 57.89 and 57.83 mW (record "Placement spread at 709 ps"). Release 1.5 holds both limits over five
placements of the release netlist, ``PLACE_SEED`` 1 to 5, with the highest of the five as the figure that counts.
Two flow changes do it, each answering a row of the breakdown below: the scan chains are stitched by clock gate
(commit 36efc0b), and hold repair may take the kit's delay cells (commit 9ab3ee7). The RTL, the netlist (79,628
synthesized cells), the outline, the macros, the power grid and the clock plan are release 1.4's.

Each placement ran the flow and the Vt-recovery ECO at 709 ps in a build folder of its own, on 3 threads, and then
the power breakdown (``scripts/power_breakdown.py``) on its ECO database with the windows of release 1.3: the
workload's load window and qam64's rows 69 to 569. The flow is the same at any thread count: the release 1.5 run,
on 8 threads, rebuilt seed 1's frozen database byte for byte. Seeds 2 to 5 were measured, not signed off.

Result
------

Standard cells at TT with extracted wires, after the Vt recovery. "1.4" is release 1.4's flow (chains stitched by
place), "gate" adds the stitching by clock gate, and "1.5" adds the delay cells, the release.

==============  ======  ======  ======  ======  ======  ======  =======  ======
case and flow   seed 1  seed 2  seed 3  seed 4  seed 5  mean    highest  spread
==============  ======  ======  ======  ======  ======  ======  =======  ======
workload, 1.4   53.835  53.927  54.230  54.170  -       54.041  54.230   0.395
workload, gate  53.571  53.829  54.008  53.794  fails   53.801  54.008   0.437
workload, 1.5   52.533  52.794  53.061  52.763  52.350  52.700  53.061   0.711
qam64, 1.4      57.500  57.624  57.894  57.826  -       57.711  57.894   0.394
qam64, gate     57.190  57.458  57.668  57.429  fails   57.436  57.668   0.478
qam64, 1.5      56.196  56.465  56.783  56.439  56.031  56.383  56.783   0.752
==============  ======  ======  ======  ======  ======  ======  =======  ======

All figures in mW. Release 1.4's four placements come from its record; seed 5 was not run then. With the chains
stitched by gate alone, seed 5 failed the flow's final setup check by 2.54 ps and gave no ECO database.

The highest of release 1.5's five draws **53.06 mW** on the workload and **56.78 mW** on qam64, both seed 3: 1.94
and 0.92 mW under the limits of 55.0 and 57.7 mW, where the plan asked about 0.1 mW. The spread of the five, 0.71
and 0.75 mW, is wider than release 1.4's four gave, so the margin is set against it: the highest qam64 figure lies
0.40 mW above the mean, and the limit 1.32 mW above it.

Timing and cells of release 1.5's five placements:

====  ==============  ===============  ==============  ============  ======  ======  ============
seed  flow func       flow shift       ECO setup,      SLVT frozen,  RVT     placed  cell area
      setup, hold FF  setup, hold FF   hold FF         after ECO     after   cells
====  ==============  ===============  ==============  ============  ======  ======  ============
1     +3.78, +11.75   +175.89, +11.75  +3.57, +11.61   23.3%, 13.1%  59.7%   87,056  15,294.4 um2
2     +4.49, +11.60   +171.55, +11.60  +4.38, +11.34   22.0%, 12.3%  59.8%   86,885  15,316.9 um2
3     +4.68, +11.81   +162.15, +11.81  +4.64, +11.75   24.6%, 13.0%  59.5%   87,370  15,344.6 um2
4     +3.91, +11.71   +174.80, +11.71  +3.90, +11.65   23.0%, 12.9%  59.7%   87,119  15,312.2 um2
5     +1.80, +11.08   +172.94, +11.08  +1.80, +11.08   23.7%, 13.1%  59.6%   86,928  15,280.1 um2
====  ==============  ===============  ==============  ============  ======  ======  ============

Slacks are in ps. Flow figures are the final stage's in sign-off's two modes (``9_final.modes.txt``), ECO figures
the worst of both modes at each corner after the recovery (``10_eco.slack.txt``). Placed cells leave out taps,
fill, decap and the register files. Every seed meets the flow's timing in both modes and the ECO's setup and hold
at both corners, with SLVT at most 24.6% frozen (28% allowed) and RVT at least 59.5% after (35% required). The
setup slack is thin on seed 5 (+1.80 ps), where the worst path runs from a search lane's symbol registers, behind
the lane's input gate, to its error registers, behind the error gate, and the launching subtree is clocked 36 ps
after the capturing one.

Breakdown of the highest seed
-----------------------------

The breakdown of seed 3 with the chains stitched by gate, the highest on both cases before the delay cells, is in
``runs/power_1_5/stitched_seed3_workload.txt`` and ``stitched_seed3_qam64.txt``, by kind, unit, search lane and
phase, register file, net and register array, as release 1.3 took it on release 1.2.1. Its qam64 kinds: the clock
tree 8.24 mW, register clock pins 11.18 mW, register data and internal 12.14 mW, combinational logic 25.93 mW and
leakage 0.17 mW. The search array draws 18.64 mW, the interpolator 9.79 mW and the anchor 7.42 mW.

Two rows come from a count of our own on the breakdown's netlist, made with a short script that is not part of the
repository. The buffers that repair inserted for hold are named ``hold`` followed by a number, and the scan-path
buffers are those whose outputs reach only scan inputs, directly or through one another.

=====  ===================================================================  ==========  ==========
row    what the breakdown shows, seed 3, chains stitched by gate            workload    qam64
=====  ===================================================================  ==========  ==========
H1     3,323 hold buffers (BUFx2 and BUFx4, RVT), switching with the data   1.784 mW    1.663 mW
       on their paths
H2     of them 1,025 on scan paths, the rest of the scan-path buffers       0.209 mW    0.216 mW
H3     of them 2,298 on functional paths: 603 into the register files'      1.575 mW    1.447 mW
       write data (library hold time 50 ps, file clock about 30 ps after
       the flops'), the others into flops and logic across gated subtrees
P4     scan-path buffers, release 1.4's seed 1 (chains stitched by place)   0.550 mW    -
=====  ===================================================================  ==========  ==========

Changes and candidates
----------------------

Each change was estimated from its row before it was made and then measured seed for seed against the same seeds
before it.

- **Chains stitched by clock gate** (row P4). Within each half-stripe the flops are grouped by the gate that
  drives their clock pin, the groups ordered by mean height. A trial of release 1.4 (record "Scan chains stitched
  by clock gate") estimated about 0.2 mW a case. Measured against release 1.4's flow on seeds 1 to 4: 0.26, 0.10,
  0.22 and 0.38 mW on the workload, 0.31, 0.17, 0.23 and 0.40 mW on qam64. The scan-path buffers fell from 3,799
  to 909 to 1,048, and the placed cells by 2,300 to 2,800. The highest seed still read 57.668 mW on qam64, 0.03 mW
  under its limit, and seed 5 missed the flow's setup check by 2.54 ps.
- **Delay cells for hold repair** (row H1). The kit keeps its narrow cells out of the flow to ease pin access, the
  delay cells HB1xp67 to HB4xp67 with them. Hold repair wants delay, not drive. In the kit's FF tables a BUFx2
  gives 17 ps, an HB1xp67 15 ps with 42% of the BUFx2's internal energy a transition and 59% of its input
  capacitance, and an HB4xp67 40 ps with 31% of that energy. We estimated about half of row H1, 0.8 mW, and made
  the delay cells available to hold repair alone, at
  the clock tree, global route and routed repair stages. Measured: 0.99, 0.99, 0.89 and 0.99 mW on qam64 and 1.04,
  1.04, 0.95 and 1.03 mW on the workload, seeds 1 to 4. Hold repair took mostly HB1xp67 (1,448 to 1,782 a seed,
  with 234 to 337 HB2xp67 and 216 to 364 HB3xp67 and HB4xp67), the hold buffers fell to 2,077 to 2,384 and their
  power to 1.01 to 1.09 mW on qam64, and the router left no violation on any seed. Seed 5 then met the flow's setup
  check by 1.80 ps. Hold at sign-off is unchanged in kind: the cells are sized for the same margin of 10 ps.
- **Downsizing in the flow**. The router's power recovery (``repair_timing -recover_power 100``), placed after
  the repair at global route with setup margins of 5 and 25 ps and with none, resized no cell: its table shows
  every step taken back. These three trials ran on seed 3 of the build described below, whose netlist was not
  the release netlist, and no trial of it ran on the release netlist. It was not pursued, and the flow has no downsizing step. The Vt
  recovery's saving is therefore untouched.
- **Hold margin of 5 ps** instead of 10 ps (row H3). Started as a trial and stopped unfinished once the delay
  cells had been measured, because it gives away hold margin at sign-off, which the delay cells keep.
- **RTL candidates** (gates for registers that load at every edge, held operands in the search array) were not
  made. With the two flow changes the highest seed has 0.92 mW in hand, and an RTL change would have cost a new
  draw of the mutant check, whose bar release 1.4 met with one survivor to spare.

An extra routed-repair price (``set_opt_config -area_per_period 10``), tried on seed 5 before the delay cells,
brought its miss from -2.54 to -1.30 ps and was not kept.

A build that was not the release netlist
----------------------------------------

The first five placements of this release were built from a netlist left in a scratch build of release 1.4,
synthesized at 666 ps (78,190 cells), because the synthesis stamp did not hold ``design.json``, where the clock
period is set. Their figures (qam64 57.02 to 57.30 mW) were dropped, and every figure above comes from the release
netlist. Since commit 604621b the stamps of synthesis, every layout stage, the ECO and the views hold
``design.json``.

What was not run: sign-off, the scan shift check and the equivalence proof on seeds 2 to 5. Seed 1 is the release
run's layout (record "Release 1.5").
