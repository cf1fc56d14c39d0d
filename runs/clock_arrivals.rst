Clock arrivals at the port registers
====================================

The layout measures and sign-off disagreed on how far the port registers are clocked from the mean arrival. On
the first layout of release 1.2 the measure put the scan chain ends 21.5 ps from the mean where sign-off read
47.6 ps, and on the frozen layout of the release 1.2 run the measure read 22.9 ps against sign-off's 19.2 ps. We
compared the two register by register on the 478 port registers of the release 1.2 run.

Cause
-----

The measure timed routed layouts with no wire parasitics at all. It called ``extract_parasitics`` in a session
with three corners and used the result directly. In that session the timer keeps none of it::

    Found 98680 unannotated drivers.
    Found 0 partially unannotated drivers.

A session of our own with no parasitics gave every flop the same arrival as the measure's session, to the last
digit, at all three corners. Every other candidate was ruled out by reading sign-off's own SPEF into the measure's
session, with the measure's corners, derates, sinks, midway arrival and port registers unchanged. Each of the
14,869 flops then got sign-off's arrival within 0.001 ps at SS, TT and FF. So the corner, the derates, how the mean
is taken and the midway arrival were all the same as sign-off's already. Both sides found the same 478 port
registers. The measure also counted the nine register files among the sinks, because the timer's ``is_macro`` is
false for them, but that moved the mean by only 0.01 ps.

Without wires the whole tree is faster (mean 170.2 ps at SS against 254.2 ps) and the order of the registers
changes. The slip line's read registers, which hold the ends of several scan chains, came out earliest, 22.9 ps
before the mean. With wires they sit 5.9 ps before it, and the search line's read registers 19.2 ps after it.

Via resistance is a second, smaller difference. The kit's LEF gives the cuts no resistance, and sign-off sets the
platform's values (17.2 ohm on V1 to V3 down to 6.3 ohm on V8) before it extracts. The flow's own SPEF of the same
layout, which leaves them out, gives arrivals 3.2 ps lower to 0.8 ps higher than sign-off's and 18.0 ps at the
worst port register. We did not separate the vias from other differences of that extraction.

Fix
---

``scripts/layout_measures.tcl`` now sets the platform's via resistances from its ``setRC.tcl``, extracts, writes
``layout.spef`` beside the results and reads it back at each corner, as the flow's own stages do. It stops with an
error (exit 2 from the script) when more than 1% of the drivers are still without parasitics, and it takes the
macros off the sinks through the database's block masters. On the frozen layout the SPEF that it writes is the same
as sign-off's ``SS.spef`` apart from the date line.

Results
-------

Largest distance of a port register's clock arrival from the mean of all flops at SS, in ps. Sign-off reports only
the largest over all 478 registers. Its figure for each group comes from its sink arrivals (``sink`` rows of its
SS timing run) grouped as the measure groups them.

==============================  =========  ================  ===================  ====================
group                           registers  sign-off, the     measure, the         measure, run
                                           release 1.2 run   release 1.2 run      ``release12_fix``
==============================  =========  ================  ===================  ====================
west                            162        7.3               16.8                 7.3
east                            186        10.7              9.0                  10.7
north_in                        71         4.5               1.9                  4.5
north_out                       34         4.6               3.1                  4.6
scan_in                         16         19.2              22.9                 19.2
scan_out                        16         19.1              22.9                 19.1
all port registers, SS          478        19.2              22.9                 19.2
all port registers, TT          478        17.5              16.2                 17.5
all port registers, FF          478        16.9              12.5                 16.9
mean arrival of all flops, SS   14,869     254.2             170.2 (14,878)       254.2
==============================  =========  ================  ===================  ====================

The worst registers at SS, arrival and distance from the mean in ps. The last column comes from run
``arrivals_fix``, our session with the fixed extraction, which prints each register.

=====================================  =========  ===============  ===============  ===============
register                               group      sign-off, the    measure, the     run
                                                  release 1.2 run  release 1.2 run  ``arrivals_fix``
