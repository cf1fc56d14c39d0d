First whole sign-off run
========================

We ran the whole sign-off (``signoff run signoff/cpr.toml -j 5``) on the layout built from commit 76dbbf7, which is
RTL freeze: ``TEST_PHASES = 4``, M up to 31, the margins of run ``t4_margins`` in ``runs.csv``. It took 49 minutes.
An earlier attempt was stopped after 30 minutes because the layout was rebuilt under it, and its results were not
used.

Result: SIGNOFF FAIL, with 27 checks passed, ``ir`` and ``record`` failed, and frozen, antenna, rebuilt, levels and
faults not applicable. Both misses stand in ``signoff/pending``.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: 20063 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5693 % (at most 2.5), 25 mV at u_slip.u_slip_line.g_bank[2].u_ram.g_64.u_macro
            fail drop/VSS: 3.111 % (at most 2.5), 21.8 mV at output343 (216.621, 32.94)
    ERROR record       runs/signoff.csv has no row for cpr: run once with --record, and commit it

=======================================  =================================
figure                                   value
=======================================  =================================
setup slack, worst of modes and corners  +12.5 ps (func, SS)
hold slack, worst                        +10.3 ps (func, FF)
clock latency at SS                      230 ps
clock skew                               24.6 ps
port register skew                       13.9 ps (limit 35.5)
clock slew at TT                         28.2 ps (limit 60)
synthesized cells                        88,232
placed cells                             100,834
utilization                              71.6%
router violations                        0
power at TT, workload                    116.5 mW, of which 67.1 mW macros
static drop                              3.57% VDD, 3.11% VSS
coverage, lines and branches             100%, 100%
mutants caught                           90% of all, 85% in control
=======================================  =================================

The drop is the one miss of the layout. Sign-off takes the register files' power from their Liberty and adds
2.5 mW each, which gives 67 mW for the nine macros, three times the 22.5 mW that the grid was sized for. The worst
VDD point sits on the east slip-line macro, the worst VSS point on the east output buffers, both at the far end of
the M8 and M9 straps from the feeds. The next run will halve the M8 and M9 strap pitch over the macro rows and
the east strip, and take the macro grid's M7 straps to the full macro height. Nothing else was changed for lack
of time, and the run has not been repeated.

``record`` fails on a run that has never been recorded. The figures will be recorded with ``--record`` on the first
run that passes ir.
