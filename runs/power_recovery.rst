Power recovery for release 1.1
==============================

Release 1.0 drew 67.26 mW of standard-cell power at full load at TT on the workload (the breakdown of release 1.0
in ``runs/``). The aim was at most 57.2 mW on the Vt-recovered database, with the qam64 case no worse than its
69.75 mW, and no change at the ports. Every figure below comes from ``scripts/power_breakdown.py`` in the same
load windows as that breakdown (workload rows 89 to 1489 less the latency, qam64 rows 69 to 569 less 106). The
builds ran at 8 threads, the ECO at 4, each in a worktree of its own.

Changes
-------

Each change answers a row of the release 1.0 breakdown:

============================================  ==============================================================
change                                        row of the 1.0 breakdown that it answers
============================================  ==============================================================
history ring of eight gated slots (ae1c3ef)   u_search, register clock pins 6.56 mW: 2,048 of its 4,506
                                              registers are an eight-stage shift register
clock gates from synthesis on enables of      u_anchor 6.56 mW and u_cfg 1.14 mW at the clock pins with
8 to 48 bits (e943317, af0e279)               0.066 and 0.000 toggles a cycle; u_slip 1.64 mW (queue)
lane gates for the search array's symbol and  search lanes 0 and 4, 2.03 and 2.08 mW, whose QPSK symbols
error registers (ae1c3ef)                     add nothing to any sum
register file clock from the root of its      u_search_line 0.65, u_anchor_line 0.58 and about 0.7 mW of
gated clock (1ffef49)                         u_slip combinational: input hold buffers
============================================  ==============================================================

The first build (run ``power_trial``) held only the first two. Its synthesis inferred 153 gates for 3,536 register
bits and left 277 bits in sets of under 8 with their multiplexers. A first try with no lower bound made 706 gates
of about five bits each, because the gate's own clock pin costs about what five registers do. Its sign-off
mutant run also showed that the ring, written as one array from eight gated clocks, was read by the checker's
front end as a memory that its prover could not model, so every lane's and slot's registers are now declared in a
generate block of their own. The second build (run ``power_lanes``) added the lane gates and the register file
clock, on the unit gate tree and routed margin of commits edd5c13 and 970bd83.

Results
-------

============================  =======  ===============  ===============
workload, mW                  1.0 ECO  power_trial ECO  power_lanes ECO
============================  =======  ===============  ===============
clock tree buffers and gates  9.180    7.382            7.432
register clock pins           21.387   14.332           14.121
register data and internal    13.631   11.946           11.668
combinational                 22.878   23.068           21.036
leakage                       0.179    0.167            0.179
standard cells                67.255   56.897           54.437
============================  =======  ===============  ===============

The timer's own report of the workload window on the ``power_lanes`` ECO database::

    Group                    Internal    Switching      Leakage        Total
    Sequential           2.349289e-02 2.295888e-03 5.400252e-05 2.584278e-02  20.9%
    Combinational        1.062285e-02 1.041346e-02 1.158607e-04 2.115217e-02  17.1%
    Clock                3.014922e-03 4.417270e-03 8.961814e-06 7.441154e-03   6.0%
    Macro                6.829337e-02 0.000000e+00 1.160100e-03 6.945347e-02  56.1%
    Total                1.054249e-01 1.712629e-02 1.338969e-03 1.238902e-01 100.0%

``make eco-checks`` on the same database, the script and window of release 1.0's figure::

    load: standard cells 54.437 mW, macros 69.453 mW (left out), activity on 100.0% of pins
    idle: standard cells 1.937 mW, macros 1.160 mW (left out), activity on 100.0% of pins
    idle over load 3.6% against 15%, parasitics extracted from the routed layout

By unit, from release 1.0 to ``power_lanes``: the search array fell from 21.07 to 15.36 mW (its clock pins from
6.56 to 3.76, and lanes 0 and 4 from 2.03 and 2.08 to about 0.5 mW each), the anchor estimator from 11.57 to 8.47,
the configuration decoder from 1.38 to 0.38 and the slip corrector from 3.98 to 3.05 mW. The lines' hold buffers
fell from 0.65 and 0.58 mW of combinational power to 0.40 and 0.54. The interpolator (10.7 mW) and the derotator
(4.6 mW) load every register on every valid row and did not change.

The frozen layouts drew 58.03 mW (``power_trial``) and 55.52 mW (``power_lanes``) before the ECO, so the Vt
recovery takes about 1.1 mW off, mostly at the input pins of the swapped cells.

The qam64 case draws 57.15 mW on the ``power_lanes`` ECO database (58.33 mW frozen) against 69.75 mW for release
1.0.

Synthesis gives 79,585 cells against 88,232 for release 1.0, and the routed netlist has 92,531 against 99,937: the
multiplexers of the gated enables went, and the ring needs no inverting stages. The starting utilization in the
fixed outline is 58.9% against 61.9%.

Timing of the ``power_lanes`` build, in the flow's own final check: setup at SS +10.81 ps (func) and +173.48 ps
(shift), hold at FF +11.73 ps. Global routing left 8 congestion markers (1 in release 1.0) near the search line's
pin channel, and detailed routing ended with no violation. Sign-off's slack, electrical, placement, macros, structure and crossings checks
passed on it. The release run of commit f33a695 rebuilt the same frozen layout byte for byte.

Not done
--------

- The interpolator's four row registers (764 bits) only carry the raw words while the phase is computed. Reading
  the anchor line later would remove them, but it changes the line's derived depth and was left for a later
  release.
- The hold buffers on the scan path between chain neighbours under different gates also switch with functional
  data. The chains are stitched by location only.
- The register files' own power (69.5 mW) is outside the target, and their model gives no saving for a held
  enable.
