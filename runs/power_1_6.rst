Power across five placements, release 1.6 flow
==============================================

Release 1.6 changes how the flow's repair times scan_en (commit f7a8873): as an input at the mean clock arrival,
the minimum of its shift-mode budget, with its hold into every scan flop's SE pin repaired, where release 1.5 timed
it from the clock source with no hold check into the SE pins. The netlist (79,628 synthesized cells, byte for byte
release 1.5's), the outline, the macros, the grid, the clock plan and the chain stitching are unchanged, but every
placement differs from release 1.5's from the first repair of the placement stage on. The five placements of the
release 1.5 record (``runs/power_1_5.rst``) were therefore drawn again with the new flow.

Each placement ran the flow and the Vt-recovery ECO at 709 ps in a build folder of its own (``PLACE_SEED`` 1 to 5;
seed 1 on 6 threads, seeds 2 to 5 on 2 threads side by side), from a checkout of commit c55d2d1, and then
``scripts/power_breakdown.py`` on its ECO database with the windows of release 1.3: the workload's load window and
qam64's rows 69 to 569 (``--load-rows 69 569 106``). The flow gives the same layout at any thread count; seed 1's
frozen and ECO databases (SHA-256 beginning bd6d3be3 and b18eb900) are the ones that the release runs rebuilt.
Seeds 2 to 5 were measured, not signed off.

Result
------

Standard cells at TT with extracted wires, after the Vt recovery, in mW.

==============  ======  ======  ======  ======  ======  ======  =======  ======
case and flow   seed 1  seed 2  seed 3  seed 4  seed 5  mean    highest  spread
==============  ======  ======  ======  ======  ======  ======  =======  ======
workload, 1.5   52.533  52.794  53.061  52.763  52.350  52.700  53.061   0.711
workload, 1.6   53.021  52.982  53.084  52.369  52.893  52.870  53.084   0.715
qam64, 1.5      56.196  56.465  56.783  56.439  56.031  56.383  56.783   0.752
qam64, 1.6      56.743  56.624  56.812  56.029  56.584  56.558  56.812   0.783
==============  ======  ======  ======  ======  ======  ======  =======  ======

The highest of the five draws **53.08 mW** on the workload and **56.81 mW** on qam64, both seed 3: 1.92 and 0.89
mW under the limits of 55.0 and 57.7 mW. The means rose by 0.17 mW on each case, a quarter of the spread, and the
same seed is highest in both flows. Seed 1, the release placement, rose most (0.49 and 0.55 mW); on qam64 the rise
is spread over every kind (clock tree +0.09, register clock pins +0.05, register data +0.13, combinational +0.29
mW) against release 1.5's seed 1, whose breakdown was rerun on its rebuilt ECO database and gave 56.196 mW again.

Timing and cells
----------------

============  =========  =========  ==========  =============  ============  ================
seed          flow       ECO        ECO hold    placed cells   SLVT, flow    SLVT, RVT after
              setup, SS  setup, SS  at FF                                    the ECO
============  =========  =========  ==========  =============  ============  ================
1             +5.85 ps   +5.01 ps   +11.26 ps   88,108         27.2%         10.9%, 61.5%
2             +14.39 ps  +5.14 ps   +11.05 ps   87,781         23.7%         11.5%, 60.5%
3             +8.90 ps   +5.05 ps   +11.35 ps   87,771         22.3%         12.5%, 60.0%
4             +3.48 ps   +3.93 ps   +10.98 ps   87,385         24.5%         12.2%, 59.8%
5             +5.13 ps   +5.01 ps   +11.64 ps   87,041         26.1%         13.0%, 59.6%
============  =========  =========  ==========  =============  ============  ================

Placed cells leave out taps, fill, decap and the register files, as in the release 1.5 record. Every seed met the flow's final timing in both
modes and the ECO's setup and hold at both corners. Seed 5, which met the release 1.5 flow's setup by 1.80 ps,
meets it by 5.13 ps; the lowest is now seed 4 with 3.48 ps. Seed 1's SLVT share in the flow, 27.2% against the
28% bar, is the highest of the ten placements of releases 1.5 and 1.6 (release 1.5's highest was 24.6%).
