Whole sign-off run on the dense power grid
==========================================

We ran ``signoff run signoff/cpr.toml -j 5 --record`` on the layout built from commit c750c33 (the power grid of
the IR drop record, outline fixed at the frozen figures). The layout was built twice at 8 threads, once in a
trial folder and once in ``build/flow``, and every stage's DEF came out the same. The run took 55 minutes.

Result: 28 checks passed, frozen, antenna, rebuilt, levels and faults are not applicable, and ``record`` failed
only on its pending row, which no longer had a failure under it and was removed. The run wrote the 20 reference
figures of ``runs/signoff.csv``. With the row gone, no check of this run fails.

::

    PASS  slack        36 of 36 items passed, 1434 s
    PASS  clocks       10 of 10 items passed, 2427 s
    PASS  ir           2 of 2 items passed, 2495 s
    PASS  drc          3 of 3 items passed, 2988 s
            note: 28942 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 586 s
    FAIL  record       ...
            fail pending/*: nothing fails under the pending row cpr:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared

=====================================  ==========================  ==========================
figure                                 76dbbf7 (first whole run)   c750c33 (this run)
=====================================  ==========================  ==========================
setup slack, worst                     +12.5 ps (func, SS)         +0.9 ps (func, SS)
hold slack, worst                      +10.3 ps (func, FF)         +10.4 ps (func, FF)
clock latency at SS                    230 ps                      226 ps
clock skew                             24.6 ps                     19.8 ps
port register skew                     13.9 ps                     9.7 ps
clock slew                             28.2 ps                     27.2 ps
placed cells                           100,834                     99,937
utilization                            71.6%                       71.2%
die                                    219.0 x 111.8 um            219.024 x 111.780 um (24,482.5 um2)
power, workload                        116.5 mW                    116.2 mW (67.1 mW macros)
static drop                            3.57% VDD, 3.11% VSS        1.61% VDD, 1.60% VSS
router violations, judged DRC          0, 0                        0, 0
coverage, mutants                      100/100%, 90/85%            100/100%, 90/85%
=====================================  ==========================  ==========================

The setup slack is small. The worst paths end at the search array's error registers, all in SLVT, and sign-off
reads them 1.2 ps better than the flow's own routed figure (-0.4 ps). The flow is deterministic at a fixed thread
count, so a clean rebuild gives this layout again, but any change to the placement or routing of the search array
can take the margin. The Vt recovery ECO keeps 5 ps of setup on every path it touches and leaves the others as
they are.