=====================================  =========  ===============  ===============  ===============
``u_search_line.held_row[1]``          scan_in    273.4 (+19.2)    167.6 (-2.6)     273.4 (+19.2)
``u_search_line.held_row[2]``          scan_out   273.4 (+19.1)    167.6 (-2.6)     273.4 (+19.1)
``u_slip.dm_data[26]``                 east       264.9 (+10.7)    173.1 (+2.9)     264.9 (+10.7)
``in_data[7]``                         west       261.5 (+7.3)     167.3 (-2.9)     261.5 (+7.3)
``in_valid``                           west       260.9 (+6.7)     186.9 (+16.8)    260.9 (+6.7)
``u_slip.u_slip_line.held_row[27]``    scan_in    248.2 (-6.0)     147.2 (-22.9)    248.3 (-6.0)
``u_slip.u_slip_line.held_row[2]``     scan_out   248.3 (-5.9)     147.2 (-22.9)    248.3 (-5.9)
=====================================  =========  ===============  ===============  ===============

Sign-off's report (``report.json``, clocks) and its SS sink row::

    port_skew/func/SS/clk_core  0.019195 ns (at most 0.03545), u_search_line.held_row[1]$_DFF_P_/CLK at 0.2734,
                                mean 0.2542; 0 of 478 port registers over
    sink  clk_core  u_search_line.held_row[1]$_DFF_P_/CLK  0.273421

The measure in the release 1.2 run (``measures.txt``)::

    sinks_ss 14878
    insertion_mean_ps_ss 170.16914190002012
    port_offset_ps_scan_in_ss 22.926641400020117

The measure in run ``release12_fix``::

    corner  insertion min    mean     max  setup skew  hold skew       west       east   north_in  north_out    scan_in   scan_out
    ss              240.9   254.2   273.4       223.0      145.0        7.3       10.7        4.5        4.6       19.2       19.1
    unannotated_drivers 91
    sinks_ss 14869
    port_offset_ps_scan_in_ss 19.195381477906437
    LAYOUT MEASURES PASS

The spread of the flop arrivals at SS is now 32.6 ps, as sign-off's clock skew. The setup and hold skew that the
timer reports rose from 178.4 and 111.0 ps to 223.0 and 145.0 ps. Those figures include the register files' clock
pins and were not compared with sign-off.

What was run
------------

Every run read the frozen layout of the release 1.2 build (``flow/9_final.def``, the same file as sign-off's
``layout/final.def``), ``constraints/cpr_func.sdc`` and the SS, TT and FF libraries, two threads at most each:

- ``arrivals_before``, ``arrivals_none``, ``arrivals_signoff_spef``, ``arrivals_flow_spef``, ``arrivals_vias`` and
  ``arrivals_fix``: openroad sessions of our own, built like the measure's, that print each flop's early and late
  arrival and each group's registers. They took the measure's extraction as it was, no parasitics, sign-off's
  ``SS.spef``, ``TT.spef`` and ``FF.spef``, the flow's ``9_final.spef``, the old extraction with via resistances,
  and the fixed extraction.
- ``release12_fix``: ``python3 scripts/layout_measures.py 9_final.def --out OUT --name release12_fix`` with the
  changed script (6.5 minutes).
- The bad input: ``layout_skewed.tcl`` placed ``layout_skewed.v``, and the changed measure stopped on it with exit 2
  (no flop on a path from scan_in[15]), as the script before the change does. A copy with one flop between
  scan_in[0] and scan_out[0] failed with exit 1, ``FAIL port_register_offset_ps_ss 162.7 against <= 30``.

Sign-off was not run. Its figures are those of the release 1.2 run.

Not run or not explained
------------------------

- The first layout of release 1.2, on which the measure read 21.5 ps against sign-off's 47.6 ps, is not in the build
  we had, so it was not measured again.
- The 91 drivers without parasitics were not identified one by one. The flow's SPEF leaves 91 as well, and
  sign-off's SPEF is the same file as the one the fixed measure writes.
- The error on more than 1% of drivers without parasitics was not seen to fire on a real layout.
- ``layout_skewed.v`` has no flop on a scan port and no longer gives the outcome that the table of bad inputs
  states. The case itself was not changed.
- ``scripts/idle_power.tcl`` and ``scripts/power_breakdown.tcl`` also call ``extract_parasitics`` without reading a
  SPEF back. We did not check whether their timing sessions keep the parasitics.
- The README, the release record and the integration notes still give the measure's old figures for release 1.2.
- The ECO database was not measured. Shift mode is not part of the measure.
