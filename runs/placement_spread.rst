Placement spread at 709 ps
==========================

Release 1.3 met its qam64 limit by 0.20 mW and judged that margin against "a few tenths of a milliwatt" by which a
new placement of the same netlist moved the trials' power. This record measures that spread.

The placer takes a seed, which every release left at its default of 1; since commit 44b2e57 the flow names it in
its settings, and a trial sets ``PLACE_SEED`` in a build folder of its own. We ran the flow and the Vt-recovery ECO
of commit 44b2e57 at 709 ps (the release design, synthesized to the same netlist of 79,628 cells) with the seeds
1 to 4, on 3 threads each, and the power breakdown (``scripts/power_breakdown.py``, the windows of release 1.3) on
each ECO database. Seed 1 rebuilt release 1.3's frozen and ECO databases byte for byte (``9_final.def`` SHA-256
beginning 655ebd18, ``10_eco.def`` 8f8faccc), and so did the release 1.4 run.

=========  =============  =========  =============  ============  ============  ==========  ==========
seed       flow's final   ECO setup  SLVT frozen,   placed cells  cell area     workload    qam64
           setup (func)              after the ECO
=========  =============  =========  =============  ============  ============  ==========  ==========
1          +9.07 ps       +5.02 ps   23.8%, 11.5%   90,702        15,642.6 um2  53.835 mW   57.500 mW
2          +1.35 ps       +1.16 ps   25.3%, 13.3%   90,574        15,613.3 um2  53.927 mW   57.624 mW
3          +8.76 ps       +5.07 ps   22.6%, 12.0%   91,180        15,681.7 um2  54.230 mW   57.894 mW
4          +2.11 ps       +2.00 ps   23.3%, 12.4%   90,774        15,664.0 um2  54.170 mW   57.826 mW
=========  =============  =========  =============  ============  ============  ==========  ==========

Over four placements of one netlist the standard-cell power spans **0.40 mW** on the workload (53.84 to 54.23 mW)
and **0.39 mW** on qam64 (57.50 to 57.89 mW), and the flow's final setup slack 7.7 ps. Release 1.3's placement,
seed 1, is the lowest of the four in power. Two of the other three draw more than qam64's limit of 57.7 mW, by
0.13 and 0.19 mW, and all four stay under the workload's 55.0 mW by 0.77 mW or more.

The released database meets both limits, and the flow rebuilds it exactly from its commit. The qam64 margin of
0.20 mW is half the measured spread, though: a change that moves the placement, even one that leaves the logic
alone, can take qam64 over its limit, and a future release has to measure its own margin against this spread.

What was not run: sign-off on seeds 2 to 4, and any seed above 4.
