Final timing in both modes
==========================

The flow times every stage with scan_en free, and release 1.0 ended at -0.38 ps of setup at SS in that timer
while sign-off read +0.86 ps. The final stage (``flow/finish.tcl``) now also times sign-off's two modes with
their own constraints on the final extracted wires, setup at SS and hold at SS and FF, writes
``reports/9_final.modes.txt`` and fails when a figure is below zero, missing or not a number. In shift mode the
case on scan_en is moved to the scan flops' SE pins, because the timer passes no rising edge through a kit
clock gate whose test pin is held at 1. The routed repair aims at ``routed_setup_margin`` (3 ps, ROUTING section
of the settings) in place of zero.

Failures
--------

The check was first run on release 1.0's routed database (the final stage, ``flow/finish.tcl``, on a copy of its
``8_droute.odb``), and the stage failed as it should::

    MODES 9_final func setup_wns_ss -0.38, func hold_wns_ss 26.66, func hold_wns_ff 9.75, shift setup_wns_ss 160.99, ...
    Error: finish.tcl, 68 final timing below zero or missing: func setup_wns_ss -0.38170623779296875

The first rebuild with the new clock tree (record of the unit gate tree) and the 3 ps routed margin failed too,
although the flow's own figure had met the margin::

    STAGE 9_final setup_wns_ss 3.68, setup_tns 0.00, hold_wns_ss 27.18, hold_wns_ff 10.42, cell_area 16522.21
    MODES 9_final func setup_wns_ss -0.53, func hold_wns_ss 27.18, func hold_wns_ff 10.42, shift setup_wns_ss 161.38, ...

The failing path ran through a carry chain of the anchor estimator (``u_anchor.y2[22]`` to
``u_anchor.theta_4[15]``), 50.2 ps of slack with scan_en free and -0.5 ps in the func mode on the same wires.
Adding only ``set_case_analysis 0 [get_ports scan_en]`` to the flow's session gave the same -0.46 ps, and each
FAx1 carry arc (A or CI to CON) took 31.3 ps in place of 21.4 ps. The timer weighs the cells' conditional arcs
only when some case analysis is set, so the flow's own timer, and every repair in it, read full adders as much
as 10 ps a stage fast.

Fix: the routed repair runs twice, first with scan_en free (which also keeps hold repair on the shift paths) and
then with scan_en held at 0 as in the func mode (``flow/detail_route.tcl``).

Result
------

Rebuild from the placement of release 1.0 with the scripts of commit 970bd83 (one comment of
``flow/detail_route.tcl`` differs), 6 threads, to the filled GDS:

==========================  ===========  ============  =============
figure, flow's own timer    release 1.0  first build   rebuild
==========================  ===========  ============  =============
setup, scan_en free, SS     -0.38 ps     +3.68 ps      +3.38 ps
setup, func, SS             -0.38 ps     -0.53 ps      +3.38 ps
setup, shift, SS            +160.99 ps   +161.38 ps    +161.54 ps
hold, func, FF              +9.75 ps     +10.42 ps     +10.46 ps
hold, shift, FF             +10.44 ps    +10.42 ps     +10.46 ps
check                       fails        fails         passes
cell area                   16,425.9     16,522.2      16,532.4 um2
cells (netlist)             99,937                     101,150
router violations           0            0             0
==========================  ===========  ============  =============

Sign-off's slack check on the rebuild (``signoff run signoff/cpr.toml --only slack -D flow=build/flow_b -j 2``,
19 minutes) passed 36 of 36 items, with setup +4.72 ps and hold +10.15 ps::

    PASS  slack        36 of 36 items passed, 1115 s
    figures: period_ns=0.709 setup_slack_ns=0.004721 hold_slack_ns=0.010152

==========================  ============  ============  ============  ============
sign-off, rebuild           func SS       func FF       shift SS      shift FF
==========================  ============  ============  ============  ============
setup                       +4.72 ps      +135.6 ps     +164.4 ps     +235.9 ps
hold                        +24.3 ps      +10.15 ps     +24.3 ps      +10.15 ps
==========================  ============  ============  ============  ============

The worst sign-off setup end is now a configuration input (``cfg_in_valid`` to ``u_cfg.in_word[1][20]``), and
the search array's error registers follow at +6.19 ps. Sign-off's worst func setup lies 1.3 ps above the
flow's, as it lay 1.2 ps above for release 1.0.

Not checked: the whole sign-off, the ECO on the new database, other thread counts, and a failure of the check on
a missing figure (a mode with no timed path).
